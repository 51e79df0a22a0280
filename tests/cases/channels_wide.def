VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scrubbird_rast ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 504900 255000 ) ;
COMPONENTS 10 ;
    - u_parambuf.u_half0_bank0.u_macro fakeram_256x128 + FIXED ( 7290 0 ) FN ;
    - u_parambuf.u_half0_bank1.u_macro fakeram_256x128 + FIXED ( 7290 84000 ) FN ;
    - u_parambuf.u_half1_bank0.u_macro fakeram_256x128 + FIXED ( 50794 0 ) N ;
    - u_parambuf.u_half1_bank1.u_macro fakeram_256x128 + FIXED ( 50794 84000 ) N ;
    - u_tilelist.u_list0.u_macro fakeram7_256x32 + FIXED ( 77234 87330 ) N ;
    - u_tilelist.u_list1.u_macro fakeram7_256x32 + FIXED ( 77234 141820 ) N ;
    - u_engine0 rast_engine + FIXED ( 90450 16200 ) FS ;
    - u_engine1 rast_engine + FIXED ( 302670 16200 ) S ;
    - u_engine2 rast_engine + FIXED ( 90450 141820 ) N ;
    - u_engine3 rast_engine + FIXED ( 302670 141820 ) FN ;
END COMPONENTS
END DESIGN

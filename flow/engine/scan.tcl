source [file dirname [info script]]/../common/stage.tcl

read_db $results/pdn.odb
set block [ord::get_db_block]

puts "registers swapped for scan twins: [scan_swap $block scan_en]"
global_connect
save_stage scan

yosys -import

set channel [open $::env(FORMAL_TABLE)]
set rows [split [string trim [read $channel]] "\n"]
close $channel
set header [split [lindex $rows 0] "\t"]
set mutation {}
foreach row [lrange $rows 1 end] {
  set fields [split $row "\t"]
  if {[lindex $fields 0] eq $::env(FORMAL_NAME)} {
    foreach key $header value $fields {
      dict set mutation $key $value
    }
  }
}
if {$mutation eq {}} {
  error "FAIL same change: no row $::env(FORMAL_NAME)"
}

set module [dict get $mutation module]
set source [dict get $mutation file]
set copy [file join $::env(FORMAL_MUTANT) [file tail $source]]

proc elaborate {file} {
  global module mutation
  design -reset
  read_slang --top $module {*}[dict get $mutation parameters] --ignore-assertions \
    checks/formal/icg_model.sv rtl/clock_gate.sv $file
  yosys proc
  opt_clean
}

# the cell: its type and source line, in the input cone of the named register
elaborate $source
set listing $::env(FORMAL_LISTING)
tee -q -o $listing select -list w:[dict get $mutation register] %ci1 %ci1:+\$dff\[D\] %ci*:-\$dff \
  t:[dict get $mutation cell_type] %i a:src=*$source:[dict get $mutation cell_line].* %i
set channel [open $listing]
set cells [split [string trim [read $channel]] "\n"]
close $channel
if {[llength $cells] != 1} {
  error "FAIL same change: [llength $cells] cells match, not one: $cells"
}
set cell [lindex [split [lindex $cells 0] /] 1]
mutate -mode [dict get $mutation change] -module $module -cell $cell \
  -port [dict get $mutation port] -portbit [dict get $mutation bit]
flatten
opt_clean
async2sync
yosys rename $module report
design -stash report

elaborate $copy
flatten
opt_clean
async2sync
yosys rename $module copy
design -copy-from report -as report report

# The edited copy must equal the report's change to the netlist, or the
# harness would prove some other mutant.
equiv_make report copy equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert

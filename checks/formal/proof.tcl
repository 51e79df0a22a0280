yosys -import

set top $::env(FORMAL_TOP)
set cut $::env(FORMAL_CUT)
set files $::env(FORMAL_FILES)
set mutant $::env(FORMAL_MUTANT)

proc listing {file args} {
  tee -q -o $file select -list {*}$args
  set channel [open $file]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  set result {}
  foreach name $names {
    if {$name ne ""} {
      lappend result [string range $name [expr {[string first / $name] + 1}] end]
    }
  }
  return $result
}

proc pattern {name} {
  return [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name]
}

# Every register behind a clock gate gets the gate's enable as its load enable
# on clk, which is what the latch and the gated clock do. The proof then runs
# on one clock, with no latch and no clock edge of its own to find.
proc enable_gated_registers {listing_file} {
  global top
  yosys cd $top
  set index 0
  foreach gate [listing $listing_file t:\$logic_and a:src=*icg_model.sv* %i] {
    set path [string map {\\ {}} [regsub {^\$flatten} [regsub {\.\$[0-9]+$} $gate {}] {}]]
    set enable gate_enable_$index
    yosys rename $path.enable $enable
    foreach register [listing $listing_file [pattern $gate] %co2 t:\$dff %i] {
      yosys connect -port $register CLK clk
      yosys connect -port $register EN $enable
      chtype -set \$dffe [pattern $register]
      setparam -set EN_POLARITY 1 [pattern $register]
    }
    incr index
  }
  yosys cd ..
  opt_clean
  select -assert-none t:\$dlatch
}

# Instances of the cut modules become ports of the unit, so that the miter
# compares all they receive and feeds both sides the same outputs of theirs.
proc elaborate {side files} {
  global top cut
  design -reset
  read_slang --keep-hierarchy --top $top {*}$files
  hierarchy -top $top
  foreach type $cut {
    setattr -mod -set keep_hierarchy 1 ${type}*
  }
  flatten
  foreach type $cut {
    expose -evert $top/t:${type}*
  }
  hierarchy -top $top
  opt_clean
  enable_gated_registers $::env(FORMAL_OUTPUT).$side.txt

  # both sides start from the same state, all zeros, as in the sign-off's own proofs
  setundef -zero -init
  yosys rename $top $side
  design -stash $side
}

# the mutated copy stands in place of the frozen file of its name
set gate_files {}
set replaced 0
foreach file $files {
  set copy [file join $mutant [file tail $file]]
  if {$mutant ne "" && [file exists $copy]} {
    lappend gate_files $copy
    incr replaced
  } else {
    lappend gate_files $file
  }
}
if {$mutant ne "" && $replaced != 1} {
  error "FAIL proof: $replaced files of $mutant replace a source, not one"
}

# The lemma proof runs on one unit, with its guarantees as assertions. The
# equivalence proof compares the original unit with the mutated one.
if {$::env(FORMAL_MODE) eq "lemmas"} {
  elaborate unit [concat $gate_files $::env(FORMAL_ASSUME)]
  design -reset
  design -copy-from unit -as unit unit
  set proof unit
} else {
  # only the gold side reads the enclosing design's guarantees
  elaborate gold [concat $files $::env(FORMAL_ASSUME)]
  elaborate gate $gate_files

  design -reset
  design -copy-from gold -as gold gold
  design -copy-from gate -as gate gate
  miter -equiv -flatten -make_assert gold gate miter
  set proof miter
}
hierarchy -top $proof
stat
write_rtlil $::env(FORMAL_OUTPUT).il

# Outputs of the unit are values, not properties: only its assertions, and
# the miter's, go to the prover. There is one clock, so every register steps
# with the proof.
delete -output
async2sync
chformal -lower
chformal -assume -early
formalff -clk2ff
setundef -undriven -anyseq
opt -fast
techmap
opt -fast
simplemap
dffunmap
aigmap
opt_clean
write_aiger -zinit -map $::env(FORMAL_OUTPUT).map $::env(FORMAL_OUTPUT).aig

yosys -import

set top $::env(FORMAL_TOP)
set cut $::env(FORMAL_CUT)
set files $::env(FORMAL_FILES)
set mutant $::env(FORMAL_MUTANT)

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

  # both sides start from the same state, all zeros, as in the sign-off's own proofs
  setundef -zero -init
  yosys rename $top $side
  design -stash $side
}

# the gate side reads the mutated copy in place of the frozen file
set gate_files {}
set replaced 0
foreach file $files {
  set copy [file join $mutant [file tail $file]]
  if {[file exists $copy]} {
    lappend gate_files $copy
    incr replaced
  } else {
    lappend gate_files $file
  }
}
if {$replaced != 1} {
  error "FAIL miter: $replaced files of $mutant replace a source, not one"
}

# only the gold side reads the enclosing design's guarantees
elaborate gold [concat $files $::env(FORMAL_ASSUME)]
elaborate gate $gate_files

design -reset
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
stat
write_rtlil $::env(FORMAL_OUTPUT)

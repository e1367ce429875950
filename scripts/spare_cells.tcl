# Spare scan flops of release 1.2, which stay off the chains: named spare_*, D, SCD, SCE and
# CLK on nets driven by a tie-low cell, Q open
proc is_tied_spare {inst} {
  if {![string match spare_* [$inst getName]]} { return 0 }
  foreach pin {D SCD SCE CLK} {
    set iterm [$inst findITerm $pin]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
    set drivers [lmap one [$net getITerms] {
      expr {[$one isOutputSignal] ? [[[$one getInst] getMaster] getName] : [continue]}
    }]
    if {$drivers ne "sg13g2_tielo"} { return 0 }
  }
  set net [[$inst findITerm Q] getNet]
  expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])}
}

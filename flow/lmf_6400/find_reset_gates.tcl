# The clock gates whose enable rst_n reaches through logic alone. The
# search stops at registers, clock gates and macros.
proc lmf_find_reset_gates {block} {
  set reset_port [$block findBTerm rst_n]
  set seen [dict create]
  set queue [list [$reset_port getNet]]
  set gates {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "ENA" && [lsearch -exact $gates $inst] < 0} {
          lappend gates $inst
        }
        continue
      }
      if {[$master isBlock] || [$master isSequential]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $gates
}

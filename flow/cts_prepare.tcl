set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, balanced
# apart from the registers. Their clock pins leave the clock net here and
# are driven from the register tree once it is built (cts_finish.tcl).
set ::lmf_macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] != "CLOCK" || [$iterm getNet] == "NULL"} {
      continue
    }
    set net_name [[$iterm getNet] getName]
    if {$net_name != "clk"} {
      utl::error FLW 941 "[$inst getName]/[[$iterm getMTerm] getName] is clocked by $net_name, not clk"
    }
    lappend ::lmf_macro_clocks $iterm
    $iterm disconnect
  }
}
utl::info FLW 940 "[llength $::lmf_macro_clocks] macro clock pins taken off the clock net"

# CLOCK WIRES
# The platform prices clock wires at the average of all layers; the trunks
# run on M5 and above.
set_wire_rc -clock -layer M5

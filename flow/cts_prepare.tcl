set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCK GATES
# Every macro clock pin is driven by a clock gate of its own, which is
# placed beside the pin. The tree builder would balance the gates apart
# from the registers, so each gate's clock input leaves the clock net here
# and is driven from the register tree once it is built (cts_finish.tcl).
# The gates drive 25 fF of macro pin, which gives the smaller ICG cells over
# 130 ps of slew at SS, so they are sized up first.
set gate_master [[ord::get_db] findMaster $::env(LMF_MACRO_GATE_CELL)]
set ::lmf_macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] != "CLOCK" || [$iterm getNet] == "NULL"} {
      continue
    }
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set gated_net [$iterm getNet]
    set gate NULL
    foreach other [$gated_net getITerms] {
      if {[$other getIoType] == "OUTPUT"} {
        set gate [$other getInst]
      }
    }
    if {$gate == "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
      utl::error FLW 941 "$pin_name is not driven by a clock gate"
    }
    if {[llength [$gated_net getITerms]] != 2} {
      utl::error FLW 942 "the clock gate of $pin_name drives more than the macro"
    }
    set gate_clock [$gate findITerm CLK]
    if {[$gate_clock getNet] == "NULL" || [[$gate_clock getNet] getName] != "clk"} {
      utl::error FLW 943 "the clock gate of $pin_name is not clocked by clk"
    }
    $gate swapMaster $gate_master

    # The gate stands outside the macro's pin edge, level with the pin.
    lassign [$iterm getAvgXY] found pin_x pin_y
    set gate_w [[$gate getMaster] getWidth]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
      set gate_x [expr {[$box xMin] - $gate_w - round(1.5 * $dbu)}]
    } else {
      set gate_x [expr {[$box xMax] + round(1.5 * $dbu)}]
    }
    $gate setLocation $gate_x $pin_y
    $gate setPlacementStatus PLACED

    lappend ::lmf_macro_clocks [list $gate_clock $pin_name $iterm]
    $gate_clock disconnect
  }
}
utl::info FLW 940 "[llength $::lmf_macro_clocks] macro clock gates taken off the clock net"
detailed_placement

# Gate to pin distance, once legal
set farthest 0.0
foreach entry $::lmf_macro_clocks {
  lassign $entry gate_clock pin_name pin
  set gate [$gate_clock getInst]
  lassign [[$gate findITerm GCLK] getAvgXY] found gate_x gate_y
  lassign [$pin getAvgXY] found pin_x pin_y
  set distance [expr {double(abs($gate_x - $pin_x) + abs($gate_y - $pin_y)) / $dbu}]
  set farthest [expr {max($farthest, $distance)}]
}
utl::info FLW 944 [format "macro clock gates lie at most %.1f um from their pins" $farthest]

# CLOCK WIRES
# The platform prices clock wires at the average of all layers; the trunks
# run on M5 and above.
set_wire_rc -clock -layer M5

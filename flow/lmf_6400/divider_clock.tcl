# DIVIDER GATE CLOCK
# The balanced tree feeds the divider gate about 190 ps ahead of the
# registers' mean, and the gate captures rst_n at that pin, so the 265 ps
# that the input keeps at 625 ps leave no room for the pin, its gate and
# the wire. Buffers ahead of the gate's clock pin, the cells of
# LMF_DIVIDER_CLOCK_BUFFERS in turn, delay it by at least
# LMF_DIVIDER_CLOCK_LAG ps at the slow corner; clk_csr moves with it, within
# its 450 ps insertion target, and the repair after the tree sees the
# crossings between clk and clk_csr with the lag in (runs/grade.rst,
# grade-5).
set gate_clock u_clock_div.u_gate.u_icg/CLK
estimate_parasitics -placement
set start [get_property [sta::find_pin $gate_clock] arrival_max_rise]
set added {}
foreach cell $::env(LMF_DIVIDER_CLOCK_BUFFERS) {
  set lag [expr {[get_property [sta::find_pin $gate_clock] arrival_max_rise] - $start}]
  if {$lag >= $::env(LMF_DIVIDER_CLOCK_LAG)} {
    break
  }
  lappend added [insert_buffer -buffer_cell [get_lib_cells $cell] -load_pins [get_pins $gate_clock] \
    -buffer_name divider_clock -net_name divider_clock]
  detailed_placement
  estimate_parasitics -placement
}
set lag [expr {[get_property [sta::find_pin $gate_clock] arrival_max_rise] - $start}]
if {$lag < $::env(LMF_DIVIDER_CLOCK_LAG)} {
  utl::error FLW 977 [format "divider gate clock: %.1f ps of lag after %d buffers, %s wanted" $lag [llength $added] $::env(LMF_DIVIDER_CLOCK_LAG)]
}
foreach inst $added {
  set_dont_touch $inst
}
utl::info FLW 976 [format "divider gate clock: %d buffers, %.1f ps later (%.1f ps at the slow corner)" \
  [llength $added] $lag [expr {$start + $lag}]]

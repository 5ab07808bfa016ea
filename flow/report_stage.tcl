source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(LMF_STAGE)
load_design $stage.odb $stage.sdc
set block [ord::get_db_block]

# PARASITICS
# After the tree by placement, after global routing by the routes, and on
# the final layout from each corner's own extraction.
switch -glob $stage {
  4_* {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  5_* {
    estimate_parasitics -global_routing
  }
  6_* {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
    }
  }
}
set prefix $::env(REPORTS_DIR)/lmf_$stage

# TIMING
# Setup binds at the slow corner and hold at the fast one.
set report ${prefix}_timing.rpt
report_design_area > $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# CLOCK PINS
# Late arrival and slew at the slow corner, early arrival at the fast one,
# at every register and macro clock pin; clock gates are left out.
set stream [open ${prefix}_clock.rpt w]
set macro_stream [open ${prefix}_macro_clocks.rpt w]
puts $macro_stream [format "%-56s %9s %9s %9s" "macro clock pin" "slow ps" "fast ps" "slew ps"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set late {}
  set macro_late {}
  set macro_pins {}
  set slew 0.0
  set pins {}
  set registers {}
  foreach cell [all_registers -clock $clock] {
    dict set registers [get_full_name $cell] 1
  }
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [$pin instance]
    if {![string match ICG* [get_property $cell ref_name]] && ![get_property $cell is_memory]} {
      lappend pins $pin
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] == "CLOCK"} {
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        if {[dict exists $registers [get_full_name [$pin instance]]]} {
          lappend pins $pin
          lappend macro_pins $pin
        }
      }
    }
  }
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    lappend late $arrival
    if {$pin in $macro_pins} {
      lappend macro_late $arrival
      puts $macro_stream [format "%-56s %9.1f %9.1f %9.1f" [get_full_name $pin] $arrival \
        [get_property $pin arrival_min_rise] [get_property $pin slew_max_rise]]
    }
  }
  if {[llength $late] == 0} {
    utl::error FLW 960 "clock $name reaches no register"
  }
  set low [tcl::mathfunc::min {*}$late]
  set high [tcl::mathfunc::max {*}$late]
  puts $stream [format "clock %s: %d sinks, late arrival %.1f to %.1f ps (mean %.1f), skew %.1f ps, slew up to %.1f ps" \
    $name [llength $late] $low $high [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
    [expr {$high - $low}] $slew]
  if {[llength $macro_late] > 0} {
    set register_late [lrange $late 0 end-[llength $macro_late]]
    puts $stream [format "clock %s: %d registers, late arrival %.1f to %.1f ps" $name \
      [llength $register_late] [tcl::mathfunc::min {*}$register_late] [tcl::mathfunc::max {*}$register_late]]
    puts $stream [format "clock %s: %d macro clock pins, late arrival %.1f to %.1f ps" $name \
      [llength $macro_late] [tcl::mathfunc::min {*}$macro_late] [tcl::mathfunc::max {*}$macro_late]]
  }
}
close $macro_stream

# The divided clock has few registers; it must still have buffers of its own.
set divided [[[$block findInst u_clock_div.u_gate.u_icg] findITerm GCLK] getNet]
set buffers 0
foreach iterm [$divided getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    incr buffers
  }
}
puts $stream "clock clk_csr: $buffers tree buffers on the divider gate's output"
close $stream
if {$buffers == 0} {
  utl::error FLW 961 "clk_csr has no tree: the divider gate drives its registers directly"
}
report_clock_latency -digits 1 >> ${prefix}_clock.rpt
report_clock_skew -digits 1 >> ${prefix}_clock.rpt
report_clock_skew -hold -digits 1 >> ${prefix}_clock.rpt

# CELLS
# Hold cells are the buffers that hold repair adds; their share is of all
# standard-cell area, taps, fill and spares aside.
set counts {R 0 L 0 SL 0}
set area 0.0
set hold_count 0
set hold_area 0.0
set spare_count 0
set spare_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || ![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match $::env(LMF_SPARE_PREFIX)* [$inst getName]]} {
    incr spare_count
    set spare_area [expr {$spare_area + $cell_area}]
    continue
  }
  dict incr counts $flavour
  set area [expr {$area + $cell_area}]
  if {[string match $::env(LMF_HOLD_CELL_NAMES) [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set stream [open ${prefix}_cells.rpt w]
puts $stream [format "cells %d, area %.1f um2" $total $area]
puts $stream [format "threshold: RVT %d, LVT %d, SLVT %d (%.1f%%)" [dict get $counts R] \
  [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
puts $stream [format "hold cells: %d, area %.1f um2 (%.2f%%)" $hold_count $hold_area \
  [expr {100.0 * $hold_area / $area}]]
puts $stream [format "spares: %d, area %.1f um2" $spare_count $spare_area]
close $stream

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/lmf_place_timing.rpt
report_design_area > $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Cells by threshold voltage, taps and fill aside
set counts {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] == "CORE" && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set stream [open $report a]
puts $stream [format "cells by threshold: RVT %d, LVT %d, SLVT %d (%.1f%%)" [dict get $counts R] \
  [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
close $stream

# Congestion by a trial global route that is not kept
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/lmf_place_congestion.rpt -verbose

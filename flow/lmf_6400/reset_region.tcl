# CLOCK GATES ON THE RESET, PLACE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reset_port [$block findBTerm rst_n]
source [file join [file dirname [file normalize [info script]]] find_reset_gates.tcl]
set gates [lmf_find_reset_gates $block]

# The gates that rst_n reaches through logic, the divider's registers and
# the registers that take rst_n for the units (reset_*) stand in a region
# beside the rst_n pin, LMF_RESET_REGION um wide and
# high, so that the reset reaches them over a short wire (runs/grade.rst,
# grade-3). Logic and buffers follow them by timing-driven placement.
if {[info exists ::env(LMF_RESET_REGION)]} {
  lassign $::env(LMF_RESET_REGION) width height
  set pin [$reset_port getBBox]
  set core [$block getCoreArea]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set x1 [expr {max([$core xMin], $x - round($width * $dbu / 2))}]
  set x2 [expr {min([$core xMax], $x1 + round($width * $dbu))}]
  set y2 [$core yMax]
  set y1 [expr {$y2 - round($height * $dbu)}]
  set region [odb::dbRegion_create $block lmf_reset_gates]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set members $gates
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {([string match u_clock_div.* $name] || [string match {reset_*_n$*} $name]) && [lsearch -exact $members $inst] < 0} {
      lappend members $inst
    }
  }
  foreach inst $members {
    $region addInst $inst
  }
  utl::info FLW 972 [format "reset region %.1f x %.1f um at (%.1f, %.1f): %d cells" $width $height \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [llength $members]]
}

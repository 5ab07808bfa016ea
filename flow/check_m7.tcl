source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LMF_STAGE).odb $::env(LMF_STAGE).sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[$block getTech] findLayer M7]

# RESERVED STRIPES
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] == $layer} {
    lappend stripes [list [$box xMin] [$box xMax]]
  }
}
if {[llength $stripes] == 0} {
  utl::error FLW 970 "the database holds no M7 obstruction, so the reservation cannot be checked"
}

# SIGNAL METAL ON M7
# Every wire segment and via on M7 of a signal or clock net is held
# against the stripes; supply nets are special wires and left out.
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set length 0
set inside {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire == "NULL" || [$net isSpecial]} {
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via == "NULL" || ([$via getTopLayer] != $layer && [$via getBottomLayer] != $layer)} {
        continue
      }
    } elseif {[$shape getTechLayer] != $layer} {
      continue
    } else {
      set length [expr {$length + max([$shape getDX], [$shape getDY])}]
    }
    foreach stripe $stripes {
      if {[$shape xMax] > [lindex $stripe 0] && [$shape xMin] < [lindex $stripe 1]} {
        lappend inside [format "%s at (%.3f %.3f)" [$net getName] \
          [expr {double([$shape xMin]) / $dbu}] [expr {double([$shape yMin]) / $dbu}]]
        break
      }
    }
  }
}

set report [open $::env(REPORTS_DIR)/lmf_$::env(LMF_STAGE)_m7.rpt w]
puts $report [format "M7: %d reserved stripes, %.0f um of signal wire, %d shapes inside the stripes" \
  [llength $stripes] [expr {double($length) / $dbu}] [llength $inside]]
foreach line [lrange $inside 0 49] {
  puts $report $line
}
close $report
if {[llength $inside] > 0} {
  utl::error FLW 971 "[llength $inside] signal shapes on M7 lie in the reserved stripes, first [lindex $inside 0]"
}
utl::info FLW 972 "M7 reservation kept: [llength $stripes] stripes, no signal metal inside"

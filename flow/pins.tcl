set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc lmf_ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Spans of an edge, in microns along it, that no macro touches.
proc lmf_free_spans {side} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set reach [expr {2 * $dbu}]
  if {$side in {west east}} {
    set spans [list [list [$core yMin] [$core yMax]]]
  } else {
    set spans [list [list [$core xMin] [$core xMax]]]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    switch $side {
      west  { set touch [expr {[$box xMin] - [$core xMin] < $reach}]; set lo [$box yMin]; set hi [$box yMax] }
      east  { set touch [expr {[$core xMax] - [$box xMax] < $reach}]; set lo [$box yMin]; set hi [$box yMax] }
      south { set touch [expr {[$box yMin] - [$core yMin] < $reach}]; set lo [$box xMin]; set hi [$box xMax] }
      north { set touch [expr {[$core yMax] - [$box yMax] < $reach}]; set lo [$box xMin]; set hi [$box xMax] }
    }
    if {!$touch} {
      continue
    }
    set lo [expr {$lo - $reach}]
    set hi [expr {$hi + $reach}]
    set left {}
    foreach span $spans {
      lassign $span a b
      if {$hi <= $a || $lo >= $b} {
        lappend left $span
        continue
      }
      if {$lo > $a} { lappend left [list $a $lo] }
      if {$hi < $b} { lappend left [list $hi $b] }
    }
    set spans $left
  }
  return [lmap span $spans {list [expr {double([lindex $span 0]) / $dbu}] [expr {double([lindex $span 1]) / $dbu}]}]
}

# Pins in the given order, evenly over free tracks between two points.
proc lmf_spread {names side layer from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[$block getTech] findLayer $layer]]
  if {$side in {west east}} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set slots {}
  foreach track $tracks {
    set position [expr {double($track) / $dbu}]
    if {$position >= $from && $position <= $to} {
      lappend slots $position
    }
  }
  set count [llength $names]
  if {[llength $slots] < 2 * $count} {
    utl::error FLW 911 "$count pins need more than [llength $slots] $layer tracks on the $side edge"
  }
  set step [expr {double([llength $slots]) / $count}]
  set index 0
  foreach name $names {
    set position [lindex $slots [expr {int(($index + 0.5) * $step)}]]
    switch $side {
      west  { set location [list [expr {double([$die xMin]) / $dbu}] $position] }
      east  { set location [list [expr {double([$die xMax]) / $dbu}] $position] }
      south { set location [list $position [expr {double([$die yMin]) / $dbu}]] }
      north { set location [list $position [expr {double([$die yMax]) / $dbu}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Pins centred on a point of the edge, inside the free span nearest to it,
# closer together where no span is long enough.
proc lmf_side {names side layer spacing centre} {
  set length [expr {[llength $names] * $spacing}]
  set longest 0.0
  foreach span [lmf_free_spans $side] {
    set longest [expr {max($longest, [lindex $span 1] - [lindex $span 0])}]
  }
  set length [expr {min($length, $longest)}]
  set best {}
  foreach span [lmf_free_spans $side] {
    lassign $span lo hi
    if {$hi - $lo < $length} {
      continue
    }
    set from [expr {min(max($centre - $length / 2.0, $lo), $hi - $length)}]
    if {$best == {} || abs($from + $length / 2.0 - $centre) < abs([lindex $best 0] + $length / 2.0 - $centre)} {
      set best [list $from [expr {$from + $length}]]
    }
  }
  if {$best == {}} {
    utl::error FLW 912 "no free span of $length um on the $side edge"
  }
  lmf_spread $names $side $layer {*}$best
  puts [format "lmf pins: %d on the %s edge, %.1f to %.1f um" [llength $names] $side {*}$best]
}

set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# MEMORY PORT AND CLOCK
# The clock sits at the middle of the south edge, read channels to its
# west and write channels to its east, all between the inner bank queue
# clusters.
set clock_x [lindex [[$block findTrackGrid [[$block getTech] findLayer M5]] getGridX] 0]
foreach track [[$block findTrackGrid [[$block getTech] findLayer M5]] getGridX] {
  if {abs($track / double($dbu) - $centre_x) < abs($clock_x / double($dbu) - $centre_x)} {
    set clock_x $track
  }
}
set clock_x [expr {double($clock_x) / $dbu}]
place_pin -pin_name clk -layer M5 -location [list $clock_x [expr {double([$die yMin]) / $dbu}]] \
  -force_to_die_boundary
set reads [concat [lmf_ports {^m_axi_ar}] [lmf_ports {^m_axi_r[a-z]}]]
set writes [concat [lmf_ports {^m_axi_aw}] [lmf_ports {^m_axi_w}] [lmf_ports {^m_axi_b}]]
set free [lmf_free_spans south]
set axi_x0 $centre_x
set axi_x1 $centre_x
foreach span $free {
  if {[lindex $span 0] <= $centre_x && [lindex $span 1] >= $centre_x} {
    lassign $span axi_x0 axi_x1
  }
}
set memory_spacing [expr {min($clock_x - $axi_x0, $axi_x1 - $clock_x) / max([llength $reads], [llength $writes])}]
lmf_spread $reads south M5 [expr {$clock_x - 0.5 - [llength $reads] * $memory_spacing}] [expr {$clock_x - 0.5}]
lmf_spread $writes south M5 [expr {$clock_x + 0.5}] [expr {$clock_x + 0.5 + [llength $writes] * $memory_spacing}]
puts [format "lmf pins: clk at %.3f, %d memory port pins on the south edge" $clock_x \
  [expr {[llength $reads] + [llength $writes]}]]

# STREAM IN AND MATCH OUT
lmf_side [lmf_ports {^s_axis_}] west M4 0.48 $centre_y
lmf_side [lmf_ports {^match_}] east M4 0.384 $centre_y

# CSR AND TEST
set north [concat [lmf_ports {^s_axil_}] [lmf_ports {^csr_phase$}] [lmf_ports {^rst_n$}] \
  [lmf_ports {^scan_en$}] [lmf_ports {^scan_in}] [lmf_ports {^scan_out}]]
lmf_side $north north M5 0.48 $centre_x

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] != "NONE"} continue
  $bterm getName
}]
if {[llength $unplaced] > 0} {
  utl::error FLW 913 "pins left unplaced: $unplaced"
}

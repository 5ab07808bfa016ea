source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(LMF_SPARE_PREFIX)
set reach $::env(LMF_SPARE_REACH)
set spef $::env(RESULTS_DIR)/5_5_spares.spef
define_process_corner -ext_model_index 0 X

# Each corner is timed with the constraints read for it alone, as in the
# hold ECO.
proc report_slack {when spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  foreach corner $::env(CORNERS) {
    set ::lmf_budget_scene $corner
    source $::env(LMF_SDC_FILE)
    utl::info FLW 980 [format "spares, %s: %s corner setup %.1f ps, hold %.1f ps" $when $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  set ::lmf_budget_scene ""
  source $::env(LMF_SDC_FILE)
}

foreach inst [$block getInsts] {
  if {[string match $prefix* [$inst getName]]} {
    utl::error FLW 981 "[$inst getName] already carries the spare prefix $prefix"
  }
}
report_slack before $spef

# FREE SPANS
# A span is a stretch of row that holds fill alone. Spares take spans, and
# the fill under them goes.
set fill_masters {}
foreach name $::env(FILL_CELLS) {
  dict set fill_masters $name 1
}
set by_row {}
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst \
    [dict exists $fill_masters [[$inst getMaster] getName]]]
}
set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set start [$box xMin]
  set items {}
  if {[dict exists $by_row $y]} {
    set items [lsort -integer -index 0 [dict get $by_row $y]]
  }
  foreach item $items {
    lassign $item x0 x1 inst fill
    if {$x1 <= [$box xMin] || $x0 >= [$box xMax] || $fill} {
      continue
    }
    if {$x0 > $start} {
      lappend spans [list $start $x0 $row]
    }
    set start [expr {max($start, $x1)}]
  }
  if {[$box xMax] > $start} {
    lappend spans [list $start [$box xMax] $row]
  }
}
utl::info FLW 982 "spares: [llength $spans] stretches of row hold fill alone"

# CLUSTER PLACES
# Targets lie at the centres of an even grid over the core; each cell goes to
# the free span nearest its cluster's target.
set core [$block getCoreArea]
lassign $::env(LMF_SPARE_GRID) columns rows
set cluster_cells {}
foreach entry $::env(LMF_SPARE_CELLS) {
  lassign [split $entry :] name count
  set master [$db findMaster $name]
  if {$master == "NULL"} {
    utl::error FLW 983 "no cell $name for spares"
  }
  for {set i 0} {$i < $count} {incr i} {
    lappend cluster_cells $master
  }
}
set cluster_cells [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $cluster_cells]

set window [expr {20 * $dbu}]
set placed {}
set clusters {}
set number 0
for {set row_index 0} {$row_index < $rows} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    set tx [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
    set ty [expr {[$core yMin] + ($row_index + 0.5) * [$core dy] / $rows}]
    set nearby {}
    set index 0
    foreach span $spans {
      lassign $span x0 x1 row
      set ry [[$row getBBox] yMin]
      if {abs($ry - $ty) < $window && $x1 > $tx - $window && $x0 < $tx + $window} {
        lappend nearby $index
      }
      incr index
    }
    set members {}
    set cell_index 0
    foreach master $cluster_cells {
      set width [$master getWidth]
      set best -1
      set best_cost 0
      foreach index $nearby {
        lassign [lindex $spans $index] x0 x1 row
        set site [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        set x [expr {max($x0, min($x1 - $width, round($tx - $width / 2.0)))}]
        set x [expr {$origin + int(ceil(double($x - $origin) / $site)) * $site}]
        if {$x + $width > $x1} {
          continue
        }
        set cost [expr {hypot($x + $width / 2.0 - $tx, [[$row getBBox] yMin] + [[$row getBBox] dy] / 2.0 - $ty)}]
        if {$best < 0 || $cost < $best_cost} {
          set best $index
          set best_cost $cost
          set best_x $x
        }
      }
      if {$best < 0} {
        utl::error FLW 984 "no free span for [$master getName] within 20 um of spare cluster $number"
      }
      lassign [lindex $spans $best] x0 x1 row
      lset spans $best [list $x0 $best_x $row]
      lappend spans [list [expr {$best_x + $width}] $x1 $row]
      lappend nearby [expr {[llength $spans] - 1}]
      set name [format "%s%d_%d_%s" $prefix $number $cell_index [string map {_ASAP7_75t_R ""} [$master getName]]]
      lappend members [list $name $master $best_x [[$row getBBox] yMin] [$row getOrient]]
      incr cell_index
    }
    lappend clusters [list $number $tx $ty $members]
    incr number
  }
}

# FILL OUT, SPARES IN
# The router's incremental mode sees the new tie nets and routes them alone.
global_route -start_incremental
set removed {}
set gone {}
set spares {}
set tie_nets {}
foreach cluster $clusters {
  lassign $cluster number tx ty members
  set low_net [odb::dbNet_create $block "${prefix}${number}_tie_low"]
  $low_net setSigType SIGNAL
  set inputs {}
  foreach member $members {
    lassign $member name master x y orient
    set width [$master getWidth]
    foreach item [dict get $by_row $y] {
      lassign $item x0 x1 inst fill
      if {$fill && $x1 > $x && $x0 < $x + $width && ![dict exists $gone $inst]} {
        dict set gone $inst 1
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
      }
    }
  }
  foreach member $members {
    lassign $member name master x y orient
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spares $inst
    if {[string match TIELO* [$master getName]]} {
      [$inst findITerm L] connect $low_net
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] == "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend inputs $iterm
      }
    }
  }
  foreach iterm $inputs {
    $iterm connect $low_net
  }
  lappend tie_nets $low_net
}
global_route -end_incremental

# Repair and removal keep off the spares and their ties.
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
utl::info FLW 985 "spares: [llength $clusters] clusters, [llength $removed] fill cells removed"
foreach name $removed {
  utl::info FLW 986 "spares: fill $name made way"
}
global_connect

# FILL GAPS
filler_placement -prefix FILLER_SPARE_ $::env(FILL_CELLS)
check_placement -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_spares_drc.rpt -droute_end_iter 64 -verbose 1

# REPORT
# Clusters by cell and place, and the largest distance from a point of the
# core to the farthest cell of its nearest cluster, on a 1 um grid.
set report [open $::env(REPORTS_DIR)/lmf_spares.rpt w]
puts $report "# Spare cells of $::env(LMF_GRADE), written by the layout's spare stage after the hold ECO."
puts $report "# Centres in um. Every input is tied to its cluster's TIELO net ${prefix}<cluster>_tie_low; outputs are open."
puts $report "cluster\tinstance\tcell\tx_um\ty_um"
set circles {}
foreach cluster $clusters {
  lassign $cluster number tx ty members
  set points {}
  foreach member $members {
    lassign $member name master x y orient
    set cx [expr {($x + [$master getWidth] / 2.0) / $dbu}]
    set cy [expr {($y + [$master getHeight] / 2.0) / $dbu}]
    lappend points [list $cx $cy]
    puts $report [format "%d\t%s\t%s\t%.3f\t%.3f" $number $name [$master getName] $cx $cy]
  }
  set mx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set my [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set radius 0.0
  foreach point $points {
    set radius [expr {max($radius, hypot([lindex $point 0] - $mx, [lindex $point 1] - $my))}]
  }
  lappend circles [list $mx $my $radius]
}

# The distance to a cluster's centre plus its radius bounds the distance to
# each of its cells.
set worst 0.0
set worst_point {}
for {set x [expr {[$core xMin] / $dbu}]} {$x <= [$core xMax] / $dbu} {set x [expr {$x + 1.0}]} {
  for {set y [expr {[$core yMin] / $dbu}]} {$y <= [$core yMax] / $dbu} {set y [expr {$y + 1.0}]} {
    set nearest 1e9
    foreach circle $circles {
      lassign $circle mx my radius
      set nearest [expr {min($nearest, hypot($mx - $x, $my - $y) + $radius)}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_point [list $x $y]
    }
  }
}
set total [expr {[llength $clusters] * [llength $cluster_cells]}]
puts $report [format "# %d clusters of %d cells, %d spares; farthest core point %.1f um from a whole cluster, at (%.0f, %.0f) um" \
  [llength $clusters] [llength $cluster_cells] $total $worst {*}$worst_point]
close $report
utl::info FLW 987 [format "spares: %d cells in %d clusters; every core point within %.1f um of a whole cluster" \
  $total [llength $clusters] $worst]
if {$worst > $reach} {
  utl::error FLW 988 [format "a core point lies %.1f um from the nearest whole spare cluster, over %s um" $worst $reach]
}

report_slack after $spef
write_db $::env(RESULTS_DIR)/5_5_spares.odb

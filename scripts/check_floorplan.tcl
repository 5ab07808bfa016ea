set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "pass $message"
}

proc give_up {message} {
  puts "FAIL $message"
  puts "check_floorplan: FAIL"
  exit 1
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# INPUTS
foreach name {LMF_LEFS LMF_DEF LMF_NETLIST LMF_CONFIG LMF_SPARE_PREFIX} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    give_up "$name is not set"
  }
}
foreach path [concat $::env(LMF_LEFS) $::env(LMF_DEF) $::env(LMF_NETLIST) $::env(LMF_CONFIG)] {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
}

set settings {}
set config [open $::env(LMF_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config
foreach key {LMF_UTILIZATION LMF_CORE_MARGIN MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y LMF_ROW_MIN_WIDTH
    MAX_ROUTING_LAYER LMF_SCAN_CHAINS} {
  if {![dict exists $settings $key] || [dict get $settings $key] == ""} {
    give_up "$key is not set in $::env(LMF_CONFIG)"
  }
}

foreach lef $::env(LMF_LEFS) {
  read_lef $lef
}
if {[catch {read_def $::env(LMF_DEF)} message]} {
  give_up "cannot read $::env(LMF_DEF): $message"
}
set block [ord::get_db_block]
if {$block == "NULL"} {
  give_up "no design in $::env(LMF_DEF)"
}
set tech [$block getTech]
set db [ord::get_db]

# OUTLINE
set die [$block getDieArea]
set margin [dict get $settings LMF_CORE_MARGIN]
set core_x0 [expr {[um [$die xMin]] + $margin}]
set core_y0 [expr {[um [$die yMin]] + $margin}]
set core_x1 [expr {[um [$die xMax]] - $margin}]
set core_y1 [expr {[um [$die yMax]] - $margin}]
set core_w [expr {$core_x1 - $core_x0}]
set core_h [expr {$core_y1 - $core_y0}]
set rows [$block getRows]
if {[llength $rows] == 0} {
  give_up "no rows in $::env(LMF_DEF)"
}
foreach row $rows {
  set box [$row getBBox]
  if {[um [$box xMin]] < $core_x0 - 0.001 || [um [$box xMax]] > $core_x1 + 0.001 ||
      [um [$box yMin]] < $core_y0 - 0.001 || [um [$box yMax]] > $core_y1 + 0.001} {
    fail "row [$row getName] lies outside the core of $core_w x $core_h um"
    break
  }
}
set aspect [expr {$core_w / $core_h}]
if {abs($aspect - 2.0) > 0.02} {
  fail [format "outline: core %.3f x %.3f um, aspect %.4f, not 2:1 within 1%%" $core_w $core_h $aspect]
} else {
  pass [format "outline: core %.3f x %.3f um, aspect %.4f, long side horizontal" $core_w $core_h $aspect]
}

# UTILIZATION AT FLOORPLAN
set cell_area 0.0
set macro_area 0.0
set netlist [open $::env(LMF_NETLIST)]
set unknown {}
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(} $line -> cell instance]} {
    continue
  }
  if {$cell in {module input output inout wire assign endmodule}} {
    continue
  }
  set master [$db findMaster $cell]
  if {$master == "NULL"} {
    dict incr unknown $cell
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
close $netlist
if {[dict size $unknown] > 0} {
  give_up "cells of the netlist with no LEF: [dict keys $unknown]"
}
if {$cell_area == 0.0} {
  give_up "no cells read from $::env(LMF_NETLIST)"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]
set target [expr {100.0 * [dict get $settings LMF_UTILIZATION]}]
set message [format "utilization at floorplan: (%.1f + %.1f) um2 / %.1f um2 = %.2f%%, target %.0f%%" \
  $cell_area $macro_area [expr {$core_w * $core_h}] $utilization $target]

# The target sets the outline at RTL freeze. Once LMF_CORE_SIZE freezes it,
# the core must be the one that the target gives for the freeze's cell area,
# and later RTL only reports its own starting utilization in that core.
if {[dict exists $settings LMF_CORE_SIZE] && [dict get $settings LMF_CORE_SIZE] != ""} {
  if {![dict exists $settings LMF_FREEZE_CELL_AREA] || [dict get $settings LMF_FREEZE_CELL_AREA] == ""} {
    give_up "LMF_CORE_SIZE freezes the outline but LMF_FREEZE_CELL_AREA is not set in $::env(LMF_CONFIG)"
  }
  set site [[lindex $rows 0] getSite]
  set site_width [um [$site getWidth]]
  set row_height [um [$site getHeight]]
  set freeze_area [dict get $settings LMF_FREEZE_CELL_AREA]
  set formula_area [expr {($freeze_area + $macro_area) / [dict get $settings LMF_UTILIZATION]}]
  set formula_rows [expr {round(sqrt($formula_area / 2.0) / $row_height)}]
  set formula_h [expr {$formula_rows * $row_height}]
  set formula_w [expr {round(2.0 * $formula_h / $site_width) * $site_width}]
  set freeze_message [format "utilization at RTL freeze: (%.1f + %.1f) um2 at %.0f%% gives a core of %.3f x %.3f um, laid out %.3f x %.3f um" \
    $freeze_area $macro_area $target $formula_w $formula_h $core_w $core_h]
  if {abs($formula_w - $core_w) > 0.001 || abs($formula_h - $core_h) > 0.001} {
    fail $freeze_message
  } else {
    pass $freeze_message
  }
  puts "note $message, in the frozen core"
} elseif {abs($utilization - $target) > 1.0} {
  fail $message
} else {
  pass $message
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 42} {
  fail "[llength $macros] macros, not 42"
}

# The side of a macro that holds its signal pins, as placed
proc pin_side {inst} {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [[$iterm getMTerm] getMPins]
    if {[llength $pins] == 0} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
      incr west
    } else {
      incr east
    }
  }
  if {$west > 0 && $east == 0} {
    return west
  } elseif {$east > 0 && $west == 0} {
    return east
  }
  return mixed
}

set bad 0
set sides {}
foreach inst $macros {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {$status ni {PLACED FIRM LOCKED COVER}} {
    fail "macro $name is $status"
    incr bad
    continue
  }
  if {$orient ni {R0 MY MX R180}} {
    fail "macro $name has orientation $orient"
    incr bad
  }
  if {[um [$box xMin]] < $core_x0 - 0.001 || [um [$box xMax]] > $core_x1 + 0.001 ||
      [um [$box yMin]] < $core_y0 - 0.001 || [um [$box yMax]] > $core_y1 + 0.001} {
    fail "macro $name lies outside the core"
    incr bad
  }
  set side [pin_side $inst]
  dict set sides $inst $side
  if {$side == "mixed"} {
    fail "macro $name has pins on both long edges"
    incr bad
  }
}
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {$first < $second && [$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] &&
        [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      fail "macros [$first getName] and [$second getName] overlap"
      incr bad
    }
  }
}

# Pin edges: the nearest macro across a macro's pin edge, overlapping it
# over half its height, must face back across the channel. Bank queues,
# window memories and bucket buffers stand in facing pairs.
foreach inst $macros {
  set box [$inst getBBox]
  set side [dict get $sides $inst]
  set partner {}
  set distance {}
  foreach other $macros {
    if {$other == $inst} {
      continue
    }
    set obox [$other getBBox]
    set overlap [expr {min([$box yMax], [$obox yMax]) - max([$box yMin], [$obox yMin])}]
    if {$overlap < 0.5 * min([$box getDY], [$obox getDY])} {
      continue
    }
    if {$side == "east"} {
      set gap [expr {[$obox xMin] - [$box xMax]}]
    } else {
      set gap [expr {[$box xMin] - [$obox xMax]}]
    }
    if {$gap >= 0 && ($distance == {} || $gap < $distance)} {
      set distance $gap
      set partner $other
    }
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set paired [expr {[regexp {u_batcher} $name] || $master in {fakeram_256x128 fakeram7_64x256}}]
  if {$partner != {} && [um $distance] < 1.0} {
    fail "macro $name has its pins against [$partner getName]"
    incr bad
  } elseif {$partner != {} && [um $distance] <= 20.0} {
    set expected [expr {$side == "east" ? "west" : "east"}]
    if {[dict get $sides $partner] != $expected} {
      fail "macro $name faces the back of [$partner getName]"
      incr bad
    }
  } elseif {$paired} {
    fail "macro $name has no partner across its pin channel"
    incr bad
  }
}
if {$bad == 0} {
  pass "macros: [llength $macros] placed in R0, MY, MX or R180, none overlapping, pin edges facing their partners"
}

# KEEP-OUTS
# No row reaches into a macro's halo, and no row piece is under the least
# width that gets a tap.
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * [$block getDbUnitsPerMicron])}]
set row_min [dict get $settings LMF_ROW_MIN_WIDTH]
set bad 0
foreach row $rows {
  set rbox [$row getBBox]
  if {[um [$rbox dx]] < $row_min - 0.001} {
    fail [format "row %s is %.3f um wide, under %s um" [$row getName] [um [$rbox dx]] $row_min]
    incr bad
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$rbox xMax] > [$box xMin] - $halo_x && [$rbox xMin] < [$box xMax] + $halo_x &&
        [$rbox yMax] > [$box yMin] - $halo_y && [$rbox yMin] < [$box yMax] + $halo_y} {
      fail "row [$row getName] reaches into the halo of [$inst getName]"
      incr bad
    }
  }
}
set keepouts {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}] [$macro getName]]
}
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  incr cells
  set cbox [$inst getBBox]
  set x0 [$cbox xMin]
  set y0 [$cbox yMin]
  set x1 [$cbox xMax]
  set y1 [$cbox yMax]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1 macro
    if {$x1 > $kx0 && $x0 < $kx1 && $y1 > $ky0 && $y0 < $ky1} {
      fail "cell [$inst getName] lies in the halo of $macro"
      incr bad
      break
    }
  }
}
if {$bad == 0} {
  pass [format "keep-outs: %d rows and %d placed cells clear of %.2f x %.2f um halos, rows at least %s um" \
    [llength $rows] $cells [dict get $settings MACRO_ROWS_HALO_X] [dict get $settings MACRO_ROWS_HALO_Y] $row_min]
}

# PIN SIDES
set bad 0
set counts {}
set centre_x [expr {([um [$die xMin]] + [um [$die xMax]]) / 2.0}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] == "NONE"} {
    fail "pin $name is not placed"
    incr bad
    continue
  }
  set box [$bterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set edges [list \
    west [expr {$x - [um [$die xMin]]}] east [expr {[um [$die xMax]] - $x}] \
    south [expr {$y - [um [$die yMin]]}] north [expr {[um [$die yMax]] - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $edges] 0]
  switch -regexp $name {
    {^m_axi_} - {^clk$} { set expected south }
    {^s_axis_} { set expected west }
    {^match_} { set expected east }
    {^s_axil_} - {^csr_phase$} - {^rst_n$} - {^scan_} { set expected north }
    default { set expected unknown }
  }
  dict incr counts $side
  if {$side != $expected} {
    fail "pin $name is on the $side edge, not the $expected one"
    incr bad
  }
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > [[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]} {
        fail "pin $name is on [[$shape getTechLayer] getName]"
        incr bad
      }
    }
  }
  if {$name == "clk" && abs($x - $centre_x) > 1.0} {
    fail [format "clk is %.2f um from the middle of the south edge" [expr {$x - $centre_x}]]
    incr bad
  }
}
if {$bad == 0} {
  pass "pins: [dict get $counts south] south, [dict get $counts west] west, [dict get $counts east] east, [dict get $counts north] north, clk at the middle of the south edge"
}

# ROUTING LAYERS
set top_layer [dict get $settings MAX_ROUTING_LAYER]
set bad 0
if {$top_layer != "M7"} {
  fail "MAX_ROUTING_LAYER is $top_layer, not M7"
  incr bad
}
set top_level [[$tech findLayer M7] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] == "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      fail "net [$net getName] is routed on [[$shape getTechLayer] getName]"
      incr bad
      break
    }
  }
}
if {$bad == 0} {
  pass "routing layers: signals up to $top_layer"
}

# M7 RESERVATION
# Blockages on M7 cover a third of the die's M7 tracks, in stripes over
# the whole height, of equal width and pitch except where the die ends.
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
if {$grid == "NULL"} {
  give_up "no M7 tracks in $::env(LMF_DEF)"
}
set tracks [$grid getGridX]
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] == $m7} {
    lappend stripes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set stripes [lsort -integer -index 0 $stripes]
set bad 0
if {[llength $stripes] < 3} {
  fail "M7 reservation: [llength $stripes] blockages"
  incr bad
} else {
  set covered 0
  set counts {}
  foreach stripe $stripes {
    lassign $stripe x0 x1 y0 y1
    if {$y0 > [$die yMin] || $y1 < [$die yMax]} {
      fail "M7 blockage at [um $x0] um does not span the die"
      incr bad
    }
    set count 0
    foreach track $tracks {
      if {$track > $x0 && $track < $x1} {
        incr count
      }
    }
    incr covered $count
    lappend counts $count
  }
  set share [expr {100.0 * $covered / [llength $tracks]}]
  if {abs($share - 100.0 / 3) > 1.0} {
    fail [format "M7 reservation covers %.2f%% of the tracks" $share]
    incr bad
  }
  set inner [lrange $counts 1 end-1]
  set widths [lsort -integer $inner]
  set pitches {}
  foreach left [lrange $stripes 1 end-2] right [lrange $stripes 2 end-1] {
    lappend pitches [expr {[lindex $right 0] - [lindex $left 0]}]
  }
  set pitches [lsort -integer $pitches]
  set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  if {[lindex $widths end] - [lindex $widths 0] > 1 ||
      ([llength $pitches] > 0 && [lindex $pitches end] - [lindex $pitches 0] > $track_pitch)} {
    fail "M7 reservation: stripes of $widths tracks at pitches of [lsort -unique $pitches] are not even"
    incr bad
  }
  foreach edge_count [list [lindex $counts 0] [lindex $counts end]] {
    if {$edge_count > [lindex $widths end]} {
      fail "M7 reservation: an edge stripe of $edge_count tracks is wider than the others"
      incr bad
    }
  }
  if {$bad == 0} {
    pass [format "M7 reservation: %d of %d tracks (%.2f%%) in %d stripes of %d tracks at a pitch of %.3f um" \
      $covered [llength $tracks] $share [llength $stripes] [lindex $widths 0] [um [lindex $pitches 0]]]
  }
}

# SCAN CHAINS
# Each chain runs from scan_in[i] through the SI pins to scan_out[i];
# buffers and inverters on the way are followed.
proc next_stage {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin == "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          foreach stage [next_stage [$output getNet]] {
            lappend found $stage
          }
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

set scan_flops 0
set stitched 0
set plain_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $::env(LMF_SPARE_PREFIX)* [$inst getName]]} {
    if {[string match *DF* $master]} {
      incr spare_flops
    }
    continue
  }
  if {[string match SDFH* $master]} {
    incr scan_flops
    set si [$inst findITerm SI]
    if {[$si getNet] != "NULL"} {
      incr stitched
    }
  } elseif {[regexp {^DFF} $master]} {
    incr plain_flops
  }
}
set chains [dict get $settings LMF_SCAN_CHAINS]
puts "note scan: $spare_flops spare flops apart ($::env(LMF_SPARE_PREFIX)*), in no chain"
if {$plain_flops > 0} {
  fail "scan: $plain_flops flops without scan"
} elseif {$stitched == 0} {
  puts "note scan: $scan_flops scan flops, chains not stitched yet, not judged"
} else {
  set lengths {}
  set bad 0
  set seen 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port == "NULL" || [$port getNet] == "NULL"} {
      fail "scan: scan_in\[$chain\] drives nothing"
      incr bad
      continue
    }
    set net [$port getNet]
    set length 0
    set end {}
    while {1} {
      set stages [next_stage $net]
      set flops [lsearch -all -inline -index 0 $stages flop]
      set ports [lsearch -all -inline -index 0 $stages port]
      if {[llength $flops] > 1} {
        fail "scan: chain $chain forks after $length flops"
        incr bad
        break
      }
      if {[llength $flops] == 1} {
        incr length
        set net [[[lindex $flops 0 1] findITerm QN] getNet]
        if {$net == "NULL"} {
          fail "scan: chain $chain ends at an open QN after $length flops"
          incr bad
          break
        }
        continue
      }
      if {[lsearch -exact -index 1 $ports "scan_out\[$chain\]"] >= 0} {
        set end "scan_out\[$chain\]"
      } else {
        set end [join [lmap port $ports {lindex $port 1}] ", "]
      }
      break
    }
    if {$end != "scan_out\[$chain\]"} {
      fail "scan: chain $chain ends at '$end' after $length flops, not at scan_out\[$chain\]"
      incr bad
    }
    lappend lengths $length
    incr seen $length
  }
  if {[llength $lengths] > 0} {
    set sorted [lsort -integer $lengths]
    if {[lindex $sorted end] - [lindex $sorted 0] > 1} {
      fail "scan: chains of [lindex $sorted 0] to [lindex $sorted end] flops are not balanced"
      incr bad
    }
  }
  if {$seen != $scan_flops} {
    fail "scan: chains hold $seen of $scan_flops scan flops"
    incr bad
  }
  if {$bad == 0} {
    pass "scan: $chains chains of [lindex $sorted 0] to [lindex $sorted end] flops hold all $scan_flops scan flops"
  }
}

if {$failures > 0} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"

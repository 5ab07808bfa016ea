set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLIST AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ROW GRID
set site {}
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found != "NULL"} {
    set site $found
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# CORE SIZE
set utilization $::env(LMF_UTILIZATION)
set formula_area [expr {($cell_area + $macro_area) / $utilization}]
set rows [expr {round(sqrt($formula_area / 2.0) / $row_height)}]
set formula_height [expr {$rows * $row_height}]
set formula_width [expr {round(2.0 * $formula_height / $site_width) * $site_width}]
puts [format "lmf outline: cells %.1f um2, macros %.1f um2, at %.0f%% a core of %.3f x %.3f um" \
  $cell_area $macro_area [expr {100.0 * $utilization}] $formula_width $formula_height]

if {[info exists ::env(LMF_CORE_SIZE)] && [llength $::env(LMF_CORE_SIZE)] == 2} {
  lassign $::env(LMF_CORE_SIZE) core_width core_height
  puts "lmf outline: frozen at $core_width x $core_height um"
} else {
  set core_width $formula_width
  set core_height $formula_height
}
set core_width [format %.3f $core_width]
set core_height [format %.3f $core_height]
puts [format "lmf outline: utilization %.2f%%, aspect %.4f" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {$core_width / $core_height}]]

# DIE AND CORE
set margin $::env(LMF_CORE_MARGIN)
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" \
  [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$core_width + $margin}] [expr {$core_height + $margin}]]

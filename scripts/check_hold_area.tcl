proc give_up {message} {
  puts "FAIL $message"
  puts "check_hold_area: FAIL"
  exit 1
}

# INPUTS
foreach name {LMF_LEFS LMF_DEF LMF_HOLD_LIMIT_PCT LMF_HOLD_VT LMF_SPARE_PREFIX} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    give_up "$name is not set"
  }
}
foreach path [concat $::env(LMF_LEFS) $::env(LMF_DEF)] {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
}
set limit $::env(LMF_HOLD_LIMIT_PCT)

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
set dbu [$block getDbUnitsPerMicron]

# AREAS
# Hold repair names each cell it inserts hold<N>, the flow's scan-in and
# CSR input pass hold_scan<N> and the hold ECO hold_eco<N>. A cell counts
# when it has one of those names
# and is a buffer or a delay cell, whatever size it was given later.
# Spare cells are counted apart and stay out of the standard-cell area.
# Where LMF_HOLD_VT names a threshold suffix rather than any, every hold
# buffer and every delay cell must carry it.
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set by_master {}
set other_hold {}
set spare_cells 0
set spare_area 0.0
set wrong_vt {}
set wanted_vt [string map {any ""} $::env(LMF_HOLD_VT)]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match $::env(LMF_SPARE_PREFIX)* [$inst getName]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  set hold [regexp {^hold(_scan|_eco)?[0-9]+$} [$inst getName]]
  if {$wanted_vt != "" && ($hold || [string match HB* $name]) && ![string match *_ASAP7_75t_$wanted_vt $name]} {
    dict incr wrong_vt $name
  }
  if {!$hold} {
    continue
  }
  if {[regexp {^(BUF|HB)} $name]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
    dict incr by_master $name
  } else {
    dict incr other_hold $name
  }
}
if {$cell_area == 0.0} {
  give_up "no standard cells in $::env(LMF_DEF)"
}

# REPORT
foreach name [lsort [dict keys $by_master]] {
  puts [format "  %-24s %6d" $name [dict get $by_master $name]]
}
foreach name [lsort [dict keys $other_hold]] {
  puts [format "note: %d cells named hold* are %s, neither buffer nor delay cell, and are not counted" \
    [dict get $other_hold $name] $name]
}
puts [format "  spares %d cells, %.1f um2 apart (%s*)" $spare_cells $spare_area $::env(LMF_SPARE_PREFIX)]
if {[dict size $wrong_vt] > 0} {
  give_up "hold buffers or delay cells not of threshold $wanted_vt: [join [lmap {name count} $wrong_vt {format "%d %s" $count $name}] ", "]"
}
if {$wanted_vt != ""} {
  puts "pass hold buffers and delay cells: all of threshold $wanted_vt"
}
set share [expr {100.0 * $hold_area / $cell_area}]
set message [format "hold buffers: %d cells, %.1f um2 of %.1f um2 standard-cell area (%.2f%%), limit under %s%%" \
  $hold_cells $hold_area $cell_area $share $limit]
if {$share >= $limit} {
  puts "FAIL $message"
  puts "check_hold_area: FAIL"
  exit 1
}
puts "pass $message"
puts "check_hold_area: PASS"

proc give_up {message} {
  puts "FAIL $message"
  puts "check_slvt: FAIL"
  exit 1
}

# INPUTS
foreach name {LMF_LEFS LMF_DEF LMF_SLVT_LIMIT_PCT LMF_SPARE_PREFIX} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    give_up "$name is not set"
  }
}
foreach path [concat $::env(LMF_LEFS) $::env(LMF_DEF)] {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
}
set limit $::env(LMF_SLVT_LIMIT_PCT)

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

# CELLS BY THRESHOLD
# Taps, fill and decap cells are left out, and spare cells are counted apart
# so that they do not dilute the share. Every other standard cell must
# carry one of the kit's threshold suffixes.
set counts {R 0 L 0 SL 0}
set areas {R 0.0 L 0.0 SL 0.0}
set unknown {}
set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  if {[string match $::env(LMF_SPARE_PREFIX)* [$inst getName]]} {
    dict incr spares [$master getName]
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr unknown [$master getName]
    continue
  }
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[dict size $unknown] > 0} {
  give_up "cells of no known threshold: [dict keys $unknown]"
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set area [expr {[dict get $areas R] + [dict get $areas L] + [dict get $areas SL]}]
if {$cells == 0} {
  give_up "no standard cells in $::env(LMF_DEF)"
}

# REPORT
set spare_count [tcl::mathop::+ 0 {*}[dict values $spares]]
set spare_slow 0
dict for {name count} $spares {
  if {![string match *_ASAP7_75t_R $name]} {
    incr spare_slow $count
  }
}
puts [format "  spares %d cells apart (%s*), %d of them not RVT" $spare_count $::env(LMF_SPARE_PREFIX) $spare_slow]
if {$spare_slow > 0} {
  give_up "$spare_slow spare cells are not RVT"
}
foreach {flavour label} {R RVT L LVT SL SLVT} {
  puts [format "  %-5s %7d cells %6.2f%%  %9.1f um2 %6.2f%%" $label [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / $cells}] [dict get $areas $flavour] \
    [expr {100.0 * [dict get $areas $flavour] / $area}]]
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
set message [format "SLVT: %d of %d standard cells (%.2f%%), %.2f%% of their area, limit %s%% of cells" \
  [dict get $counts SL] $cells $share [expr {100.0 * [dict get $areas SL] / $area}] $limit]
if {$share > $limit} {
  puts "FAIL $message"
  puts "check_slvt: FAIL"
  exit 1
}
puts "pass $message"
puts "check_slvt: PASS"

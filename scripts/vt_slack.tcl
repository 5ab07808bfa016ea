proc give_up {message} {
  puts "FAIL $message"
  puts "vt_slack: FAIL"
  exit 1
}

# INPUTS
foreach name {LMF_LEFS LMF_LIBS LMF_DEF LMF_PARASITICS LMF_SDC LMF_OUT} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    give_up "$name is not set"
  }
}
foreach path [concat $::env(LMF_LEFS) $::env(LMF_LIBS) $::env(LMF_DEF) $::env(LMF_PARASITICS) $::env(LMF_SDC)] {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
}
set started [clock seconds]

# LAYOUT, LIBRARIES AND PARASITICS
foreach lef $::env(LMF_LEFS) {
  read_lef $lef
}
foreach lib $::env(LMF_LIBS) {
  read_liberty $lib
}
if {[catch {read_def $::env(LMF_DEF)} message]} {
  give_up "cannot read $::env(LMF_DEF): $message"
}
set block [ord::get_db_block]
if {$block == "NULL"} {
  give_up "no design in $::env(LMF_DEF)"
}
if {[catch {read_spef $::env(LMF_PARASITICS)} message]} {
  give_up "cannot read $::env(LMF_PARASITICS): $message"
}
if {[catch {read_sdc $::env(LMF_SDC)} message]} {
  give_up "cannot apply $::env(LMF_SDC): $message"
}

sta::redirect_string_begin
report_parasitic_annotation
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  give_up "unparsed parasitic annotation report: [lindex [split $text \n] 0]"
}
puts "vt_slack: inputs read, $unannotated drivers without parasitics, [expr {[clock seconds] - $started}] s"

# BINS
# Upper bounds in ps. A cell falls into the first bin whose bound lies
# above its worst setup slack.
set bounds {0 10 25 50 100 200}
set labels {"< 0" "0-10" "10-25" "25-50" "50-100" "100-200" ">= 200" "unconstrained" "clock network"}
proc bin_of {slack clock_only} {
  if {$clock_only} {
    return [expr {[llength $::bounds] + 2}]
  }
  if {$slack == {}} {
    return [expr {[llength $::bounds] + 1}]
  }
  set index 0
  foreach bound $::bounds {
    if {$slack < $bound} {
      return $index
    }
    incr index
  }
  return $index
}

# WORST SLACK THROUGH EACH CELL
# The worst setup slack of a cell is the lowest of its pins off the clock
# network, which carries no data slack. A cell with every pin on the clock
# network (a clock buffer) is binned apart.
# Taps, fill and decaps are left out by their LEF class, as in the
# threshold share check.
set classes {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    dict set classes [$master getName] [$master getType]
  }
}
set scene [sta::cmd_scene]
foreach flavour {SL L} {
  for {set index 0} {$index < [llength $labels]} {incr index} {
    set count($flavour,$index) 0
    set leakage($flavour,$index) 0.0
  }
}
set worst {}
set cells 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![dict exists $classes $master]} {
    give_up "no LEF view of $master"
  }
  if {[dict get $classes $master] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    give_up "cell $master has no known threshold suffix"
  }
  incr cells
  if {$flavour == "R"} {
    continue
  }
  set slack {}
  set clock_pins 0
  set signal_pins 0
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[sta::is_clock $pin]} {
      incr clock_pins
      continue
    }
    incr signal_pins
    set value [get_property $pin slack_max]
    if {[string is double -strict $value] && abs($value) < 1e6 && ($slack == {} || $value < $slack)} {
      set slack $value
    }
  }
  set index [bin_of $slack [expr {$clock_pins > 0 && $signal_pins == 0}]]
  incr count($flavour,$index)
  set power [sta::instance_power $cell $scene]
  if {[llength $power] != 4} {
    give_up "no power figures for [get_full_name $cell]"
  }
  set leakage($flavour,$index) [expr {$leakage($flavour,$index) + [lindex $power 2]}]
  if {$slack != {} && $slack < 0} {
    lappend worst [list $slack [get_full_name $cell] $master]
  }
}
if {$cells == 0} {
  give_up "no standard cells in $::env(LMF_DEF)"
}
puts "vt_slack: cells binned, [expr {[clock seconds] - $started}] s"

# REPORT
set report [open $::env(LMF_OUT) w]
puts $report "LVT and SLVT cells by worst setup slack through them, SS, [file tail $::env(LMF_SDC)]"
puts $report [format "design worst setup slack %.2f ps, %d standard cells, %d drivers without parasitics" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] $cells $unannotated]
puts $report ""
puts $report [format "  %-14s %8s %12s %8s %12s" "slack (ps)" "SLVT" "SLVT uW" "LVT" "LVT uW"]
set totals {SL 0 L 0}
set leakage_totals {SL 0.0 L 0.0}
for {set index 0} {$index < [llength $labels]} {incr index} {
  puts $report [format "  %-14s %8d %12.3f %8d %12.3f" [lindex $labels $index] \
    $count(SL,$index) [expr {$leakage(SL,$index) * 1e6}] $count(L,$index) [expr {$leakage(L,$index) * 1e6}]]
  foreach flavour {SL L} {
    dict incr totals $flavour $count($flavour,$index)
    dict set leakage_totals $flavour [expr {[dict get $leakage_totals $flavour] + $leakage($flavour,$index)}]
  }
}
puts $report [format "  %-14s %8d %12.3f %8d %12.3f" total [dict get $totals SL] \
  [expr {[dict get $leakage_totals SL] * 1e6}] [dict get $totals L] [expr {[dict get $leakage_totals L] * 1e6}]]
puts $report ""
puts $report "Leakage is the SS Liberty figure at the timer's default activity."
foreach entry [lrange [lsort -real -index 0 $worst] 0 9] {
  puts $report [format "  negative: %.2f ps %s (%s)" {*}$entry]
}
close $report
puts "vt_slack: table $::env(LMF_OUT), [expr {[clock seconds] - $started}] s"
puts "vt_slack: done"

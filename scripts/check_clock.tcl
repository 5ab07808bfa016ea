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
  puts "check_clock: FAIL"
  exit 1
}

# INPUTS
foreach name {LMF_LEFS LMF_DEF LMF_LIBS LMF_SDC LMF_MODE LMF_CORNER LMF_PARASITICS LMF_TABLE LMF_MACROS LMF_SPARE_PREFIX} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    give_up "$name is not set"
  }
}
foreach path [concat $::env(LMF_LEFS) $::env(LMF_DEF) $::env(LMF_LIBS) $::env(LMF_SDC)] {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
}
set corner $::env(LMF_CORNER)
set mode $::env(LMF_MODE)
set parasitics $::env(LMF_PARASITICS)
if {$parasitics != "placement" && ![file readable $parasitics]} {
  give_up "cannot read $parasitics"
}

# Skew and insertion targets hold in the functional mode only, so they are
# left unset for the others.
set skew_target {}
if {[info exists ::env(LMF_SKEW_PS)] && $::env(LMF_SKEW_PS) != ""} {
  set skew_target $::env(LMF_SKEW_PS)
}
set insertion_targets {}
if {[info exists ::env(LMF_INSERTION_PS)] && $::env(LMF_INSERTION_PS) != ""} {
  set insertion_targets $::env(LMF_INSERTION_PS)
}

# Slew limit on clock paths, if the SDC sets one
set slew_limit {}
set sdc [open $::env(LMF_SDC)]
while {[gets $sdc line] >= 0} {
  if {![regexp {^\s*set_max_transition\s} $line] || ![regexp {\s-clock_path(\s|$)} $line]} {
    continue
  }
  if {![regexp {^\s*set_max_transition\s+(?:-\S+\s+)*([0-9.]+)\s} $line -> value]} {
    give_up "unparsed clock slew limit in $::env(LMF_SDC): $line"
  }
  if {$slew_limit == {} || $value < $slew_limit} {
    set slew_limit $value
  }
}
close $sdc

# DESIGN
foreach lef $::env(LMF_LEFS) {
  read_lef $lef
}
foreach lib $::env(LMF_LIBS) {
  read_liberty $lib
}
if {[catch {read_def $::env(LMF_DEF)} message]} {
  give_up "cannot read $::env(LMF_DEF): $message"
}
if {[ord::get_db_block] == "NULL"} {
  give_up "no design in $::env(LMF_DEF)"
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(LMF_SDC)} message]} {
  give_up "cannot read $::env(LMF_SDC): $message"
}

# The targets are the tree's own delays at each corner, so the SDC's
# derates are taken off. The top applies its own.
unset_timing_derate
set_propagated_clock [all_clocks]

if {$parasitics == "placement"} {
  if {![info exists ::env(LMF_RC_TCL)] || ![file readable $::env(LMF_RC_TCL)]} {
    give_up "placement estimates need LMF_RC_TCL"
  }
  source $::env(LMF_RC_TCL)
  estimate_parasitics -placement
  puts "note: parasitics estimated from placement, not extracted"
} elseif {[catch {read_spef $parasitics} message]} {
  give_up "cannot read $parasitics: $message"
}
report_wns -digits 1

# SINKS
# Late arrival of the rising edge, or none for an unclocked pin
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return {}
  }
  return $value
}

# Macros show up among the registers with one clock pin only (rclk of a
# register file, not wclk), so every input of a macro that the clock
# network reaches is taken instead.
# Spare flops have their clock pins tied low and are counted apart.
set flop_pins {}
set macro_pins {}
set spare_flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [get_cells -of_objects $pin]
  if {[string match $::env(LMF_SPARE_PREFIX)* [get_full_name $inst]]} {
    incr spare_flops
    continue
  }
  if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    lappend flop_pins $pin
  }
}
puts "note $mode $corner: $spare_flops spare flops apart ($::env(LMF_SPARE_PREFIX)*)"
foreach inst [all_registers -edge_triggered -cells] {
  if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend macro_pins $pin
    }
  }
}
set macro_count [llength [lsort -unique [lmap pin $macro_pins {get_full_name [get_cells -of_objects $pin]}]]]
if {$macro_count != $::env(LMF_MACROS)} {
  fail "$macro_count macros with clock pins, not $::env(LMF_MACROS)"
}
set sinks [concat $flop_pins $macro_pins]
set unclocked {}
set by_clock {}
foreach pin $sinks {
  set value [arrival $pin]
  set clocks [get_property $pin clocks]
  if {$value == {} || [llength $clocks] == 0} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  foreach clock $clocks {
    dict lappend by_clock [get_name $clock] [list $value $pin]
  }
}
if {[llength $unclocked] > 0} {
  fail "$mode $corner: [llength $unclocked] of [llength $sinks] clock pins reached by no clock, first [lindex $unclocked 0]"
}

# SKEW AND INSERTION
foreach clock [lsort [dict keys $by_clock]] {
  set sorted [lsort -real -index 0 [dict get $by_clock $clock]]
  lassign [lindex $sorted 0] early early_pin
  lassign [lindex $sorted end] late late_pin
  set sum 0.0
  foreach sink $sorted {
    set sum [expr {$sum + [lindex $sink 0]}]
  }
  set mean [expr {$sum / [llength $sorted]}]
  set skew [expr {$late - $early}]
  set line [format "%s %s %s: %d sinks, arrival %.1f to %.1f ps (mean %.1f), skew %.1f ps from %s to %s" \
    $mode $corner $clock [llength $sorted] $early $late $mean $skew [get_full_name $early_pin] [get_full_name $late_pin]]
  if {$skew_target == {}} {
    puts "note: $line"
  } elseif {$skew > $skew_target} {
    fail "$line, target $skew_target ps"
  } else {
    pass "$line, target $skew_target ps"
  }
  if {[dict exists $insertion_targets $clock]} {
    set target [dict get $insertion_targets $clock]
    set line [format "%s %s %s: insertion delay %.1f ps at %s" $mode $corner $clock $late [get_full_name $late_pin]]
    if {$late > $target} {
      fail "$line, target $target ps"
    } else {
      pass "$line, target $target ps"
    }
  }
}
foreach clock [dict keys $insertion_targets] {
  if {![dict exists $by_clock $clock]} {
    fail "$mode $corner: clock $clock reaches no sink"
  }
}

# SLEW IN THE CLOCK TREE
# The tree is walked from each clock's source through buffers, inverters
# and gates down to the sinks, and the slew read at every pin on the way.
proc worst_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

set tree_pins {}
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend queue $source
  }
}
set seen {}
for {set next 0} {$next < [llength $queue]} {incr next} {
  set pin [lindex $queue $next]
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  lappend tree_pins $pin
  if {[get_property $pin direction] == "input" && ![get_property $pin is_port]} {
    if {[get_property $pin is_register_clock]} {
      continue
    }
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        lappend queue $output
      }
    }
    continue
  }
  if {[get_property $pin is_port]} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net == {}} {
    continue
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[sta::is_clock $load]} {
      lappend queue $load
    }
  }
}

# Every net of the tree must carry extracted parasitics
if {$parasitics != "placement"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    give_up "unparsed parasitic annotation report: [lindex [split $text \n] 0]"
  }
  set unannotated {}
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
      dict set unannotated $name 1
    }
  }
  set bare {}
  foreach pin $tree_pins {
    set name [get_full_name $pin]
    if {([get_property $pin is_port] || [get_property $pin direction] == "output") && [dict exists $unannotated $name]} {
      lappend bare $name
    }
  }
  if {[llength $bare] > 0} {
    fail "[llength $bare] clock nets without parasitics from $parasitics, first driven by [lindex $bare 0]"
  } else {
    pass "$mode $corner: every clock net carries parasitics from [file tail $parasitics]"
  }
}

set sink_worst 0.0
set sink_pin {}
foreach pin $sinks {
  set slew [worst_slew $pin]
  if {$slew > $sink_worst} {
    set sink_worst $slew
    set sink_pin $pin
  }
}
set tree_worst 0.0
set tree_pin {}
set over 0
foreach pin $tree_pins {
  if {[get_property $pin is_port]} {
    continue
  }
  set slew [worst_slew $pin]
  if {$slew > $tree_worst} {
    set tree_worst $slew
    set tree_pin $pin
  }
  if {$slew_limit != {} && $slew > $slew_limit} {
    incr over
  }
}
set line [format "%s %s: clock-pin slew up to %.1f ps at %s; %d pins in the clock tree, slew up to %.1f ps at %s" \
  $mode $corner $sink_worst [get_full_name $sink_pin] [llength $tree_pins] $tree_worst [get_full_name $tree_pin]]
if {$slew_limit == {}} {
  puts "note: $line; the SDC sets no clock slew limit"
} elseif {$over > 0} {
  fail "$line; $over pins over the SDC's limit of $slew_limit ps"
} else {
  pass "$line; limit $slew_limit ps"
}

# TABLE FOR THE HAND-OFF REPORT
# One line for each SRAM clock pin, and one for each register group
# (the unit at the top of an instance's name) under each clock.
set table [open $::env(LMF_TABLE) w]
foreach pin $macro_pins {
  set value [arrival $pin]
  if {$value == {}} {
    continue
  }
  set name [get_full_name $pin]
  set split [string last / $name]
  puts $table [format "pin\t%s\t%s\t%s\t%.1f" [get_name [lindex [get_property $pin clocks] 0]] \
    [string range $name 0 [expr {$split - 1}]] [string range $name [expr {$split + 1}] end] $value]
}
set groups {}
foreach pin $flop_pins {
  set value [arrival $pin]
  if {$value == {}} {
    continue
  }
  set group [lindex [split [get_full_name $pin] ./] 0]
  dict lappend groups [get_name [lindex [get_property $pin clocks] 0]] $group $value
}
foreach clock [lsort [dict keys $groups]] {
  set values {}
  foreach {group value} [dict get $groups $clock] {
    dict lappend values $group $value
  }
  foreach group [lsort [dict keys $values]] {
    set list [lsort -real [dict get $values $group]]
    set sum 0.0
    foreach value $list {
      set sum [expr {$sum + $value}]
    }
    puts $table [format "group\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f" $clock $group [llength $list] \
      [lindex $list 0] [expr {$sum / [llength $list]}] [lindex $list end]]
  }
}
close $table

if {$failures > 0} {
  puts "check_clock: FAIL ($failures)"
  exit 1
}
puts "check_clock: PASS"

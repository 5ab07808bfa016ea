set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# UNGATED CLOCK TREE
# Every net that the clock port reaches through buffers alone, keyed by the
# buffer that drives it. Nets behind clock gates, and buffers that a hook
# before this one set apart as dont_touch, are left out.
set tree {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] != "INPUT" || ![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set next [[$inst findITerm Y] getNet]
    if {$next == "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    dict set tree [$inst getName] [list $next $x $y]
    lappend queue $next
  }
}
if {[dict size $tree] == 0} {
  utl::error FLW 950 "the clock port drives no buffer: no tree was built"
}

proc lmf_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin == "NULL" || $pin == ""} {
    utl::error FLW 951 "no pin $pin_name"
  }
  return [get_property $pin arrival_max_rise]
}

# Arrival at the output of every tree buffer, at the slow corner
estimate_parasitics -placement
dict for {name entry} $tree {
  dict set tree $name [linsert $entry end [lmf_arrival $name/Y]]
}

# TARGET
# The macros are clocked LMF_MACRO_CLOCK_LEAD ahead of the registers' mean,
# which spares hold cells at their inputs and stays within the skew limit.
# One flop in eight is enough for the mean. Spare flops, whose clock pins are
# tied, are counted apart.
set sum 0.0
set count 0
set index 0
set spare_flops 0
foreach pin [all_registers -clock_pins] {
  if {![string match *DF* [get_property [$pin instance] ref_name]]} {
    continue
  }
  if {[string match $::env(LMF_SPARE_PREFIX)* [get_full_name [$pin instance]]]} {
    incr spare_flops
    continue
  }
  if {[incr index] % 8 == 0} {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
}
set target [expr {$sum / $count - $::env(LMF_MACRO_CLOCK_LEAD)}]
utl::info FLW 952 [format "registers' mean clock arrival %.1f ps, macro target %.1f ps" \
  [expr {$sum / $count}] $target]
utl::info FLW 957 "$spare_flops spare flops left out of the registers' mean"

# MACRO CLOCK DRIVERS
# Each macro clock gate gets a strong buffer beside it, fed by a small one
# that stands at a tree net whose arrival suits the target at the macro
# pin. The small buffer keeps the long wire off the tree, whose registers
# would otherwise run late. A tap is judged by its arrival plus 0.3 ps for
# each micron to the pin, and the first one by 110 ps more for the buffer
# and the gate. Each round then moves the taps by the error measured at the
# macro pins, and the best tap found stays.
proc lmf_tap {tree x y wanted} {
  set best {}
  set best_cost 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {name entry} $tree {
    lassign $entry net tap_x tap_y arrival
    set distance [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu}]
    set estimate [expr {$arrival + 0.3 * $distance}]
    set cost [expr {abs($estimate - $wanted) + 0.05 * $distance}]
    if {$best == {} || $cost < $best_cost} {
      set best [list $net $estimate $tap_x $tap_y]
      set best_cost $cost
    }
  }
  return $best
}

proc lmf_connect_tap {tap_buffer tap estimate tap_x tap_y} {
  [$tap_buffer findITerm A] disconnect
  [$tap_buffer findITerm A] connect $tap
  $tap_buffer setLocation $tap_x $tap_y
  $tap_buffer setPlacementStatus PLACED
}

set buffer_master [[ord::get_db] findMaster $::env(LMF_MACRO_CLOCK_BUFFER)]
set tap_master [[ord::get_db] findMaster $::env(LMF_MACRO_TAP_BUFFER)]
set drivers {}
set number 0
foreach entry $::lmf_macro_clocks {
  lassign $entry iterm pin_name
  lassign [$iterm getAvgXY] found x y
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$number"]
  set tap_buffer [odb::dbInst_create $block $tap_master "clkbuf_macro_tap_$number"]
  set net [odb::dbNet_create $block "clknet_macro_$number"]
  set tap_net [odb::dbNet_create $block "clknet_macro_tap_$number"]
  incr number
  $net setSigType CLOCK
  $tap_net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  [$tap_buffer findITerm Y] connect $tap_net
  [$buffer findITerm A] connect $tap_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set tap [lmf_tap $tree $x $y [expr {$target - 110.0}]]
  lmf_connect_tap $tap_buffer {*}$tap
  dict set drivers $pin_name [list $buffer $tap_buffer $x $y $tap {} 1e9]
}
detailed_placement

for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set moved 0
  set worst 0.0
  dict for {pin_name entry} $drivers {
    lassign $entry buffer tap_buffer x y tap best best_error
    set error [expr {[lmf_arrival $pin_name] - $target}]
    if {abs($error) < abs($best_error)} {
      set best $tap
      set best_error $error
    }
    set worst [expr {max($worst, abs($best_error))}]
    set next $best
    if {abs($best_error) > 4.0 && $round < 5} {
      set next [lmf_tap $tree $x $y [expr {[lindex $tap 1] - $error}]]
    }
    if {[lindex $next 0] != [lindex $tap 0]} {
      lmf_connect_tap $tap_buffer {*}$next
      incr moved
    }
    dict set drivers $pin_name [list $buffer $tap_buffer $x $y $next $best $best_error]
  }
  utl::info FLW 953 [format "macro clocks, round %d: worst error %.1f ps, %d taps moved" $round $worst $moved]
  if {$moved == 0} {
    break
  }
  detailed_placement
}

# DELAY TRIM
# The tree's levels lie 40 ps or more apart, so a pin that no tap brings
# near the target stays early. Such a pin gets buffers in series ahead of
# its driver, one a round while it is still early by more than
# LMF_MACRO_TRIM_PS.
set trim_master [[ord::get_db] findMaster $::env(LMF_MACRO_TRIM_BUFFER)]
set trims {}
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set added 0
  dict for {pin_name entry} $drivers {
    lassign $entry buffer tap_buffer x y
    set error [expr {[lmf_arrival $pin_name] - $target}]
    if {$error >= -$::env(LMF_MACRO_TRIM_PS)} {
      continue
    }
    set number [llength $trims]
    set trim [odb::dbInst_create $block $trim_master "clkbuf_macro_trim_$number"]
    set trim_net [odb::dbNet_create $block "clknet_macro_trim_$number"]
    $trim_net setSigType CLOCK
    set input_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$trim findITerm A] connect $input_net
    [$trim findITerm Y] connect $trim_net
    [$buffer findITerm A] connect $trim_net
    $trim setLocation $x $y
    $trim setPlacementStatus PLACED
    lappend trims $trim
    incr added
  }
  utl::info FLW 954 "macro clocks, trim round $round: $added buffers added"
  if {$added == 0} {
    break
  }
  detailed_placement
}

estimate_parasitics -placement
dict for {pin_name entry} $drivers {
  utl::info FLW 955 [format "macro clock %s: %.1f ps from the target" $pin_name \
    [expr {[lmf_arrival $pin_name] - $target}]]
}

foreach entry [dict values $drivers] {
  set_dont_touch [sta::find_instance [[lindex $entry 0] getName]]
  set_dont_touch [sta::find_instance [[lindex $entry 1] getName]]
}
foreach trim $trims {
  set_dont_touch [sta::find_instance [$trim getName]]
}
foreach entry $::lmf_macro_clocks {
  set_dont_touch [sta::find_instance [[[lindex $entry 0] getInst] getName]]
}
estimate_parasitics -placement

# TIMING REPAIR
# Port delays follow the tree, so the constraints are read again before
# setup and hold are repaired.
set ::clock_tree_built 1
source $::env(LMF_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper

# SCAN-IN AND CSR INPUT HOLD
# Sign-off reads the scan-in pins and the CSR inputs in shift closest to the
# hold margin, and a chip that times the block flat reads a few ps less. Each
# such end under LMF_HOLD_MARGIN_SCAN gets a buffer at its own pin, which
# delays the scan chain or the CSR input alone and no path that binds setup.
set buffer_cell [get_lib_cells $::env(LMF_HOLD_SCAN_BUFFER)]
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $::env(LMF_HOLD_MARGIN_SCAN) \
      -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set start [get_full_name [get_property $path startpoint]]
    if {[string match */SI [get_full_name $pin]] || [string match s_axil_* $start]} {
      lappend ends $pin
    }
  }
  foreach pin $ends {
    insert_buffer -buffer_cell $buffer_cell -load_pins $pin -buffer_name hold_scan -net_name hold_scan_net
  }
  utl::info FLW 956 "scan-in and CSR input hold, round $round: [llength $ends] buffers"
  if {[llength $ends] == 0} {
    break
  }
  detailed_placement
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

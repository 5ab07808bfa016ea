proc give_up {message} {
  puts "FAIL $message"
  puts "chip_timing: FAIL"
  exit 1
}

proc row {args} {
  puts $::table [join $args \t]
}

# INPUTS
foreach name {LMF_SESSION LMF_MODE LMF_CORNER LMF_LIBS LMF_SDC LMF_OUT} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    give_up "$name is not set"
  }
}
set session $::env(LMF_SESSION)
set mode $::env(LMF_MODE)
set corner $::env(LMF_CORNER)
switch -- $session {
  block { set inputs {LMF_NETLIST LMF_PARASITICS LMF_BUDGET_TOLERANCE_PS} }
  chip { set inputs {LMF_NETLIST LMF_CHIP LMF_PARASITICS LMF_PARTNERS LMF_ENGINES} }
  model { set inputs {LMF_CHIP LMF_MODEL LMF_PARTNERS LMF_ENGINES} }
  default { give_up "LMF_SESSION is $session, not block, chip or model" }
}
set paths {}
foreach name $inputs {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    give_up "$name is not set"
  }
  if {$name ni {LMF_ENGINES LMF_BUDGET_TOLERANCE_PS}} {
    lappend paths $::env($name)
  }
}
foreach path [concat $::env(LMF_LIBS) $::env(LMF_SDC) $paths] {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
}
set out $::env(LMF_OUT)
file mkdir $out
set name ${session}_${mode}_$corner
set table [open $out/$name.tsv w]
set started [clock seconds]

# The engine's own references come from the block session, and the model
# session takes the engines' measured arrivals from the flat chip session.
proc read_rows {path kind} {
  if {![file readable $path]} {
    give_up "no table $path"
  }
  set rows {}
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] == $kind} {
      lappend rows [lrange $fields 1 end]
    }
  }
  close $stream
  if {$rows == {}} {
    give_up "no $kind rows in $path"
  }
  return $rows
}

# LIBRARIES AND NETLIST
# The block session runs in OpenROAD, which links against the LEFs.
if {[info exists ::env(LMF_LEFS)] && $::env(LMF_LEFS) != ""} {
  foreach lef $::env(LMF_LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(LMF_LIBS) {
  read_liberty $lib
}
if {$session == "model"} {
  read_liberty $::env(LMF_MODEL)
  if {[llength [get_lib_cells -quiet */lmf]] != 1} {
    give_up "$::env(LMF_MODEL) gives no single cell lmf"
  }
} elseif {[catch {read_verilog $::env(LMF_NETLIST)} message]} {
  give_up "cannot read $::env(LMF_NETLIST): $message"
}
if {$session == "block"} {
  set top lmf
} else {
  set top lmf_chip
  if {[catch {read_verilog $::env(LMF_CHIP)} message]} {
    give_up "cannot read $::env(LMF_CHIP): $message"
  }
}
if {[catch {link_design $top} message]} {
  give_up "cannot link $top: $message"
}

set engines {}
if {$session != "block"} {
  set engines $::env(LMF_ENGINES)
  foreach engine $engines {
    if {[get_cells -quiet $engine] == {}} {
      give_up "no engine $engine in $::env(LMF_CHIP)"
    }
  }
}

# PARASITICS
# Every engine reads the block's SPEF under its own instance path. Only
# drivers that drive nothing may lack parasitics inside an engine, and an
# engine net may miss only the chip's partner pins.
if {$session == "block"} {
  read_spef $::env(LMF_PARASITICS)
} elseif {$session == "chip"} {
  set spef_paths $engines
  if {[info exists ::env(LMF_SPEF_PATHS)] && $::env(LMF_SPEF_PATHS) != ""} {
    set spef_paths $::env(LMF_SPEF_PATHS)
  }
  foreach path $spef_paths {
    if {[catch {read_spef -path $path $::env(LMF_PARASITICS)} message]} {
      give_up "cannot read $::env(LMF_PARASITICS) under $path: $message"
    }
  }

  # The timer joins no net across an engine's boundary, so each port net is
  # read once more from the chip's file, which holds the engine's own wire
  # with the partner's pin in place of the port.
  if {![info exists ::env(LMF_CHIP_PARASITICS)] || ![file readable $::env(LMF_CHIP_PARASITICS)]} {
    give_up "no chip parasitics (LMF_CHIP_PARASITICS)"
  }
  if {[catch {read_spef $::env(LMF_CHIP_PARASITICS)} message]} {
    give_up "cannot read $::env(LMF_CHIP_PARASITICS): $message"
  }
}

# Every leaf load of a net, through the hierarchy, and the output ports.
proc net_loads {net} {
  set loads {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    set direction [get_property $pin direction]
    if {[$pin is_top_level_port] ? $direction == "output" : $direction == "input"} {
      lappend loads [get_full_name $pin]
    }
  }
  $pins finish
  return $loads
}

proc engine_of {name} {
  foreach engine $::engines {
    if {[string first $engine/ $name] == 0} {
      return $engine
    }
  }
  return {}
}

if {$session != "model"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> total] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial_total]} {
    give_up "unparsed parasitic annotation report: [lindex [split $text \n] 0]"
  }
  # A driver line has one space ahead of it and each load that its
  # parasitics miss two.
  set scope {}
  set entries {}
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set scope bare
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set scope partial
    } elseif {[regexp {^ (\S+)\s*$} $line -> pin_name]} {
      lappend entries [list $scope $pin_name {}]
    } elseif {[regexp {^  (\S+)\s*$} $line -> load_name] && $entries != {}} {
      set last [lindex $entries end]
      lset entries end 2 [concat [lindex $last 2] [list $load_name]]
    }
  }
  set bare {}
  set partial {}
  set chip_wires 0
  foreach entry $entries {
    lassign $entry scope pin_name missing
    set pin [get_pins -quiet $pin_name]
    if {$pin == {}} {
      set pin [get_ports -quiet $pin_name]
    }
    if {$pin == {}} {
      give_up "no pin $pin_name, from the parasitic annotation report"
    }
    set owner [engine_of $pin_name]
    if {$scope == "bare"} {
      if {[get_ports -quiet $pin_name] != {}} {
        set net [get_nets -quiet $pin_name]
      } else {
        set net [get_nets -quiet -of_objects $pin]
      }
      set loads {}
      if {$net ni {{} NULL}} {
        set loads [net_loads [lindex $net 0]]
      }
      set missing $loads
    }
    if {$missing == {}} {
      continue
    }
    set counted 0
    foreach load $missing {
      set load_owner [engine_of $load]
      if {$session == "chip" && $owner == {} && $load_owner == {}} {
        continue
      }
      set key [expr {$owner != {} ? $owner : $load_owner}]
      dict lappend $scope $key $pin_name
      set counted 1
      break
    }
    if {!$counted} {
      incr chip_wires
    }
  }
  foreach owner [expr {$session == "block" ? {{}} : $engines}] {
    set label [expr {$owner == {} ? "lmf" : $owner}]
    set bare_pins [expr {[dict exists $bare $owner] ? [dict get $bare $owner] : {}}]
    set partial_pins [expr {[dict exists $partial $owner] ? [dict get $partial $owner] : {}}]
    row annotation $label [llength $bare_pins] [llength $partial_pins] 0 [lindex $bare_pins 0] [lindex $partial_pins 0]
  }
  if {$session == "chip"} {
    row chip_wires $chip_wires
  }
  puts "$name: annotation checked, $total drivers without parasitics, $partial_total in part"
}

# CONSTRAINTS
# The block's hand-off SDC runs in a namespace of its own, so that each
# clock's reference pin and its outputs' hold budget are written down as
# the port delays are set, and it must stand alone. The chip's constraints
# ask for each engine's measured arrival.
namespace eval sdc {
  variable references {}
  variable budgets {}
}

if {$session == "block"} {
  proc sdc::source {path} {
    error "the SDC sources $path, and a hand-off SDC must stand alone"
  }

  proc sdc::port_delay {command arguments} {
    variable references
    variable budgets
    set at [lsearch -exact $arguments -reference_pin]
    if {$at >= 0} {
      set pins [lindex $arguments $at+1]
      if {[llength $pins] != 1} {
        error "$command: [llength $pins] reference pins where one is needed"
      }
      set clock [get_name [lindex [lindex $arguments [lsearch -exact $arguments -clock]+1] 0]]
      set pin [get_full_name [lindex $pins 0]]
      if {[dict exists $references $clock] && [dict get $references $clock] != $pin} {
        error "$command: $clock counts from [dict get $references $clock] and from $pin"
      }
      dict set references $clock $pin
      if {$command == "set_output_delay" && "-min" in $arguments} {
        foreach word $arguments {
          if {[string is double -strict $word]} {
            dict set budgets $clock $word 1
            break
          }
        }
      }
    }
    ::$command {*}$arguments
  }

  proc sdc::set_input_delay {args} {
    port_delay set_input_delay $args
  }

  proc sdc::set_output_delay {args} {
    port_delay set_output_delay $args
  }

  proc sdc::proc {name arguments body} {
    error "the SDC defines the procedure $name, and a hand-off SDC must stand alone"
  }
}

proc chip_engines {} {
  return $::engines
}

proc engine_is_model {} {
  return [expr {$::session == "model"}]
}

# The late and early clock arrival at the engine's reference register, the
# register nearest the mean arrival that the block's hand-off SDC names.
proc engine_arrival {engine clock} {
  if {$::session == "model"} {
    foreach fields $::model_arrivals {
      if {[lindex $fields 0] == $engine && [lindex $fields 1] == $clock} {
        row arrival {*}$fields
        return [lrange $fields 2 3]
      }
    }
    give_up "no arrival of $clock at $engine from the flat chip session"
  }
  set reference {}
  foreach fields $::block_references {
    if {[lindex $fields 0] == $clock} {
      set reference [lindex $fields 1]
    }
  }
  if {$reference == {}} {
    give_up "the block session names no reference register of $clock"
  }
  set pin [get_pins -quiet $engine/$reference]
  if {$pin == {}} {
    give_up "no reference pin $engine/$reference"
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    give_up "no clock arrival at $engine/$reference"
  }
  row arrival $engine $clock [format %.3f $late] [format %.3f $early] $reference
  return [list $late $early]
}

if {$session == "chip"} {
  set block_references [read_rows $out/block_${mode}_$corner.tsv reference]
}
if {$session == "model"} {
  set model_arrivals [read_rows $out/chip_${mode}_$corner.tsv arrival]
}

set stream [open $::env(LMF_SDC)]
set text [read $stream]
close $stream
if {[catch {namespace eval sdc $text} message]} {
  give_up "cannot apply $::env(LMF_SDC): $message"
}

puts "$name: constraints applied, [expr {[clock seconds] - $started}] s"

# REFERENCES
# Every output's -min must be minus the late less the early arrival at its
# clock's reference register at this corner, so an SDC of another corner
# shows up here.
if {$session == "block"} {
  if {[dict size $sdc::references] == 0} {
    give_up "the constraints set no port delay against a reference pin"
  }
  dict for {clock pin_name} $sdc::references {
    set pin [get_pins $pin_name]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      give_up "no clock arrival at $pin_name"
    }
    if {[dict exists $sdc::budgets $clock]} {
      foreach budget [dict keys [dict get $sdc::budgets $clock]] {
        if {abs($budget + $late - $early) > $::env(LMF_BUDGET_TOLERANCE_PS)} {
          give_up [format "%s %s: the outputs' -min on %s is %.2f ps, but the late less early arrival at %s is %.2f ps" \
            $mode $corner $clock $budget $pin_name [expr {$late - $early}]]
        }
      }
    }
    row reference $clock $pin_name [format %.3f $late] [format %.3f $early]
  }
}


# SLACK
# An input of the block that drives nothing starts no path, but where its
# delay counts from a reference pin a full timing update gives it minus
# its arrival as slack, so it is left untimed.
proc slack {object side} {
  if {$::session == "block" && [get_property $object direction] == "input"} {
    set net [get_nets -quiet [get_full_name $object]]
    if {$net == {} || ([get_pins -quiet -of_objects $net -filter "direction == input"] == {}
                       && [get_ports -quiet -of_objects $net -filter "direction == output"] == {})} {
      return untimed
    }
  }
  set value [get_property $object slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return untimed
  }
  return [format %.2f $value]
}

proc worst_path {group side} {
  set ends [find_timing_paths -path_group $group -path_delay $side -group_path_count 1]
  if {$ends == {}} {
    return [list untimed - -]
  }
  set end [lindex $ends 0]
  return [list [format %.2f [get_property $end slack]] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# PARTNER CLOCKS
# Each partner's clock must arrive as the engine's reference register's.
# The timer keeps a pin's ideal latency out of its arrival, so it is read
# from the paths: a launch takes the late latency on max paths and the
# early one on min paths, and a capture the other way round.
proc path_latency {from_or_to pin side} {
  set ends [find_timing_paths $from_or_to $pin -path_delay $side]
  if {$ends == {}} {
    return {}
  }
  set end [lindex $ends 0]
  if {$from_or_to == "-from"} {
    set clock [get_property $end startpoint_clock]
    set latency [$end source_clk_latency]
  } else {
    set clock [$end target_clk]
    set latency [$end target_clk_delay]
  }
  return [list [get_name $clock] [sta::time_sta_ui $latency]]
}

if {$session != "block"} {
  set partners {}
  set stream [open $::env(LMF_PARTNERS)]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 5} {
      give_up "unparsed line in $::env(LMF_PARTNERS): $line"
    }
    if {[lindex $fields 0] in $engines} {
      lappend partners $fields
    }
  }
  close $stream

  # A path search from every partner takes longer than the timing itself,
  # so each engine's port group is read at its first timed partner in each
  # direction.
  set sampled {}
  foreach fields $partners {
    lassign $fields engine port direction group instance
    if {[get_cells -quiet $instance] == {}} {
      give_up "no partner register $instance"
    }
    set sample [list $engine $group $direction]
    if {[dict exists $sampled $sample]} {
      continue
    }
    if {$direction == "input"} {
      set late [path_latency -from [get_pins $instance/CLK] max]
      set early [path_latency -from [get_pins $instance/CLK] min]
    } else {
      set late [path_latency -to [get_pins $instance/D] min]
      set early [path_latency -to [get_pins $instance/D] max]
    }
    if {$late == {} || $early == {}} {
      continue
    }
    dict incr sampled $sample
    set key [list $engine [lindex $late 0]]
    set late [lindex $late 1]
    set early [lindex $early 1]
    if {![info exists spread($key)]} {
      set spread($key) [list $late $late $early $early 0]
    }
    lassign $spread($key) late_low late_high early_low early_high count
    set spread($key) [list [expr {min($late_low, $late)}] [expr {max($late_high, $late)}] \
      [expr {min($early_low, $early)}] [expr {max($early_high, $early)}] [incr count]]
  }
  foreach key [lsort [array names spread]] {
    lassign $spread($key) late_low late_high early_low early_high count
    row partner_clock {*}$key $count [format %.3f $late_low] [format %.3f $late_high] \
      [format %.3f $early_low] [format %.3f $early_high]
  }
}

# PARTNER CLOCK EDGES
# A register's hold time grows with the slew of its clock, so the slowest
# clock edge at each engine's partners of each clock is written down.
if {$session != "block"} {
  set edges {}
  foreach fields $partners {
    lassign $fields engine port direction group instance
    set slew [get_property [get_pins $instance/CLK] slew_max_rise]
    if {![string is double -strict $slew]} {
      give_up "no clock slew at $instance/CLK"
    }
    set key [list $engine [expr {$group == "csr" ? "csr" : "clk"}]]
    if {![dict exists $edges $key] || $slew > [dict get $edges $key]} {
      dict set edges $key $slew
    }
  }
  dict for {key slew} $edges {
    row partner_slew {*}$key [format %.2f $slew]
  }
}

puts "$name: partner clocks read, [expr {[clock seconds] - $started}] s"

# PORT SLACK
# At a partner, the slack of its pin on the engine's side is the worst of
# every path through that port.
if {$session == "block"} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_property $source is_port]} {
        dict set clock_ports [get_full_name $source] 1
      }
    }
  }
  foreach port [get_ports *] {
    set port_name [get_full_name $port]
    set direction [get_property $port direction]
    if {[dict exists $clock_ports $port_name]} {
      row port lmf $port_name $direction clock clock
    } elseif {[sta::pin_case_logic_value [sta::get_port_pin_error port $port]] in {0 1}} {
      row port lmf $port_name $direction constant constant
    } else {
      row port lmf $port_name $direction [slack $port max] [slack $port min]
    }
  }
} else {
  foreach fields $partners {
    lassign $fields engine port direction group instance
    set pin [get_pins $instance/[expr {$direction == "input" ? "QN" : "D"}]]
    if {[sta::pin_case_logic_value $pin] in {0 1}} {
      row port $engine $port $direction constant constant
    } else {
      row port $engine $port $direction [slack $pin max] [slack $pin min]
    }
  }
}

puts "$name: port slack read, [expr {[clock seconds] - $started}] s"

# PATH GROUPS
# Inside an engine a path starts and ends at the engine's own cells.
# Paths to or from the chip's partners are the boundary.
if {$session == "block"} {
  group_path -name inside -from [get_cells *] -to [get_cells *]
} elseif {$session == "chip"} {
  foreach engine $engines {
    set cells [get_cells $engine/*]
    group_path -name inside_$engine -from $cells -to $cells
  }
}

puts "$name: path groups set, [expr {[clock seconds] - $started}] s"

# INSIDE AND WORST
if {$session == "block"} {
  row inside lmf {*}[worst_path inside max] {*}[worst_path inside min]
} elseif {$session == "chip"} {
  foreach engine $engines {
    row inside $engine {*}[worst_path inside_$engine max] {*}[worst_path inside_$engine min]
  }
}
row worst $top [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
  [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
row done $session $mode $corner [expr {[clock seconds] - $started}]
close $table
puts "$name: table $out/$name.tsv, [expr {[clock seconds] - $started}] s"
puts "chip_timing: $name done"

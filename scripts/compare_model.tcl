proc give_up {message} {
  puts "FAIL $message"
  puts "compare_model: FAIL"
  exit 1
}

# INPUTS
foreach name {LMF_SESSION LMF_CORNER LMF_LEFS LMF_LIBS LMF_SDC LMF_OUT LMF_BUDGET_TOLERANCE_PS} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    give_up "$name is not set"
  }
}
set session $::env(LMF_SESSION)
set corner $::env(LMF_CORNER)
switch -- $session {
  flat { set inputs {LMF_NETLIST LMF_PARASITICS} }
  model { set inputs {LMF_MODEL} }
  default { give_up "LMF_SESSION is $session, not flat or model" }
}
foreach name $inputs {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    give_up "$name is not set"
  }
  lappend paths $::env($name)
}
foreach path [concat $::env(LMF_LEFS) $::env(LMF_LIBS) $::env(LMF_SDC) $paths] {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
}
set out $::env(LMF_OUT)
file mkdir $out
set arrivals_file $out/arrivals_$corner.tsv

# LIBRARIES
foreach lef $::env(LMF_LEFS) {
  read_lef $lef
}
foreach lib $::env(LMF_LIBS) {
  read_liberty $lib
}

# FLAT DESIGN
if {$session == "flat"} {
  if {[catch {read_verilog $::env(LMF_NETLIST)} message] || [catch {link_design lmf} message]} {
    give_up "cannot link lmf from $::env(LMF_NETLIST): $message"
  }
  if {[catch {read_spef $::env(LMF_PARASITICS)} message]} {
    give_up "cannot read $::env(LMF_PARASITICS): $message"
  }

  # Only drivers that drive nothing may lack parasitics
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    give_up "unparsed parasitic annotation report: [lindex [split $text \n] 0]"
  }
  set bare {}
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin == {}} {
      set pin [get_ports -quiet $name]
    }
    if {$pin == {}} {
      give_up "no pin $name, from the parasitic annotation report"
    }
    if {[get_ports -quiet $name] != {}} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {$net == {}} {
      continue
    }
    if {[get_pins -quiet -of_objects $net -filter "direction == input"] != {} || [get_ports -quiet -of_objects $net -filter "direction == output"] != {}} {
      lappend bare $name
    }
  }
  if {[llength $bare] > 0} {
    give_up "[llength $bare] driven nets without parasitics from $::env(LMF_PARASITICS), first driven by [lindex $bare 0]"
  }
  puts "flat $corner: [file tail $::env(LMF_PARASITICS)] read, $unannotated drivers without parasitics, none with a load"
}

# MODEL IN A WRAPPER
# The wrapper takes its ports from the model's pins, so that a pin missing
# from the model shows up as a port missing from this session.
if {$session == "model"} {
  read_liberty $::env(LMF_MODEL)
  set cells [get_lib_cells -quiet */lmf]
  if {[llength $cells] != 1} {
    give_up "$::env(LMF_MODEL) gives [llength $cells] cells named lmf, not one"
  }
  set scalars {}
  set buses {}
  foreach pin [get_lib_pins */lmf/*] {
    set name [get_name $pin]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base $index
    } else {
      dict set scalars $name [get_property $pin direction]
    }
  }
  set wrapper $out/lmf_top_$corner.v
  set stream [open $wrapper w]
  puts $stream "// Written by scripts/compare_model.tcl from [file tail $::env(LMF_MODEL)]"
  puts $stream "module lmf_top ([join [dict keys $scalars] {, }]);"
  dict for {name direction} $scalars {
    if {$direction ni {input output}} {
      give_up "model pin $name is $direction"
    }
    if {[dict exists $buses $name]} {
      set indices [lsort -integer [dict get $buses $name]]
      puts $stream "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $name;"
    } else {
      puts $stream "  $direction $name;"
    }
  }
  puts $stream "  lmf u_lmf ([join [lmap name [dict keys $scalars] {format {.%s(%s)} $name $name}] {, }]);"
  puts $stream "endmodule"
  close $stream
  if {[catch {read_verilog $wrapper} message] || [catch {link_design lmf_top} message]} {
    give_up "cannot link the wrapper $wrapper: $message"
  }
}

# CONSTRAINTS
# The hand-off SDC gives every port budget as a number, counted from a
# reference register inside the block. It runs in a namespace of its own,
# so that the procs below see each port delay, and it must stand alone.
namespace eval sdc {
  variable references {}
  variable budgets {}
}

proc sdc::source {path} {
  error "the SDC sources $path, and a hand-off SDC must stand alone"
}

# A port delay's words: its clock, its reference pin where it has one, the
# sides it sets, the delay, the ports and the remaining options.
proc sdc::delay_words {arguments} {
  set words [dict create clock {} options {} sides {}]
  set values {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock - -reference_pin {
        dict set words [string range $word 1 end] [lindex $arguments [incr index]]
      }
      -min - -max {
        dict lappend words sides [string range $word 1 end]
      }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          dict lappend words options $word
        } else {
          lappend values $word
        }
      }
    }
  }
  if {[dict get $words sides] == {}} {
    dict set words sides {min max}
  }
  lassign $values delay objects
  dict set words delay $delay
  dict set words objects $objects
  return $words
}

if {$session == "flat"} {
  # Each clock's reference pin and its outputs' hold budgets are written
  # down as the delays are set.
  proc sdc::port_delay {command arguments} {
    variable references
    variable budgets
    set words [delay_words $arguments]
    if {[dict exists $words reference_pin]} {
      set pins [dict get $words reference_pin]
      if {[llength $pins] != 1} {
        error "$command: [llength $pins] reference pins where one is needed"
      }
      set clock [get_name [lindex [dict get $words clock] 0]]
      set pin [get_full_name [lindex $pins 0]]
      if {[dict exists $references $clock] && [dict get $references $clock] != $pin} {
        error "$command: $clock counts from [dict get $references $clock] and from $pin"
      }
      dict set references $clock $pin
      if {$command == "set_output_delay" && "min" in [dict get $words sides]} {
        dict set budgets $clock [dict get $words delay] 1
      }
    }
    ::$command {*}$arguments
  }
} else {
  # PORT BUDGETS ON THE MODEL
  # The model has no registers, so a port delay against a reference pin
  # inside the block takes the flat session's arrival at that pin instead,
  # late for -max and early for -min, as OpenSTA counts a reference pin at
  # either end of a path. It delays an input's launch and an output's
  # capture, so it adds to input delays and comes off output delays.
  if {![file readable $arrivals_file]} {
    give_up "no clock arrivals from the flat session at $corner ($arrivals_file)"
  }
  set ::sdc::arrivals {}
  set stream [open $arrivals_file]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 2]] || ![string is double -strict [lindex $fields 3]]} {
      give_up "unparsed line in $arrivals_file: $line"
    }
    lassign $fields clock pin late early
    dict set ::sdc::arrivals $clock $pin [dict create max $late min $early]
  }
  close $stream

  # A pin that the wrapper lacks is one inside the block, and keeps its name.
  proc sdc::get_pins {args} {
    set pins [::get_pins -quiet {*}$args]
    if {$pins != {}} {
      return $pins
    }
    return [lmap name [lindex $args end] {string cat inside: $name}]
  }

  proc sdc::port_delay {command arguments} {
    variable arrivals
    set words [delay_words $arguments]
    set options [dict get $words options]
    set clock [dict get $words clock]
    if {$clock != {}} {
      lappend options -clock $clock
    }
    set shift {}
    if {[dict exists $words reference_pin]} {
      set pins [dict get $words reference_pin]
      if {[llength $pins] != 1 || ![string match inside:* [lindex $pins 0]]} {
        error "$command: a reference pin outside the block"
      }
      set pin [string range [lindex $pins 0] [string length inside:] end]
      set name [get_name [lindex $clock 0]]
      if {![dict exists $arrivals $name $pin]} {
        error "$command: no flat arrival of $name at the reference pin $pin"
      }
      set shift [dict get $arrivals $name $pin]
    }
    foreach side [dict get $words sides] {
      set value [dict get $words delay]
      if {$shift != {}} {
        set arrival [dict get $shift $side]
        set value [expr {$command == "set_input_delay" ? $value + $arrival : $value - $arrival}]
      }
      ::$command {*}$options -$side $value [dict get $words objects]
    }
  }

  # A clock generated on a pin inside the block goes onto its source port
  # beside the master, because the model gives every arc from that port.
  proc sdc::create_generated_clock {args} {
    set pins [lindex $args end]
    if {$pins != {} && ![string match inside:* [lindex $pins 0]]} {
      return [::create_generated_clock {*}$args]
    }
    set index [lsearch -exact $args -source]
    if {$index < 0} {
      error "create_generated_clock: no pin in the wrapper and no -source"
    }
    ::create_generated_clock {*}[lrange $args 0 end-1] -add [lindex $args $index+1]
  }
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

set stream [open $::env(LMF_SDC)]
set text [read $stream]
close $stream
if {[catch {namespace eval sdc $text} message]} {
  give_up "cannot apply $::env(LMF_SDC): $message"
}

# The model's arcs carry no clock of their own, so clocks that share its
# clock port are kept apart, and each port is timed against its budget's
# clock only, as in the flat design.
if {$session == "model"} {
  foreach from [all_clocks] {
    foreach to [all_clocks] {
      if {$from != $to} {
        set_false_path -from $from -to $to
      }
    }
  }
}

# REFERENCE ARRIVALS
# Every output's -min must be minus the late less the early arrival at its
# clock's reference register at this corner, so an SDC of another corner
# shows up here.
if {$session == "flat"} {
  if {[dict size $sdc::references] == 0} {
    give_up "the SDC sets no port delay against a reference pin"
  }
  set rows {}
  dict for {clock name} $sdc::references {
    set pin [get_pins $name]
    set clocks [lmap item [get_property $pin clocks] {get_name $item}]
    if {$clocks != [list $clock]} {
      give_up "reference pin $name of $clock is reached by [join $clocks {, }]"
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      give_up "no clock arrival at $name"
    }
    if {[dict exists $sdc::budgets $clock]} {
      foreach budget [dict keys [dict get $sdc::budgets $clock]] {
        if {abs($budget + $late - $early) > $::env(LMF_BUDGET_TOLERANCE_PS)} {
          give_up [format "%s: the outputs' -min on %s is %.2f ps, but the late less early arrival at %s is %.2f ps" \
            $corner $clock $budget $name [expr {$late - $early}]]
        }
      }
    }
    lappend rows [format "%s\t%s\t%.3f\t%.3f" $clock $name $late $early]
    puts [format "flat %s: %s budgets count from %s, late %.1f ps, early %.1f ps" $corner $clock $name $late $early]
  }
  set stream [open $arrivals_file w]
  puts $stream [join $rows \n]
  close $stream
}

# PORT SLACK
# A port's slack is the worst of every path that starts or ends there. A
# clock port's slack comes from the paths inside, and a port held by case
# analysis can still show one, so both are only marked.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      dict set clock_ports [get_full_name $source] 1
    }
  }
}

# An input that drives nothing starts no path, but where its delay counts
# from a reference pin a full timing update gives it minus its arrival as
# slack (-616 ps at SS), so it is left untimed.
proc slack {port side} {
  if {[get_property $port direction] == "input"} {
    set net [get_nets -quiet [get_full_name $port]]
    if {$net == {} || ([get_pins -quiet -of_objects $net -filter "direction == input"] == {}
                       && [get_ports -quiet -of_objects $net -filter "direction == output"] == {})} {
      return untimed
    }
  }
  set value [get_property $port slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return untimed
  }
  return [format %.2f $value]
}

set table $out/${session}_$corner.tsv
set stream [open $table w]
set timed 0
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] $port
}
foreach name [lsort [dict keys $ports]] {
  set port [dict get $ports $name]
  if {[dict exists $clock_ports $name]} {
    puts $stream [join [list $name [get_property $port direction] clock clock] \t]
    continue
  }
  if {[sta::pin_case_logic_value [sta::get_port_pin_error port $port]] in {0 1}} {
    puts $stream [join [list $name [get_property $port direction] constant constant] \t]
    continue
  }
  set setup [slack $port max]
  set hold [slack $port min]
  if {$setup != "untimed" || $hold != "untimed"} {
    incr timed
  }
  puts $stream [join [list $name [get_property $port direction] $setup $hold] \t]
}
close $stream
if {$timed == 0} {
  give_up "$session $corner: no port is timed"
}
report_wns -digits 1
report_worst_slack -min -digits 1
puts "$session $corner: [dict size $ports] ports, $timed timed, table $table"
puts "compare_model: $session $corner done"

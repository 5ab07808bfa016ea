source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Only the new buffers move: every other cell is locked while they are
# legalized. The nets on both sides of each buffer lose their wires and are
# routed again, alone.
proc place_and_route_new {before} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    }
  }
  return [place_and_route $added]
}

proc place_and_route {changed} {
  set locked {}
  set names {}
  foreach inst $changed {
    dict set names [$inst getName] 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $names [$inst getName]] && [$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] == "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  global_route -start_incremental
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  return "[llength $changed] cells, [dict size $touched] nets routed again"
}

# PORT BUFFERS
# The timing model lumps an input pin's wire into the pin's capacitance.
# Where the pin drives a long wire, the model then reads hold up to 7 ps
# better than flat timing, so each input in LMF_ECO_PORT_BUFFERS gets a
# buffer 2 um inside its pin and the pin drives that buffer alone.
# Timing-driven placement can also turn a port's buffer into logic (an
# inverter that feeds the reset gate of s_axil_awaddr[5] in gate-10), where
# sign-off wants a buffer or a lone repeater between every port and the
# logic, so every such port gets a buffer in the same way.
remove_fillers
set before [instance_names]
set die [$block getDieArea]
set port_names $::env(LMF_ECO_PORT_BUFFERS)
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] == "INPUT" || [$iterm getIoType] == "OUTPUT"} {
      lappend cells [[[$iterm getInst] getMaster] getName]
    }
  }
  if {[llength $cells] == 0 || [lsearch -glob $cells BUF*] >= 0 || [lsearch -glob $cells TIE*] >= 0} {
    continue
  }
  if {[llength $cells] == 1 && [string match INV* [lindex $cells 0]]} {
    continue
  }
  if {[lsearch -exact $port_names [$bterm getName]] < 0} {
    lappend port_names [$bterm getName]
    utl::info FLW 966 "port [$bterm getName] meets [lindex $cells 0] with no buffer"
  }
}
foreach port_name $port_names {
  set bterm [$block findBTerm $port_name]
  if {$bterm == "NULL"} {
    utl::error FLW 963 "no port $port_name for a port buffer"
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inward [expr {2 * [$block getDbUnitsPerMicron]}]
  set gaps [list [expr {$x - [$die xMin]}] [expr {[$die xMax] - $x}] [expr {$y - [$die yMin]}] [expr {[$die yMax] - $y}]]
  switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 { set x [expr {$x + $inward}] }
    1 { set x [expr {$x - $inward}] }
    2 { set y [expr {$y + $inward}] }
    3 { set y [expr {$y - $inward}] }
  }
  set microns [expr {1.0 / [$block getDbUnitsPerMicron]}]
  insert_buffer -buffer_cell [get_lib_cells $::env(LMF_ECO_PORT_BUFFER)] -net [get_nets $port_name] \
    -location [list [expr {$x * $microns}] [expr {$y * $microns}]] -buffer_name port_eco -net_name port_eco_net
}
if {[llength $port_names] > 0} {
  utl::info FLW 964 "port buffers: [place_and_route_new $before]"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
}

# PARASITICS
set spef $::env(RESULTS_DIR)/5_4_eco.spef
define_process_corner -ext_model_index 0 X

# SLEW
# Hold repair after global routing may leave a small buffer driving a long
# net, such as BUFx2 on seven bank queue pins at 340 ps (gate-9) against
# the 320 ps limit at SS. Every hold buffer whose output slew exceeds
# LMF_ECO_SLEW_LIMIT takes LMF_ECO_SLEW_BUFFER in place. This runs ahead of
# the hold rounds, which then see the faster path.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set strong [get_lib_cells $::env(LMF_ECO_SLEW_BUFFER)]
set resized {}
foreach inst [get_cells $::env(LMF_HOLD_CELL_NAMES)] {
  set cell [get_property $inst ref_name]
  set slew [get_property [get_pins -of_objects $inst -filter "direction == output"] slew_max]
  if {$slew <= $::env(LMF_ECO_SLEW_LIMIT) || $cell == $::env(LMF_ECO_SLEW_BUFFER)} {
    continue
  }
  replace_cell $inst $strong
  lappend resized [sta::sta_to_db_inst $inst]
  utl::info FLW 968 [format "slew of %s at %.1f ps: %s takes %s" [get_full_name $inst] $slew $cell $::env(LMF_ECO_SLEW_BUFFER)]
}
if {[llength $resized] > 0} {
  utl::info FLW 969 "slew ECO: [place_and_route $resized]"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
}

# ROUNDS
# A buffer at one load of a net speeds up the net's other loads, so each
# round extracts the layout again and takes the ends that are still under
# the margin.
set margin $::env(LMF_ECO_HOLD_MARGIN)
set guard $::env(LMF_ECO_SETUP_GUARD)
set buffer_cell [get_lib_cells $::env(LMF_ECO_HOLD_BUFFER)]
for {set round 0} {$round < 3} {incr round} {

  # PARASITICS
  # Each corner reads the routed layout's own extraction, so that the fast
  # corner times hold with its own parasitics.
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1

  # HOLD ENDS
  # Sign-off reads a few ends below the hold margin after routing, at the
  # memory port's inputs, the scan-in pins and SRAM inputs. Each end under
  # LMF_ECO_HOLD_MARGIN at a corner gets a delay buffer at its own pin,
  # where its setup slack at the slow corner is at least
  # LMF_ECO_SETUP_GUARD, which holds the buffer's own delay and a margin.
  # Each corner is judged with the constraints read for it alone, so that
  # the outputs' hold budget is that corner's own (lmf_partner_spread in
  # the constraints).
  set ends {}
  set kept {}
  foreach corner $::env(CORNERS) {
    set ::lmf_budget_scene $corner
    source $::env(LMF_SDC_FILE)
    set found 0
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      if {[dict exists $ends $name] || [dict exists $kept $name]} {
        continue
      }
      incr found
      set setup [get_property $pin slack_max]
      if {$setup < $guard} {
        dict set kept $name "$name at $corner (setup [format %.1f $setup] ps)"
        continue
      }
      dict set ends $name $pin
    }
    utl::info FLW 965 "ECO round $round: $found hold ends under $margin ps at the $corner corner"
  }
  set ::lmf_budget_scene ""
  source $::env(LMF_SDC_FILE)
  set kept [dict values $kept]
  set ends [dict values $ends]
  utl::info FLW 960 "ECO round $round: [llength $ends] hold ends under $margin ps take a buffer, [llength $kept] are kept for setup"
  foreach line $kept {
    utl::info FLW 961 "ECO round $round: kept $line"
  }
  if {[llength $ends] == 0} {
    break
  }

  # BUFFERS
  set before [instance_names]
  foreach pin $ends {
    insert_buffer -buffer_cell $buffer_cell -load_pins $pin -buffer_name hold_eco -net_name hold_eco_net
  }
  utl::info FLW 962 "ECO round $round: [place_and_route_new $before]"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc

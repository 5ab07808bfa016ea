# SETUP READING AT SS
# A placed or globally routed database, read before anything is changed:
# one named path in full, the worst setup endpoints sorted by kind, an
# endpoint-slack histogram and the cells by threshold voltage.
# LMF_STAGE names the stage, LMF_ESTIMATE the parasitics (placement or
# global_routing), LMF_FROM and LMF_TO the path, LMF_COUNT the number of
# endpoints, LMF_OUT the report.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(LMF_STAGE)
load_design read_paths.odb read_paths.sdc
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_wire_rc -clock -layer M5
estimate_parasitics -$::env(LMF_ESTIMATE)

set out [open $::env(LMF_OUT) w]
set count $::env(LMF_COUNT)
puts $out "Setup reading of $stage at the slow corner (LMF_GRADE $::env(LMF_GRADE))"
puts $out "Written by flow/read_paths.tcl.\n"

proc lmf_xy {inst} {
  set box [$inst getBBox]
  return [format "(%.1f, %.1f)" [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
}

# THE NAMED PATH
# Every stage with its cell's place, so that distance shows beside delay.
puts $out "== Path $::env(LMF_FROM) -> $::env(LMF_TO)"
set paths [find_timing_paths -from [get_ports $::env(LMF_FROM)] -to [get_pins $::env(LMF_TO)] -path_delay max -corner slow]
if {![llength $paths]} {
  puts $out "FAIL no path"
} else {
  with_output_to_variable text {report_checks -from [get_ports $::env(LMF_FROM)] -to [get_pins $::env(LMF_TO)] \
    -path_delay max -corner slow -fields {cap slew fanout} -format full_clock_expanded -digits 1}
  puts $out $text
  puts $out "Places of the path's cells (um, lower left):"
  set pin_box [[lindex [$block findBTerm $::env(LMF_FROM)] 0] getBBox]
  puts $out [format "  port %s at (%.1f, %.1f)" $::env(LMF_FROM) [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu)}]]
  foreach ref [get_property [lindex $paths 0] points] {
    set pin [get_property $ref pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst ne "NULL"} {
      puts $out [format "  %-60s %-28s %s" [get_full_name $pin] [[$inst getMaster] getName] [lmf_xy $inst]]
    }
  }
  puts $out ""
}

# KINDS
proc lmf_unit {name} {
  return [lindex [split $name .] 0]
}
proc lmf_kind {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_port [get_property $start is_port]
  set end_port [get_property $end is_port]
  if {!$end_port && [string match ICG* [get_property [get_property $end instance] ref_name]]} {
    return "clock gate enable"
  }
  if {!$start_port && [get_property [get_property $start instance] is_memory]} {
    return "SRAM read"
  }
  if {!$end_port && [get_property [get_property $end instance] is_memory]} {
    return "SRAM write"
  }
  if {$start_port} {
    return "input port"
  }
  if {$end_port} {
    return "output port"
  }
  if {[string match u_batcher.u_picker.* $start_name] && [string match u_batcher.u_picker.* $end_name]} {
    return "bank pick loop"
  }
  if {[lmf_unit $start_name] ne [lmf_unit $end_name]} {
    return "unit to unit"
  }
  return "within a unit"
}

set worst [find_timing_paths -path_delay max -corner slow -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set kinds [dict create]
foreach path $worst {
  set kind [lmf_kind $path]
  dict lappend kinds $kind $path
}
puts $out "== Worst $count setup endpoints by kind"
puts $out [format "%-20s %6s %10s %10s" kind paths "worst ps" "mean ps"]
dict for {kind list} $kinds {
  set slacks [lmap path $list {get_property $path slack}]
  puts $out [format "%-20s %6d %10.1f %10.1f" $kind [llength $list] [tcl::mathfunc::min {*}$slacks] \
    [expr {[tcl::mathop::+ {*}$slacks] / [llength $slacks]}]]
}
dict for {kind list} $kinds {
  puts $out "\n-- $kind: the worst ten"
  foreach path [lrange $list 0 9] {
    set points [get_property $path points]
    puts $out [format "  %7.1f %4d stages  %s -> %s" [get_property $path slack] [llength $points] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# BETWEEN THE CLOCKS
# Setup and hold of the worst register-to-register path from each clock to
# the other, ports left out.
puts $out "\n== Between clk and clk_csr"
foreach {from to} {clk clk_csr clk_csr clk clk_csr clk_csr} {
  foreach delay {max min} {
    set paths [find_timing_paths -from [all_registers -clock $from] -to [all_registers -clock $to] -path_delay $delay \
      -corner [expr {$delay eq "max" ? "slow" : "fast"}] -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      puts $out [format "  %-7s -> %-7s %-5s %7.1f ps  %s -> %s" $from $to [expr {$delay eq "max" ? "setup" : "hold"}] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    } else {
      puts $out [format "  %-7s -> %-7s %-5s no path" $from $to [expr {$delay eq "max" ? "setup" : "hold"}]]
    }
  }
}

# HISTOGRAM
# Every endpoint under 100 ps of slack, in 10 ps bins.
set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 -slack_max 100]
set bins [dict create]
foreach path $ends {
  set bin [expr {int(floor([get_property $path slack] / 10.0)) * 10}]
  dict incr bins $bin
}
puts $out "\n== Setup endpoint slack at the slow corner, endpoints under 100 ps ([llength $ends] in all)"
foreach bin [lsort -integer [dict keys $bins]] {
  set n [dict get $bins $bin]
  puts $out [format "  %5d to %5d ps %7d %s" $bin [expr {$bin + 10}] $n [string repeat # [expr {min(60, int(ceil($n / 50.0)))}]]]
}
with_output_to_variable text {report_tns -digits 1}
puts $out "  $text"

# THRESHOLD VOLTAGES
set vt [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] == "CORE" && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr vt $flavour
    incr cells
  }
}
puts $out [format "\n== Cells by threshold: RVT %d, LVT %d, SLVT %d of %d (SLVT %.2f%%)" \
  [dict get $vt R] [dict get $vt L] [dict get $vt SL] $cells [expr {100.0 * [dict get $vt SL] / $cells}]]
close $out

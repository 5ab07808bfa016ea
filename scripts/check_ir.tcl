proc give_up {message} {
  puts "FAIL $message"
  puts "check_ir: FAIL"
  exit 1
}

# INPUTS
foreach name {LMF_LEFS LMF_DEF LMF_POWER LMF_SOURCES LMF_RC_TCL LMF_SRAM_MW LMF_VOLTS LMF_LIMIT_PCT LMF_OUT} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    give_up "$name is not set"
  }
}
foreach path [concat $::env(LMF_LEFS) $::env(LMF_DEF) $::env(LMF_POWER) $::env(LMF_SOURCES) $::env(LMF_RC_TCL)] {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
}
set volts $::env(LMF_VOLTS)
set limit $::env(LMF_LIMIT_PCT)
file mkdir $::env(LMF_OUT)

foreach lef $::env(LMF_LEFS) {
  read_lef $lef
}
if {[catch {read_def $::env(LMF_DEF)} message]} {
  give_up "cannot read $::env(LMF_DEF): $message"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# SHEET AND VIA RESISTANCE
# The kit's RC file gives each routing layer's resistance per micron at its
# minimum width, and each via's per cut. M8 and M9 have no figure there, so
# they take M7's sheet resistance, and V9 takes V8's.
set sheet {}
set cut {}
set stream [open $::env(LMF_RC_TCL)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name per_um]} {
    set width [expr {double([[$tech findLayer $name] getWidth]) / $dbu}]
    dict set sheet $name [expr {$per_um * 1000.0 * $width}]
  } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name per_cut]} {
    dict set cut $name [expr {$per_cut * 1000.0}]
  }
}
close $stream
foreach {name from} {M8 M7 M9 M7} {
  dict set sheet $name [dict get $sheet $from]
}
foreach {name from} {V9 V8} {
  if {![dict exists $cut $name]} {
    dict set cut $name [dict get $cut $from]
  }
}
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {![dict exists $sheet $name]} {
    give_up "no resistance for $name in $::env(LMF_RC_TCL)"
  }
  [$tech findLayer $name] setResistance [dict get $sheet $name]
}
foreach name {V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  if {![dict exists $cut $name]} {
    give_up "no resistance for $name in $::env(LMF_RC_TCL)"
  }
  [$tech findLayer $name] setResistance [dict get $cut $name]
}
puts [format "resistance: M1 %.3f, M5 %.3f, M7 to M9 %.3f ohm a square; V1 %.1f, V8 and V9 %.1f ohm a cut" \
  [dict get $sheet M1] [dict get $sheet M5] [dict get $sheet M9] [dict get $cut V1] [dict get $cut V9]]

# INSTANCE POWER
# Each SRAM counts the figure of its kind alone. Its row in the power table
# holds the placeholder view's Liberty power, which is left out of the count.
set sram_mw {}
foreach {master mw} $::env(LMF_SRAM_MW) {
  if {![string is double -strict $mw] || $mw <= 0.0} {
    give_up "SRAM figure $mw of $master is not a power above zero"
  }
  dict set sram_mw $master $mw
}
set power {}
set stream [open $::env(LMF_POWER)]
gets $stream header
if {[lindex [split $header "\t"] 0] != "instance" || [lindex [split $header "\t"] end] != "total_w"} {
  give_up "$::env(LMF_POWER) does not start with the instance and total_w columns"
}
while {[gets $stream line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    give_up "unparsed line in $::env(LMF_POWER): $line"
  }
  dict set power [lindex $fields 0] [lindex $fields 5]
}
close $stream

set cell_watts 0.0
set sram_watts 0.0
set srams 0
set missing {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    if {![dict exists $sram_mw $master]} {
      give_up "no power figure for SRAM $master"
    }
    set watts [expr {[dict get $sram_mw $master] / 1000.0}]
    set sram_watts [expr {$sram_watts + $watts}]
    incr srams
  } elseif {[dict exists $power $name]} {
    set watts [dict get $power $name]
    set cell_watts [expr {$cell_watts + $watts}]
  } else {
    if {![regexp {^(TAP|FILLER|DECAP)} $master]} {
      lappend missing $name
    }
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
}
puts [format "power: cells %.1f mW on the workload, %d SRAMs %.1f mW at their kinds' figures, %d cells without a figure" \
  [expr {1000.0 * $cell_watts}] $srams [expr {1000.0 * $sram_watts}] [llength $missing]]
if {[llength $missing] > 0} {
  give_up "[llength $missing] placed cells have no power figure, first [lindex $missing 0]"
}

# FEED POINTS
# The block's supply pins give way to one pin a rail whose boxes are the
# bump feed points, 1.6 um square on the strap below each point.
set points {}
set stream [open $::env(LMF_SOURCES)]
while {[gets $stream line] >= 0} {
  if {[llength $line] != 4} {
    give_up "unparsed line in $::env(LMF_SOURCES): $line"
  }
  dict lappend points [lindex $line 0] [lrange $line 1 3]
}
close $stream

set half [expr {round(0.8 * $dbu)}]
set worst_pct 0.0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net == "NULL" || ![dict exists $points $net_name]} {
    give_up "no net or no feed points for $net_name"
  }
  set port [lindex [$net getBTerms] 0]
  if {$port == ""} {
    give_up "$net_name has no block pin"
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set pin [odb::dbBPin_create $port]
  foreach point [dict get $points $net_name] {
    lassign $point layer_name x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer $layer_name] \
      [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM
}

# DROP
foreach net_name {VDD VSS} {
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name == "VDD" ? $volts : 0.0}]
}
foreach net_name {VDD VSS} {
  set file $::env(LMF_OUT)/$net_name.voltage.csv
  file delete $file
  if {[catch {analyze_power_grid -net $net_name -voltage_file $file} message]} {
    give_up "grid analysis of $net_name stopped: $message"
  }
  if {![file readable $file]} {
    give_up "grid analysis of $net_name wrote no $file"
  }
  set stream [open $file]
  gets $stream
  set nodes 0
  set worst 0.0
  set worst_at {}
  while {[gets $stream line] >= 0} {
    set fields [split $line ","]
    set voltage [lindex $fields end]
    if {![string is double -strict $voltage]} {
      give_up "unparsed line in $file: $line"
    }
    set drop [expr {$net_name == "VDD" ? $volts - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at "[lindex $fields 0] ([lindex $fields 3], [lindex $fields 4])"
    }
    incr nodes
  }
  close $stream
  if {$nodes == 0} {
    give_up "$file holds no node"
  }
  set pct [expr {100.0 * $worst / $volts}]
  set worst_pct [expr {max($worst_pct, $pct)}]
  set verdict [expr {$pct <= $limit ? "pass" : "FAIL"}]
  puts [format "%s %s: worst drop %.1f mV (%.2f%% of %.2f V, limit %s%%) at %s, %d nodes" \
    $verdict $net_name [expr {1000.0 * $worst}] $pct $volts $limit $worst_at $nodes]
}

if {$worst_pct > $limit} {
  puts "check_ir: FAIL"
  exit 1
}
puts "check_ir: PASS"

proc give_up {message} {
  puts "report_path: $message"
  exit 1
}

# INPUTS
foreach name {LMF_LEFS LMF_LIBS LMF_DEF LMF_PARASITICS LMF_SDC LMF_FROM LMF_TO LMF_OUT} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    give_up "$name is not set"
  }
}
foreach path [concat $::env(LMF_LEFS) $::env(LMF_LIBS) $::env(LMF_DEF) $::env(LMF_PARASITICS) $::env(LMF_SDC)] {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
}
set out $::env(LMF_OUT)
file mkdir [file dirname $out]

# DESIGN
foreach lef $::env(LMF_LEFS) {
  read_lef $lef
}
foreach lib $::env(LMF_LIBS) {
  read_liberty $lib
}
read_def $::env(LMF_DEF)
read_spef $::env(LMF_PARASITICS)

# The SDC reads the tree's arrivals when it picks its reference registers,
# so the flag is set before it is sourced.
set ::clock_tree_built 1
read_sdc $::env(LMF_SDC)

# FROM AND TO
# A name with a slash is a pin, any other a port.
proc lmf_point {name} {
  if {[string first / $name] >= 0} {
    set found [get_pins -quiet $name]
  } else {
    set found [get_ports -quiet $name]
  }
  if {[llength $found] != 1} {
    give_up "$name names [llength $found] pins or ports"
  }
  return $found
}
set from [lmf_point $::env(LMF_FROM)]
set to [lmf_point $::env(LMF_TO)]

set report [open $out w]
puts $report "def         $::env(LMF_DEF)"
puts $report "parasitics  $::env(LMF_PARASITICS)"
puts $report "sdc         $::env(LMF_SDC)"
puts $report "path        $::env(LMF_FROM) -> $::env(LMF_TO)"
puts $report ""
close $report

# REFERENCE REGISTERS
# at_mean_arrival records the pin that it picked for each clock. Input
# delays count from that pin's late arrival in setup and its early one in
# hold.
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  lappend references $clock $::clock_arrival::chosen($key)
}
set report [open $out a]
puts $report "REFERENCE REGISTERS"
puts $report [format "%-8s %-56s %9s %9s %9s" clock pin mean late early]
foreach {clock pin} $references {
  puts $report [format "%-8s %-56s %9.2f %9.2f %9.2f" $clock [get_full_name $pin] [mean_clock_arrival $clock] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $report

# SETUP PATH
set report [open $out a]
puts $report "\nSETUP PATH"
close $report
report_checks -from $from -to $to -path_delay max -format full_clock_expanded \
  -fields {slew cap input_pin net fanout} -digits 2 >> $out

# REFERENCE CLOCK PATHS
# A path that starts at the reference register shows its clock path in
# full, late in setup and early in hold.
foreach {clock pin} $references {
  foreach {side label} {max late min early} {
    set report [open $out a]
    puts $report "\nREFERENCE CLOCK PATH $label TO [get_full_name $pin] ($clock)"
    close $report
    report_checks -from $pin -path_delay $side -format full_clock_expanded \
      -fields {slew cap input_pin net fanout} -digits 2 >> $out
  }
}

# HOLD PATH
set report [open $out a]
puts $report "\nHOLD PATH"
close $report
report_checks -from $from -to $to -path_delay min -format full_clock_expanded \
  -fields {slew cap input_pin net fanout} -digits 2 >> $out

# PLACEMENT
# Every instance named in the report above, with its location in um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $out r]
set text [read $report]
close $report
set names {}
foreach {match name} [regexp -all -inline {\s([^\s()]+)/[A-Za-z0-9_]+ \([A-Za-z0-9_]+\)} $text] {
  dict set names $name 1
}
set report [open $out a]
puts $report "\nPLACEMENT"
puts $report [format "%-60s %-26s %10s %10s %s" instance cell x_um y_um orient]
foreach name [lsort [dict keys $names]] {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $report [format "%-60s %-26s %10.3f %10.3f %s" $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}
close $report
puts "report_path: wrote $out"

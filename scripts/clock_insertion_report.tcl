proc give_up {message} {
  puts "FAIL $message"
  puts "clock_insertion_report: FAIL"
  exit 1
}

# ARGUMENTS
# OUTPUT MACROS PARASITICS CORNER=TABLE ...
if {[llength $argv] < 4} {
  give_up "usage: clock_insertion_report.tcl OUTPUT MACROS PARASITICS CORNER=TABLE ..."
}
lassign $argv output macros parasitics
set corners {}
set pins {}
set groups {}
foreach argument [lrange $argv 3 end] {
  if {![regexp {^([^=]+)=(.+)$} $argument -> corner path]} {
    give_up "not CORNER=TABLE: $argument"
  }
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
  lappend corners $corner
  set table [open $path]
  set number 0
  while {[gets $table line] >= 0} {
    incr number
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      pin {
        if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 4]]} {
          give_up "unparsed line $number of $path: $line"
        }
        lassign $fields - clock inst pin arrival
        dict set pins [list $inst $pin $clock] $corner $arrival
      }
      group {
        if {[llength $fields] != 7} {
          give_up "unparsed line $number of $path: $line"
        }
        lassign $fields - clock group count early mean late
        dict set groups [list $clock $group] $corner [list $count $early $mean $late]
      }
      default {
        give_up "unparsed line $number of $path: $line"
      }
    }
  }
  close $table
}

# COMPLETENESS
set instances [lsort -unique [lmap key [dict keys $pins] {lindex $key 0}]]
if {[llength $instances] != $macros} {
  give_up "[llength $instances] macros in the tables, not $macros"
}
foreach key [dict keys $pins] {
  foreach corner $corners {
    if {![dict exists $pins $key $corner]} {
      give_up "[join [lrange $key 0 1] /] has no arrival at corner $corner"
    }
  }
}

# REPORT
set report [open $output w]
puts $report "Clock insertion delay of lmf at every SRAM clock pin and register group"
puts $report ""
puts $report "Arrival of the rising clock edge, in ps from the clk port, without derates."
puts $report "Parasitics: $parasitics."
puts $report ""
set heading [format "%-48s %-6s %-8s" instance pin clock]
foreach corner $corners {
  append heading [format " %8s" $corner]
}
puts $report $heading
foreach key [lsort -index 0 [dict keys $pins]] {
  lassign $key inst pin clock
  set line [format "%-48s %-6s %-8s" $inst $pin $clock]
  foreach corner $corners {
    append line [format " %8.1f" [dict get $pins $key $corner]]
  }
  puts $report $line
}
puts $report ""
set heading [format "%-24s %-8s %6s" group clock flops]
foreach corner $corners {
  append heading [format " %24s" "$corner min/mean/max"]
}
puts $report $heading
foreach key [lsort -index 1 [dict keys $groups]] {
  lassign $key clock group
  set count {}
  set line {}
  foreach corner $corners {
    if {![dict exists $groups $key $corner]} {
      append line [format " %24s" -]
      continue
    }
    lassign [dict get $groups $key $corner] count early mean late
    append line [format " %24s" [format "%.1f/%.1f/%.1f" $early $mean $late]]
  }
  puts $report [format "%-24s %-8s %6s" $group $clock $count]$line
}
close $report
puts "pass insertion report: [dict size $pins] SRAM clock pins of [llength $instances] macros at [join $corners {, }], in $output"

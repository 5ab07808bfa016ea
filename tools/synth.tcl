lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
set top lmf
file mkdir $out_dir

# LIBRARIES
# Slow corner of the RVT and LVT cells. SLVT is kept back for repair after
# placement, which must stay within the specification's SLVT share.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
}

# Macros go last, since the first library sets the units.
set macros {fakeregfile_32x46 fakeregfile_128x64 fakeram_256x128 fakeram_256x64 fakeram7_64x256}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# CELL CHOICE
# Besides the platform's own exclusions, every flop without a scan twin is
# barred (DFFHQx4, negative edge, set and reset, latches), so that the scan
# swap to SDFH finds a twin for each DFFHQN. Scan flops come in with that
# swap, and ICGx1 is the only clock gate.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}
unset_dont_use ICGx1_ASAP7_75t_R
set_tie_cells -per_port
set_thread_count 4

# DESIGN
read_rtl -top $top -ignore_assertions $sources
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n
# Enables of fewer than 16 bits keep their multiplexer, which keeps the
# number of gated branches that the clock tree must balance small.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16

# Port budgets count from the mean clock arrival at the registers, so the
# tree's depth cancels at the ports and is left out of the estimate.
# The build aims at 90% of the period, since the estimate has come out 60 to
# 90 ps better than placement on the deep paths.
set_layout_estimate -figures {latency 0 aim 0.9}
read_sdc -read_dir /opt/signoff $sdc_file

# BUILD
synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/$top.mapped.v

# REPORTS
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage > $out_dir/cell_usage.txt

# CLOCK GATE TEST ENABLES
# Synthesis ties the SE pin of every inferred clock gate low. Each SE pin is
# moved to scan_en, so that the gated flops shift, and a tie cell that is
# left without a load goes.
set netlist [open $out_dir/$top.mapped.v]
set lines [split [read $netlist] \n]
close $netlist

set master ""
set gates 0
set moved 0
set freed {}
set edited {}
foreach line $lines {
    regexp {^  (\S+) \S+ +\($} $line -> master
    if {[string match ICG* $master] && [regexp {^(\s+)\.SE\((.*)\)(,?)$} $line -> indent net comma]} {
        incr gates
        if {$net ne "scan_en"} {
            set line "$indent.SE(scan_en)$comma"
            incr moved
            if {$net ni $freed && ![string match *'b* $net]} { lappend freed $net }
        }
    }
    lappend edited $line
}
set text [join $edited \n]
if {$gates != [regexp -all -line {^  ICG\S+ } $text]} {
    error "an ICG instance has no SE connection in $out_dir/$top.mapped.v"
}

set ties_removed 0
foreach net $freed {
    set name [regsub -all {[^A-Za-z0-9_]} $net {\\&}]
    set uses [regexp -all "(?:^|\[^A-Za-z0-9_\$\])${name}(?=\[^A-Za-z0-9_\$\]|$)" $text]
    if {$uses == 2} {
        incr ties_removed [regsub "\n  TIE(?:LO|HI)\\S+ \\S+ +\\(\n    \\.\[LH\]\\(${name}\\)\n  \\);" $text {} text]
        regsub "\n  wire ${name};" $text {} text
    }
}

set netlist [open $out_dir/$top.v w]
puts -nonewline $netlist $text
close $netlist
puts "Note: $moved of $gates clock gates moved to scan_en, $ties_removed tie cells removed"

# CELL COUNTS
# Counted in the written netlist. Logic cells leave out buffers and ties.
set used [dict create]
foreach line [split $text \n] {
    if {[regexp {^  (\S+) \S+ +\($} $line -> master]} { dict incr used $master }
}
set figures [dict create cells 0 logic_cells 0 buffers 0 inverters 0 flops 0 clock_gates 0 ties 0 macros 0]
set cell_area 0.0
set macro_area 0.0
dict for {master count} $used {
    set area [expr {$count * [get_property [get_lib_cells $master] area]}]
    if {$master in $macros} {
        dict incr figures macros $count
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    dict incr figures cells $count
    set cell_area [expr {$cell_area + $area}]
    set lib_cell [get_lib_cells $master]
    if {[string match DFF* $master]} {
        dict incr figures flops $count
    } elseif {[string match ICG* $master]} {
        dict incr figures clock_gates $count
    } elseif {[string match TIE* $master]} {
        dict incr figures ties $count
    } elseif {[get_property $lib_cell is_buffer]} {
        dict incr figures buffers $count
    } elseif {[get_property $lib_cell is_inverter]} {
        dict incr figures inverters $count
    }
}
dict set figures logic_cells [expr {[dict get $figures cells] - [dict get $figures buffers] - [dict get $figures ties]}]

set report [open $out_dir/counts.txt w]
dict for {name value} $figures {
    puts $report "$name $value"
}
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
set slack [worst_slack]
puts $report "worst_slack_ps [expr {$slack > 1e29 ? "none" : [format %.1f $slack]}]"
close $report

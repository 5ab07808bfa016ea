# GRADE
# The period of clk and the port delays are the grade's.
source constraints/lmf_grade.sdc
set grade $::lmf_grade_figures

# CORE CLOCK
create_clock -name clk -period [dict get $grade period] [get_ports clk]

# CSR CLOCK
# clk_csr is the divider gate's output, which passes one clk high phase in
# every two periods (edges 1, 2 and 5 of clk).
create_generated_clock -name clk_csr -source [get_ports clk] -master_clock clk \
    -edges {1 2 5} [get_pins u_clock_div.u_gate.u_icg/GCLK]

# UNCERTAINTY AND PROPAGATION
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# SCAN ENABLE
# In functional operation and in scan capture the top holds scan_en low; it
# only changes while the clock is stopped between shift and capture, so no
# mode times its edges. The layout flow (LMF_SDC_FLOW set) leaves it free
# instead, so that repair also sees hold on the scan paths.
if {[info exists ::env(LMF_SDC_FLOW)] && $::env(LMF_SDC_FLOW)} {
    # Setup into the SE pins is left out for the reason above; hold stays timed.
    set_false_path -setup -from [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register file views are characterized at the typical corner
# only, so their cells take a 10% derate at every corner.
set sram_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the block's registers.
source /opt/signoff/sdc.tcl

# OUTPUT HOLD BUDGET
# A partner register balanced to the mean captures on its own tree's late
# latency, while the block times an output's hold from the reference
# register, with credit for the clock path that the launching register
# shares with it. The difference is at most the reference register's late
# less early arrival, which the outputs' -min takes as a negative budget.
# Each corner in the session gives its own figure; with several, the
# smallest stands for all of them, unless ::lmf_budget_scene names one. The
# layout's repair then holds FF to its own figure, and the hold ECO, which
# reads each corner alone, brings the slower corners to theirs.
# A session that has no registers to measure, the timing model's, defines
# the procedure beforehand from flat timing.
if {[info commands lmf_partner_spread] eq ""} {
    proc lmf_partner_spread {words} {
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
            return 0.0
        }
        set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
        set pin [lindex $words [expr {$at + 1}]]
        set spread {}
        if {[info commands ::clock_arrival::edges] ne ""} {
            # OpenSTA: the clock paths at the pin, keyed by clock, corner and edge.
            set vertex [lindex [$pin vertices] 0]
            set late [::clock_arrival::edges $vertex rise max]
            set early [::clock_arrival::edges $vertex rise min]
            dict for {key time} $late {
                lassign $key name corner edge
                if {$name ne $clock || $edge ne "rise" || ![dict exists $early $key]} {
                    continue
                }
                if {[info exists ::lmf_budget_scene] && $::lmf_budget_scene ne "" && $corner ne $::lmf_budget_scene} {
                    continue
                }
                lappend spread [sta::time_sta_ui [expr {$time - [dict get $early $key]}]]
            }
        } else {
            # The layout tool: its arrival report, one corner at a time.
            set scenes [lmap scene [sta::scenes] { $scene name }]
            if {[info exists ::lmf_budget_scene] && $::lmf_budget_scene ne ""} {
                if {$::lmf_budget_scene ni $scenes} {
                    error "lmf_partner_spread: no corner $::lmf_budget_scene among $scenes"
                }
                set scenes [list $::lmf_budget_scene]
            }
            foreach scene $scenes {
                with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
                if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                    lappend spread [expr {$late - $early}]
                }
            }
        }
        if {![llength $spread]} {
            error "lmf_partner_spread: no rising arrival of $clock at [get_full_name $pin]"
        }
        return [tcl::mathfunc::min {*}$spread]
    }
}

set core [at_mean_arrival clk]
set csr [at_mean_arrival clk_csr]

# Inputs keep a hold budget of 0: a partner launches on its early latency,
# from which the inputs already count without credit for shared clock path,
# and its own clock-to-output comes on top. Outputs count hold from the
# partner's late latency (the specification, Port hold budgets).
set core_hold [expr {-[lmf_partner_spread $core]}]
set csr_hold [expr {-[lmf_partner_spread $csr]}]

# MEMORY PORT
set memory_in [get_ports -filter "direction == input" m_axi_*]
set memory_out [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core -min 0 $memory_in
set_input_delay {*}$core -max [dict get $grade memory] $memory_in
set_output_delay {*}$core -min $core_hold $memory_out
set_output_delay {*}$core -max [dict get $grade memory] $memory_out

# STREAM IN
set stream_in [get_ports -filter "direction == input" s_axis_*]
set stream_out [get_ports -filter "direction == output" s_axis_*]
set_input_delay {*}$core -min 0 $stream_in
set_input_delay {*}$core -max [dict get $grade stream] $stream_in
set_output_delay {*}$core -min $core_hold $stream_out
set_output_delay {*}$core -max [dict get $grade stream] $stream_out

# MATCH OUT
set match_in [get_ports -filter "direction == input" match_*]
set match_out [get_ports -filter "direction == output" match_*]
set_input_delay {*}$core -min 0 $match_in
set_input_delay {*}$core -max [dict get $grade match] $match_in
set_output_delay {*}$core -min $core_hold $match_out
set_output_delay {*}$core -max [dict get $grade match] $match_out

# RESET, PHASE AND TEST
set other_in [get_ports {rst_n scan_en scan_in*}]
set other_out [get_ports {csr_phase scan_out*}]
set_input_delay {*}$core -min 0 $other_in
set_input_delay {*}$core -max [dict get $grade other] $other_in
set_output_delay {*}$core -min $core_hold $other_out
set_output_delay {*}$core -max [dict get $grade other] $other_out

# CSR PORT
set csr_in [get_ports -filter "direction == input" s_axil_*]
set csr_out [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$csr -min 0 $csr_in
set_input_delay {*}$csr -max [dict get $grade csr] $csr_in
set_output_delay {*}$csr -min $csr_hold $csr_out
set_output_delay {*}$csr -max [dict get $grade csr] $csr_out

# In shift the CSR registers run on clk, and these inputs then count from
# the mean arrival of clk, about 35 ps ahead of the registers' own clock.
# The flow repairs against this file alone, so it also sees that hold check.
if {[info exists ::env(LMF_SDC_FLOW)] && $::env(LMF_SDC_FLOW)} {
    set_input_delay {*}$core -min 0 -add_delay $csr_in
}

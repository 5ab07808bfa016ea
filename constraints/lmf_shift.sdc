# GRADE
# Shift's period and port delays are the same in every grade.
source constraints/lmf_grade.sdc

# CORE CLOCK
create_clock -name clk -period [dict get $::lmf_shift period] [get_ports clk]

# UNCERTAINTY AND PROPAGATION
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# SHIFT
# scan_en is high for the whole shift. It also holds the divider's clock
# gate open, so the CSR registers shift on clk with the rest and clk_csr
# needs no clock of its own here.
set_case_analysis 1 [get_ports scan_en]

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
# smallest stands for all of them, unless ::lmf_budget_scene names one, as
# in the functional constraints.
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

# Outputs count hold from the partner's late latency, inputs from its early
# one (the specification, Port hold budgets). In shift every partner runs
# on clk, the CSR partners too.
set core_hold [expr {-[lmf_partner_spread $core]}]

# ALL PORTS
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 $inputs
set_input_delay {*}$core -max [dict get $::lmf_shift ports] $inputs
set_output_delay {*}$core -min $core_hold [all_outputs]
set_output_delay {*}$core -max [dict get $::lmf_shift ports] [all_outputs]

# CHIP CLOCK
# The chip's clock, at the grade's period, reaches each engine's clk pin
# through one BUFx4, the driver that the block is signed off with.
source constraints/lmf_grade.sdc
create_clock -name clk -period [dict get $::lmf_grade_figures period] [get_ports clk]

# ENGINE CSR CLOCKS
# An engine's timing model gives every arc from its clk pin, so there the
# CSR clock goes onto that pin beside a copy of clk, which a clock defined
# on the pin would otherwise stop.
foreach engine [chip_engines] {
    regexp {(\d+)$} $engine -> index
    if {[engine_is_model]} {
        create_generated_clock -name clk_e$index -source [get_ports clk] -master_clock clk \
            -divide_by 1 -add [get_pins $engine/clk]
        create_generated_clock -name clk_csr_$index -source [get_ports clk] -master_clock clk \
            -edges {1 2 5} -add [get_pins $engine/clk]
    } else {
        create_generated_clock -name clk_csr_$index -source [get_ports clk] -master_clock clk \
            -edges {1 2 5} [get_pins $engine/u_clock_div.u_gate.u_icg/GCLK]
    }
}

# CHIP CSR CLOCKS
# Each engine's CSR master runs on a chip clock gate that passes every
# second clk edge, enabled from the captured csr_phase.
foreach engine [chip_engines] {
    regexp {(\d+)$} $engine -> index
    create_generated_clock -name chip_csr_$index -source [get_ports clk] -master_clock clk \
        -edges {1 2 5} [get_pins u_chip_e${index}_csr_gate/GCLK]
}

# UNCERTAINTY AND PROPAGATION
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# Each port of a model is timed against its own clock only, as in the
# engine's netlist.
if {[engine_is_model]} {
    foreach engine [chip_engines] {
        regexp {(\d+)$} $engine -> index
        foreach {core csr} [list clk clk_csr_$index clk_e$index chip_csr_$index] {
            set_false_path -from [get_clocks $core] -to [get_clocks $csr]
            set_false_path -from [get_clocks $csr] -to [get_clocks $core]
        }
    }
}

# SCAN ENABLE
set_case_analysis 0 [get_pins u_chip_e*_in_scan_en/QN]

# DERATES
# The chip derates every cell and net, the engines' included, and puts no
# derate on timing checks.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set sram_cells [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
if {[llength $sram_cells] > 0} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# PARTNER LATENCY
# Every partner register is balanced to its engine's mean clock arrival,
# with the late and early arrival of the register that the block's own
# constraints take as that mean. The CSR partners take the CSR clock's, and
# the chip clock gates' own delay is inside it. Every arrival is read before
# any latency is set, so that the timer does not search again in between.
foreach engine [chip_engines] {
    set arrival($engine,clk) [engine_arrival $engine clk]
    set arrival($engine,clk_csr) [engine_arrival $engine clk_csr]
}
foreach engine [chip_engines] {
    regexp {(\d+)$} $engine -> index
    lassign $arrival($engine,clk) late early
    set partners [get_pins [list u_chip_e${index}_in_*/CLK u_chip_e${index}_out_*/CLK]]
    set_clock_latency -max $late $partners
    set_clock_latency -min $early $partners

    lassign $arrival($engine,clk_csr) late early
    set partners [get_pins u_chip_e${index}_*_s_axil_*/CLK]
    set_clock_latency -source 0 [get_clocks chip_csr_$index]
    set_clock_latency -max $late $partners
    set_clock_latency -min $early $partners
}

# CHIP CLOCK
# The chip's clock reaches each engine's clk pin through one BUFx4, the
# driver that the block is signed off with.
source constraints/lmf_grade.sdc
create_clock -name clk -period [dict get $::lmf_shift period] [get_ports clk]

# SHIFT
# scan_en holds every engine's divider gate open, so the CSR registers
# shift on clk and no CSR clock is defined. The chip's CSR gates take
# the same scan_en, so the CSR partners run on clk too.

# UNCERTAINTY AND PROPAGATION
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# SCAN ENABLE
set_case_analysis 1 [get_pins u_chip_e*_in_scan_en/QN]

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
# constraints take as that mean. Every arrival is read before any latency
# is set, so that the timer does not search again in between.
foreach engine [chip_engines] {
    set arrival($engine,clk) [engine_arrival $engine clk]
}
foreach engine [chip_engines] {
    regexp {(\d+)$} $engine -> index
    lassign $arrival($engine,clk) late early
    set partners [get_pins [list u_chip_e${index}_in_*/CLK u_chip_e${index}_out_*/CLK]]
    set_clock_latency -max $late $partners
    set_clock_latency -min $early $partners
}

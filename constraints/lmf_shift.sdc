# CORE CLOCK
create_clock -name clk -period 5000 [get_ports clk]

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
set core [at_mean_arrival clk]

# ALL PORTS
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 $inputs
set_input_delay {*}$core -max 2000 $inputs
set_output_delay {*}$core -min 0 [all_outputs]
set_output_delay {*}$core -max 2000 [all_outputs]

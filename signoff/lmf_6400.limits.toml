# Vanilla-LMF DDR5-6400 grade: the specification's targets with the core
# clock at the half-rate clock of a DDR5-6400 controller, 1.6 GHz. The grade
# takes the released block's place in the chip, so the partners keep the
# specification's input and output delays in picoseconds, and uncertainty,
# drop, routing, throughput, latency in cycles and the outline stay as
# specified.
kind = "block"
kit = "asap7"
cells = 160000                      # twice the 80,000-cell estimate

[timing]

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_csr"                    # clk divided by two inside the block
modes = ["func"]
period_ns = 1.250
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# PORTS IN FUNCTIONAL MODE
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "match_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "s_axil_*"                   # against clk_csr
modes = ["func"]
input_ns = [0.0, 0.785]
output_ns = [0.0, 0.785]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"                          # clk, rst_n, csr_phase and the scan ports
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# PORTS IN SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM POWER FOR THE DROP
# The specification counts 1, 2 and 3 mW for the block at 1.4 GHz. An SRAM's
# power follows its access rate, so this grade counts them times 1.6/1.4,
# rounded up. The command adds each figure to the instance's Liberty power
# on the workload, so an SRAM counts at least its figure.
[power]
macro_mw.fakeregfile_32x46 = 1.15
macro_mw.fakeregfile_128x64 = 2.29
macro_mw.fakeram_256x64 = 2.29
macro_mw.fakeram_256x128 = 3.43
macro_mw.fakeram7_64x256 = 3.43

# THROUGHPUT AND LATENCY FROM THE TESTBENCH
[[goal]]
figure = "bench_lanes"
min = 4
max = 8

[[goal]]
figure = "bytes_per_lane_kcycle"    # one input byte per lane per cycle
value = "bench_bytes_per_kcycle / bench_lanes"
min = 1000

[[goal]]
figure = "bench_anchor_latency_cycles"
max = 11

# OUTLINE
# The released outline, so that this grade takes the same place in the chip:
# a 2:1 core of 306.18 x 153.09 um, long side south, and a die of
# 308.34 x 155.25 um.
[[goal]]
figure = "die_area_um2"
min = 47860
max = 47870

[[goal]]
figure = "core_aspect"
value = "core_width_um / core_height_um"
min = 1.99
max = 2.01

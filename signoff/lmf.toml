include = "signoff/lmf.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/lmf/synth/lmf.v"
def = "build/lmf/final/lmf.def"
gds = "build/lmf/final/lmf.gds"

# MODES
# Each mode reads its grade's figures by LMF_GRADE (constraints/lmf_grade.sdc).
[[mode]]
name = "func"
sdc = ["constraints/lmf_func.sdc"]
vars = { LMF_GRADE = "lmf" }

[[mode]]
name = "shift"
sdc = ["constraints/lmf_shift.sdc"]
vars = { LMF_GRADE = "lmf" }

# SPARE CELLS
# Spare clusters go in after the hold ECO, on its routed database, with
# every other cell locked. The spare flops' clock pins are tied low, so they
# show up as new sinks beside a tree that is otherwise unchanged.
[frozen]
start = "build/lmf/eco/lmf_eco.def"
keep = ["placement", "clock_tree", "pins", "outline"]
except = ["spare_*"]
reason = "spare cells added after the hold ECO; their flops are clock pins tied low that no tree drives"

# MACROS
[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# EXTRA BENCH
# All 256 query contexts in flight at once, with the bucket reads held
[[extra_bench]]
top = "lmf_ctx_tb"
files = ["tests/lmf_ctx_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# WRITE-BACK BENCH
# Buckets returned with the write channel held, and replies at the 65,536-byte limit
[[extra_bench]]
top = "lmf_wb_tb"
files = ["tb/lmf_model.sv", "tests/lmf_wb_tb.sv"]
plusargs = ["+test=hold +held=both", "+test=hold +held=aw", "+test=hold +held=w", "+test=limit", "+test=keep"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]", "m_axi_arid[9]",
  "m_axi_arsize", "m_axi_arburst"]
reason = "reads are 32-byte aligned INCR bursts of at most 8 beats, and the top ID bit is always 0 (the interface, Memory port)"

[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]", "m_axi_awid", "m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_wstrb"]
reason = "every write is one 64-byte bucket, two full 32-byte beats with ID 0 (the interface, Memory port)"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every CSR access is answered OKAY (the interface, CSRs)"

[[allow]]
what = "constant_output"
names = ["match_data[95]", "match_data[96]", "match_data[97]", "match_data[98]", "match_data[99]", "match_data[100]", "match_data[101]", "match_data[102]", "match_data[103]", "match_data[104]", "match_data[105]", "match_data[106]", "match_data[107]", "match_data[108]", "match_data[109]", "match_data[110]", "match_data[111]", "match_data[112]", "match_data[113]", "match_data[114]", "match_data[115]", "match_data[116]", "match_data[117]", "match_data[118]", "match_data[119]", "match_data[120]", "match_data[121]", "match_data[122]", "match_data[123]", "match_data[124]", "match_data[125]", "match_data[126]", "match_data[127]"]
reason = "bits 127 to 95 of a match or job-end word are zero (the interface, Match out)"

[[allow]]
what = "unread_input"
names = ["m_axi_bid"]
reason = "every write has ID 0, so the response ID carries nothing (the interface, Memory port)"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "CSRs are 32-bit words, so the byte offset within a word is not decoded (the interface, CSRs)"

# BUMP FEED POINTS
# Each rail is fed where its bumps land on the M9 straps (specification,
# Power grid). Written by scripts/bump_sources.py.
[power]
sources.VDD = [["M9", 23.584, 19.600], ["M9", 23.584, 23.600], ["M9", 23.584, 27.600], ["M9", 23.584, 31.600], ["M9", 23.584, 35.600], ["M9", 29.728, 19.600], ["M9", 29.728, 23.600], ["M9", 29.728, 27.600], ["M9", 29.728, 31.600], ["M9", 29.728, 35.600], ["M9", 35.872, 19.600], ["M9", 35.872, 23.600], ["M9", 35.872, 27.600], ["M9", 35.872, 31.600], ["M9", 35.872, 35.600], ["M9", 23.584, 69.600], ["M9", 23.584, 73.600], ["M9", 23.584, 77.600], ["M9", 23.584, 81.600], ["M9", 23.584, 85.600], ["M9", 29.728, 69.600], ["M9", 29.728, 73.600], ["M9", 29.728, 77.600], ["M9", 29.728, 81.600], ["M9", 29.728, 85.600], ["M9", 35.872, 69.600], ["M9", 35.872, 73.600], ["M9", 35.872, 77.600], ["M9", 35.872, 81.600], ["M9", 35.872, 85.600], ["M9", 23.584, 119.600], ["M9", 23.584, 123.600], ["M9", 23.584, 127.600], ["M9", 23.584, 131.600], ["M9", 23.584, 135.600], ["M9", 29.728, 119.600], ["M9", 29.728, 123.600], ["M9", 29.728, 127.600], ["M9", 29.728, 131.600], ["M9", 29.728, 135.600], ["M9", 35.872, 119.600], ["M9", 35.872, 123.600], ["M9", 35.872, 127.600], ["M9", 35.872, 131.600], ["M9", 35.872, 135.600], ["M9", 72.736, 19.600], ["M9", 72.736, 23.600], ["M9", 72.736, 27.600], ["M9", 72.736, 31.600], ["M9", 72.736, 35.600], ["M9", 78.880, 19.600], ["M9", 78.880, 23.600], ["M9", 78.880, 27.600], ["M9", 78.880, 31.600], ["M9", 78.880, 35.600], ["M9", 85.024, 19.600], ["M9", 85.024, 23.600], ["M9", 85.024, 27.600], ["M9", 85.024, 31.600], ["M9", 85.024, 35.600], ["M9", 72.736, 69.600], ["M9", 72.736, 73.600], ["M9", 72.736, 77.600], ["M9", 72.736, 81.600], ["M9", 72.736, 85.600], ["M9", 78.880, 69.600], ["M9", 78.880, 73.600], ["M9", 78.880, 77.600], ["M9", 78.880, 81.600], ["M9", 78.880, 85.600], ["M9", 85.024, 69.600], ["M9", 85.024, 73.600], ["M9", 85.024, 77.600], ["M9", 85.024, 81.600], ["M9", 85.024, 85.600], ["M9", 72.736, 119.600], ["M9", 72.736, 123.600], ["M9", 72.736, 127.600], ["M9", 72.736, 131.600], ["M9", 72.736, 135.600], ["M9", 78.880, 119.600], ["M9", 78.880, 123.600], ["M9", 78.880, 127.600], ["M9", 78.880, 131.600], ["M9", 78.880, 135.600], ["M9", 85.024, 119.600], ["M9", 85.024, 123.600], ["M9", 85.024, 127.600], ["M9", 85.024, 131.600], ["M9", 85.024, 135.600], ["M9", 121.888, 19.600], ["M9", 121.888, 23.600], ["M9", 121.888, 27.600], ["M9", 121.888, 31.600], ["M9", 121.888, 35.600], ["M9", 128.032, 19.600], ["M9", 128.032, 23.600], ["M9", 128.032, 27.600], ["M9", 128.032, 31.600], ["M9", 128.032, 35.600], ["M9", 134.176, 19.600], ["M9", 134.176, 23.600], ["M9", 134.176, 27.600], ["M9", 134.176, 31.600], ["M9", 134.176, 35.600], ["M9", 121.888, 69.600], ["M9", 121.888, 73.600], ["M9", 121.888, 77.600], ["M9", 121.888, 81.600], ["M9", 121.888, 85.600], ["M9", 128.032, 69.600], ["M9", 128.032, 73.600], ["M9", 128.032, 77.600], ["M9", 128.032, 81.600], ["M9", 128.032, 85.600], ["M9", 134.176, 69.600], ["M9", 134.176, 73.600], ["M9", 134.176, 77.600], ["M9", 134.176, 81.600], ["M9", 134.176, 85.600], ["M9", 121.888, 119.600], ["M9", 121.888, 123.600], ["M9", 121.888, 127.600], ["M9", 121.888, 131.600], ["M9", 121.888, 135.600], ["M9", 128.032, 119.600], ["M9", 128.032, 123.600], ["M9", 128.032, 127.600], ["M9", 128.032, 131.600], ["M9", 128.032, 135.600], ["M9", 134.176, 119.600], ["M9", 134.176, 123.600], ["M9", 134.176, 127.600], ["M9", 134.176, 131.600], ["M9", 134.176, 135.600], ["M9", 171.040, 19.600], ["M9", 171.040, 23.600], ["M9", 171.040, 27.600], ["M9", 171.040, 31.600], ["M9", 171.040, 35.600], ["M9", 177.184, 19.600], ["M9", 177.184, 23.600], ["M9", 177.184, 27.600], ["M9", 177.184, 31.600], ["M9", 177.184, 35.600], ["M9", 183.328, 19.600], ["M9", 183.328, 23.600], ["M9", 183.328, 27.600], ["M9", 183.328, 31.600], ["M9", 183.328, 35.600], ["M9", 171.040, 69.600], ["M9", 171.040, 73.600], ["M9", 171.040, 77.600], ["M9", 171.040, 81.600], ["M9", 171.040, 85.600], ["M9", 177.184, 69.600], ["M9", 177.184, 73.600], ["M9", 177.184, 77.600], ["M9", 177.184, 81.600], ["M9", 177.184, 85.600], ["M9", 183.328, 69.600], ["M9", 183.328, 73.600], ["M9", 183.328, 77.600], ["M9", 183.328, 81.600], ["M9", 183.328, 85.600], ["M9", 171.040, 119.600], ["M9", 171.040, 123.600], ["M9", 171.040, 127.600], ["M9", 171.040, 131.600], ["M9", 171.040, 135.600], ["M9", 177.184, 119.600], ["M9", 177.184, 123.600], ["M9", 177.184, 127.600], ["M9", 177.184, 131.600], ["M9", 177.184, 135.600], ["M9", 183.328, 119.600], ["M9", 183.328, 123.600], ["M9", 183.328, 127.600], ["M9", 183.328, 131.600], ["M9", 183.328, 135.600], ["M9", 220.192, 19.600], ["M9", 220.192, 23.600], ["M9", 220.192, 27.600], ["M9", 220.192, 31.600], ["M9", 220.192, 35.600], ["M9", 226.336, 19.600], ["M9", 226.336, 23.600], ["M9", 226.336, 27.600], ["M9", 226.336, 31.600], ["M9", 226.336, 35.600], ["M9", 232.480, 19.600], ["M9", 232.480, 23.600], ["M9", 232.480, 27.600], ["M9", 232.480, 31.600], ["M9", 232.480, 35.600], ["M9", 220.192, 69.600], ["M9", 220.192, 73.600], ["M9", 220.192, 77.600], ["M9", 220.192, 81.600], ["M9", 220.192, 85.600], ["M9", 226.336, 69.600], ["M9", 226.336, 73.600], ["M9", 226.336, 77.600], ["M9", 226.336, 81.600], ["M9", 226.336, 85.600], ["M9", 232.480, 69.600], ["M9", 232.480, 73.600], ["M9", 232.480, 77.600], ["M9", 232.480, 81.600], ["M9", 232.480, 85.600], ["M9", 220.192, 119.600], ["M9", 220.192, 123.600], ["M9", 220.192, 127.600], ["M9", 220.192, 131.600], ["M9", 220.192, 135.600], ["M9", 226.336, 119.600], ["M9", 226.336, 123.600], ["M9", 226.336, 127.600], ["M9", 226.336, 131.600], ["M9", 226.336, 135.600], ["M9", 232.480, 119.600], ["M9", 232.480, 123.600], ["M9", 232.480, 127.600], ["M9", 232.480, 131.600], ["M9", 232.480, 135.600], ["M9", 269.344, 19.600], ["M9", 269.344, 23.600], ["M9", 269.344, 27.600], ["M9", 269.344, 31.600], ["M9", 269.344, 35.600], ["M9", 275.488, 19.600], ["M9", 275.488, 23.600], ["M9", 275.488, 27.600], ["M9", 275.488, 31.600], ["M9", 275.488, 35.600], ["M9", 281.632, 19.600], ["M9", 281.632, 23.600], ["M9", 281.632, 27.600], ["M9", 281.632, 31.600], ["M9", 281.632, 35.600], ["M9", 269.344, 69.600], ["M9", 269.344, 73.600], ["M9", 269.344, 77.600], ["M9", 269.344, 81.600], ["M9", 269.344, 85.600], ["M9", 275.488, 69.600], ["M9", 275.488, 73.600], ["M9", 275.488, 77.600], ["M9", 275.488, 81.600], ["M9", 275.488, 85.600], ["M9", 281.632, 69.600], ["M9", 281.632, 73.600], ["M9", 281.632, 77.600], ["M9", 281.632, 81.600], ["M9", 281.632, 85.600], ["M9", 269.344, 119.600], ["M9", 269.344, 123.600], ["M9", 269.344, 127.600], ["M9", 269.344, 131.600], ["M9", 269.344, 135.600], ["M9", 275.488, 119.600], ["M9", 275.488, 123.600], ["M9", 275.488, 127.600], ["M9", 275.488, 131.600], ["M9", 275.488, 135.600], ["M9", 281.632, 119.600], ["M9", 281.632, 123.600], ["M9", 281.632, 127.600], ["M9", 281.632, 131.600], ["M9", 281.632, 135.600]]
sources.VSS = [["M9", 2.080, 2.600], ["M9", 2.080, 6.600], ["M9", 2.080, 10.600], ["M9", 8.224, 2.600], ["M9", 8.224, 6.600], ["M9", 8.224, 10.600], ["M9", 2.080, 44.600], ["M9", 2.080, 48.600], ["M9", 2.080, 52.600], ["M9", 2.080, 56.600], ["M9", 2.080, 60.600], ["M9", 8.224, 44.600], ["M9", 8.224, 48.600], ["M9", 8.224, 52.600], ["M9", 8.224, 56.600], ["M9", 8.224, 60.600], ["M9", 2.080, 94.600], ["M9", 2.080, 98.600], ["M9", 2.080, 102.600], ["M9", 2.080, 106.600], ["M9", 2.080, 110.600], ["M9", 8.224, 94.600], ["M9", 8.224, 98.600], ["M9", 8.224, 102.600], ["M9", 8.224, 106.600], ["M9", 8.224, 110.600], ["M9", 2.080, 144.600], ["M9", 2.080, 148.600], ["M9", 2.080, 152.600], ["M9", 8.224, 144.600], ["M9", 8.224, 148.600], ["M9", 8.224, 152.600], ["M9", 51.232, 2.600], ["M9", 51.232, 6.600], ["M9", 51.232, 10.600], ["M9", 57.376, 2.600], ["M9", 57.376, 6.600], ["M9", 57.376, 10.600], ["M9", 51.232, 44.600], ["M9", 51.232, 48.600], ["M9", 51.232, 52.600], ["M9", 51.232, 56.600], ["M9", 51.232, 60.600], ["M9", 57.376, 44.600], ["M9", 57.376, 48.600], ["M9", 57.376, 52.600], ["M9", 57.376, 56.600], ["M9", 57.376, 60.600], ["M9", 51.232, 94.600], ["M9", 51.232, 98.600], ["M9", 51.232, 102.600], ["M9", 51.232, 106.600], ["M9", 51.232, 110.600], ["M9", 57.376, 94.600], ["M9", 57.376, 98.600], ["M9", 57.376, 102.600], ["M9", 57.376, 106.600], ["M9", 57.376, 110.600], ["M9", 51.232, 144.600], ["M9", 51.232, 148.600], ["M9", 51.232, 152.600], ["M9", 57.376, 144.600], ["M9", 57.376, 148.600], ["M9", 57.376, 152.600], ["M9", 100.384, 2.600], ["M9", 100.384, 6.600], ["M9", 100.384, 10.600], ["M9", 106.528, 2.600], ["M9", 106.528, 6.600], ["M9", 106.528, 10.600], ["M9", 100.384, 44.600], ["M9", 100.384, 48.600], ["M9", 100.384, 52.600], ["M9", 100.384, 56.600], ["M9", 100.384, 60.600], ["M9", 106.528, 44.600], ["M9", 106.528, 48.600], ["M9", 106.528, 52.600], ["M9", 106.528, 56.600], ["M9", 106.528, 60.600], ["M9", 100.384, 94.600], ["M9", 100.384, 98.600], ["M9", 100.384, 102.600], ["M9", 100.384, 106.600], ["M9", 100.384, 110.600], ["M9", 106.528, 94.600], ["M9", 106.528, 98.600], ["M9", 106.528, 102.600], ["M9", 106.528, 106.600], ["M9", 106.528, 110.600], ["M9", 100.384, 144.600], ["M9", 100.384, 148.600], ["M9", 100.384, 152.600], ["M9", 106.528, 144.600], ["M9", 106.528, 148.600], ["M9", 106.528, 152.600], ["M9", 149.536, 2.600], ["M9", 149.536, 6.600], ["M9", 149.536, 10.600], ["M9", 155.680, 2.600], ["M9", 155.680, 6.600], ["M9", 155.680, 10.600], ["M9", 149.536, 44.600], ["M9", 149.536, 48.600], ["M9", 149.536, 52.600], ["M9", 149.536, 56.600], ["M9", 149.536, 60.600], ["M9", 155.680, 44.600], ["M9", 155.680, 48.600], ["M9", 155.680, 52.600], ["M9", 155.680, 56.600], ["M9", 155.680, 60.600], ["M9", 149.536, 94.600], ["M9", 149.536, 98.600], ["M9", 149.536, 102.600], ["M9", 149.536, 106.600], ["M9", 149.536, 110.600], ["M9", 155.680, 94.600], ["M9", 155.680, 98.600], ["M9", 155.680, 102.600], ["M9", 155.680, 106.600], ["M9", 155.680, 110.600], ["M9", 149.536, 144.600], ["M9", 149.536, 148.600], ["M9", 149.536, 152.600], ["M9", 155.680, 144.600], ["M9", 155.680, 148.600], ["M9", 155.680, 152.600], ["M9", 198.688, 2.600], ["M9", 198.688, 6.600], ["M9", 198.688, 10.600], ["M9", 204.832, 2.600], ["M9", 204.832, 6.600], ["M9", 204.832, 10.600], ["M9", 198.688, 44.600], ["M9", 198.688, 48.600], ["M9", 198.688, 52.600], ["M9", 198.688, 56.600], ["M9", 198.688, 60.600], ["M9", 204.832, 44.600], ["M9", 204.832, 48.600], ["M9", 204.832, 52.600], ["M9", 204.832, 56.600], ["M9", 204.832, 60.600], ["M9", 198.688, 94.600], ["M9", 198.688, 98.600], ["M9", 198.688, 102.600], ["M9", 198.688, 106.600], ["M9", 198.688, 110.600], ["M9", 204.832, 94.600], ["M9", 204.832, 98.600], ["M9", 204.832, 102.600], ["M9", 204.832, 106.600], ["M9", 204.832, 110.600], ["M9", 198.688, 144.600], ["M9", 198.688, 148.600], ["M9", 198.688, 152.600], ["M9", 204.832, 144.600], ["M9", 204.832, 148.600], ["M9", 204.832, 152.600], ["M9", 247.840, 2.600], ["M9", 247.840, 6.600], ["M9", 247.840, 10.600], ["M9", 253.984, 2.600], ["M9", 253.984, 6.600], ["M9", 253.984, 10.600], ["M9", 247.840, 44.600], ["M9", 247.840, 48.600], ["M9", 247.840, 52.600], ["M9", 247.840, 56.600], ["M9", 247.840, 60.600], ["M9", 253.984, 44.600], ["M9", 253.984, 48.600], ["M9", 253.984, 52.600], ["M9", 253.984, 56.600], ["M9", 253.984, 60.600], ["M9", 247.840, 94.600], ["M9", 247.840, 98.600], ["M9", 247.840, 102.600], ["M9", 247.840, 106.600], ["M9", 247.840, 110.600], ["M9", 253.984, 94.600], ["M9", 253.984, 98.600], ["M9", 253.984, 102.600], ["M9", 253.984, 106.600], ["M9", 253.984, 110.600], ["M9", 247.840, 144.600], ["M9", 247.840, 148.600], ["M9", 247.840, 152.600], ["M9", 253.984, 144.600], ["M9", 253.984, 148.600], ["M9", 253.984, 152.600], ["M9", 296.992, 2.600], ["M9", 296.992, 6.600], ["M9", 296.992, 10.600], ["M9", 303.136, 2.600], ["M9", 303.136, 6.600], ["M9", 303.136, 10.600], ["M9", 296.992, 44.600], ["M9", 296.992, 48.600], ["M9", 296.992, 52.600], ["M9", 296.992, 56.600], ["M9", 296.992, 60.600], ["M9", 303.136, 44.600], ["M9", 303.136, 48.600], ["M9", 303.136, 52.600], ["M9", 303.136, 56.600], ["M9", 303.136, 60.600], ["M9", 296.992, 94.600], ["M9", 296.992, 98.600], ["M9", 296.992, 102.600], ["M9", 296.992, 106.600], ["M9", 296.992, 110.600], ["M9", 303.136, 94.600], ["M9", 303.136, 98.600], ["M9", 303.136, 102.600], ["M9", 303.136, 106.600], ["M9", 303.136, 110.600], ["M9", 296.992, 144.600], ["M9", 296.992, 148.600], ["M9", 296.992, 152.600], ["M9", 303.136, 144.600], ["M9", 303.136, 148.600], ["M9", 303.136, 152.600]]

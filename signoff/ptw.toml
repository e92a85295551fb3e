include = "signoff/ptw.limits.toml"
design = "design.json"
patience = 4

# clk_ctrl is divided 2:1 from clk_core and edge-aligned with it at the
# clock generator, and every path between them is timed at 1 ns.
related_clocks = [["clk_core", "clk_ctrl"]]

[vars]
flow = "build/flow"

[files]
synth = "$flow/1_2_yosys.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# MACROS
# The kit's fakeram models OR each write into the word, and the register
# files' and the 64x256's models lack the LEF's pins, so all six use the
# project's own behavioural models.
[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/ptw_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ptw_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/ptw_bist.sdc"]

# SCAN
# The flow swaps every flop for a scan flop whose enable is scan_en, and
# stitches scan_in to scan_out after placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

# PORT ELECTRICAL
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# RESETS
# Synchronous to their own clocks; the budgets are the project's own. The
# core reset also gates two ready outputs, so its budget is shorter.
[[timing.port]]
name = ["rst_core_n"]
modes = ["func", "bist"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["rst_ctrl_n"]
modes = ["func", "bist"]
input_ns = [0.0, 0.5]

# NORTH EDGE, BIST
# Timed on clk_ctrl like the register port; the budgets are the project's own.
[[timing.port]]
name = ["bist_start"]
modes = ["func", "bist"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["bist_done", "bist_fail"]
modes = ["func", "bist"]
output_ns = [0.0, 1.0]

# NORTH EDGE, SCAN OUTSIDE SHIFT
# Nothing samples the scan pins outside shift mode; they keep a budget on
# clk_core so that every endpoint stays timed without an exception.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# FUNCTIONAL PORTS IN SHIFT MODE
# The same budgets against the 10 ns test clocks, so that every port stays
# timed while the chains shift.
[[timing.port]]
name = ["miss_*", "rsp_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["m_axi_ar*", "m_axi_r*"]
modes = ["shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["s_axil_*", "bist_start"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["bist_done", "bist_fail"]
modes = ["shift"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["rst_core_n"]
modes = ["shift"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["rst_ctrl_n"]
modes = ["shift"]
input_ns = [0.0, 0.5]

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk_ctrl flops to clk_core flops"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode is a port of the scan interface that the chip's test controller drives, and it is the test enable of any clock gate; this version has no clock gate (synthesis infers none and the flow bars the ICG cell), so no logic reads it"

[[allow]]
what = "unread_input"
names = ["miss_data[57]", "miss_data[58]", "miss_data[59]", "miss_data[60]", "miss_data[61]", "miss_data[62]", "miss_data[63]", "miss_data[64]", "miss_data[65]", "miss_data[66]", "miss_data[67]", "miss_data[68]", "miss_data[69]", "miss_data[70]", "miss_data[71]", "miss_data[72]", "miss_data[73]", "miss_data[74]", "miss_data[75]", "miss_data[76]", "miss_data[77]", "miss_data[78]", "miss_data[79]", "miss_data[80]", "miss_data[81]", "miss_data[82]", "miss_data[83]", "miss_data[84]", "miss_data[85]", "miss_data[86]", "miss_data[87]", "miss_data[88]", "miss_data[89]", "miss_data[90]", "miss_data[91]", "miss_data[92]", "miss_data[93]", "miss_data[94]", "miss_data[95]"]
reason = "reserved bits of the miss word, ignored by the block"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_araddr[52]", "m_axi_araddr[53]", "m_axi_araddr[54]", "m_axi_araddr[55]", "m_axi_araddr[56]", "m_axi_araddr[57]", "m_axi_araddr[58]", "m_axi_araddr[59]", "m_axi_araddr[60]", "m_axi_araddr[61]", "m_axi_araddr[62]", "m_axi_araddr[63]"]
reason = "reads are of whole 64-byte lines of a 52-bit host address, so the low six and the top twelve address bits are zero"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen[0]", "m_axi_arlen[1]", "m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]", "m_axi_arsize[0]", "m_axi_arsize[1]", "m_axi_arsize[2]", "m_axi_arburst[0]", "m_axi_arburst[1]"]
reason = "every read is one line of two 256-bit beats: ARLEN 1, ARSIZE 5, INCR"

[[allow]]
what = "constant_output"
names = ["rsp_data[58]", "rsp_data[59]", "rsp_data[60]", "rsp_data[61]", "rsp_data[62]", "rsp_data[63]", "rsp_data[64]", "rsp_data[65]", "rsp_data[66]", "rsp_data[67]", "rsp_data[68]", "rsp_data[69]", "rsp_data[70]", "rsp_data[71]", "rsp_data[72]", "rsp_data[73]", "rsp_data[74]", "rsp_data[75]", "rsp_data[76]", "rsp_data[77]", "rsp_data[78]", "rsp_data[79]", "rsp_data[80]", "rsp_data[81]", "rsp_data[82]", "rsp_data[83]", "rsp_data[84]", "rsp_data[85]", "rsp_data[86]", "rsp_data[87]", "rsp_data[88]", "rsp_data[89]", "rsp_data[90]", "rsp_data[91]", "rsp_data[92]", "rsp_data[93]", "rsp_data[94]", "rsp_data[95]"]
reason = "reserved bits of the response word, driven low"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_bresp[1]", "s_axil_rresp[0]", "s_axil_rresp[1]"]
reason = "every register access completes with OKAY"

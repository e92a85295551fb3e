include = "signoff/ptw.limits.toml"
design = "design.json"
patience = 4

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
# The results leave from clk_core flops, so their output budget is 0.5 ns.
[[timing.port]]
name = ["bist_start"]
modes = ["func", "bist"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["bist_done", "bist_fail"]
modes = ["func", "bist"]
output_ns = [0.0, 0.5]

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
output_ns = [0.0, 0.5]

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
reason = "the block has no clock gates yet, and scan_mode is kept as their test enable at the test controller's pin"

[[allow]]
what = "unread_input"
names = ["miss_data[57]", "miss_data[58]", "miss_data[59]", "miss_data[60]", "miss_data[61]", "miss_data[62]", "miss_data[63]", "miss_data[64]", "miss_data[65]", "miss_data[66]", "miss_data[67]", "miss_data[68]", "miss_data[69]", "miss_data[70]", "miss_data[71]", "miss_data[72]", "miss_data[73]", "miss_data[74]", "miss_data[75]", "miss_data[76]", "miss_data[77]", "miss_data[78]", "miss_data[79]", "miss_data[80]", "miss_data[81]", "miss_data[82]", "miss_data[83]", "miss_data[84]", "miss_data[85]", "miss_data[86]", "miss_data[87]", "miss_data[88]", "miss_data[89]", "miss_data[90]", "miss_data[91]", "miss_data[92]", "miss_data[93]", "miss_data[94]", "miss_data[95]"]
reason = "reserved bits of the miss word, ignored by the block"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored"

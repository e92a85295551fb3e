include = "signoff/ptw.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_2_yosys.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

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
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# tl1_bank: the bank partition, hardened once and placed four times by yambio_tl1
include = "signoff/tl1_bank.limits.toml"
design = "designs/tl1_bank.json"

[files]
synth = "build/tl1_bank/results/1_synth.v"
odb = "build/tl1_bank/results/6_final.odb"
gds = "build/tl1_bank/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tl1_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tl1_bank/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tl1_bank/capture.sdc"]

# Macros and their behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

# The top's macros, needed only by the top-level bench that tests the bank where it stands
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

# Scan is stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after synthesis"

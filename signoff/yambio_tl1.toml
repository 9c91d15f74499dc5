# yambio_tl1: the top level with four copies of tl1_bank
include = "signoff/yambio_tl1.limits.toml"
design = "design.json"

[files]
synth = "build/yambio_tl1/1_synth.v"
odb = "build/yambio_tl1/results/asap7/yambio_tl1/base/6_final.odb"
gds = "build/yambio_tl1/results/asap7/yambio_tl1/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/yambio_tl1/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yambio_tl1/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/yambio_tl1/capture.sdc"]

# Macros and their behavioural models
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

# The hardened bank partition
[[macro]]
name = "tl1_bank"
lef = "build/tl1_bank/views/tl1_bank.lef"
gds = "build/tl1_bank/results/asap7/tl1_bank/base/6_final.gds"
lib = { slow = "build/tl1_bank/views/tl1_bank_slow.lib", fast = "build/tl1_bank/views/tl1_bank_fast.lib", typical = "build/tl1_bank/views/tl1_bank_typical.lib" }

# Scan is stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after synthesis"

# Lockup latches where a scan chain passes from one clock quadrant's tap to another's
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, transparent while the clock is low, between flops on different clock taps; they sit on the scan path only"

# The bank ties the top bit of its miss ID low, so its timing view has no arc from that pin.
[[crossing]]
scheme = "static"
from = ["u_bank*.miss_id[5]"]
reason = "the bank drives miss_id[5] with a constant 0 (a constant output listed in the bank's configuration), so the bit never changes"

# tl1_bank: the bank partition, hardened once and placed four times by yambio_tl1
include = "signoff/tl1_bank.limits.toml"
design = "designs/tl1_bank.json"

[files]
synth = "build/tl1_bank/1_synth.v"
odb = "build/tl1_bank/results/asap7/tl1_bank/base/6_final.odb"
gds = "build/tl1_bank/results/asap7/tl1_bank/base/6_final.gds"

# Port budgets of the partition, from the plan's pipeline: breq_* leave the top's crossbar
# registers at edge 2, bresp_*, miss_* and breq_credit reach top registers, fill_* come from the
# top's fill register in the centre, and scan and test pins pass through the top.
[[timing.port]]
name = ["breq_*", "bresp_*", "miss_*", "rst_n"]
modes = ["func", "capture"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["fill_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "capture"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/tl1_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tl1_bank/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tl1_bank/capture.sdc"]

# The bank at its own ports, for what the top's reset hold and long idle stretches hide
[[extra_bench]]
top = "tl1_bank_tb"
files = ["tests/bank/tl1_bank_tb.sv"]
plusargs = ["+test=reset", "+test=traffic +seed=1", "+test=traffic +seed=2", "+test=scrub"]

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

# Ports that the partition keeps for its interface
[[allow]]
what = "constant_output"
names = ["miss_id[5]"]
reason = "the request ID field is six bits, room for a PRQ of up to 64 entries inside the 8-bit L2 ID; with the planned 24 entries its top bit stays 0"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's clock gates take their test enable from scan_en, so test_mode is kept only for the plan's partition port list"

# Lock bank of the 1.2 GHz grade, hardened once and placed eight times
include = "signoff/tsu_bank_1200.limits.toml"
design = "designs/tsu_bank_1200.json"

# The grade's build folder
[vars]
build = "build/1200"

[files]
synth = "$build/tsu_bank/synth/tsu_bank.v"
def = "$build/tsu_bank/final/tsu_bank.def"
gds = "$build/tsu_bank/final/tsu_bank.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/tsu_bank_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/tsu_bank_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.v"]

# Port budgets, one set for all eight placements: 55% of the period
# outside on inputs and 60% on outputs, from the mean clock arrival. Inputs
# change no earlier than 50 ps after it, which the top holds.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.05, 0.458]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.05, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "nothing in the bank depends on test mode: its clock gates take scan_en as their test enable and its reset is synchronous with no bypass. The port keeps the bank's test interface the same as the top's, which drives it into every bank"

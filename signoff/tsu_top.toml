# Top: engine ports, hashing, spine, grant merge, reorder buffer, and the
# eight hardened banks
include = ["signoff/tsu_top.limits.toml", "signoff/tsu_top.sources.toml"]
design = "designs/tsu_top.json"
# Patience 3 (180 minutes a tool) serves every check but the four that read the timing audits,
# which cannot end within a run at any patience that a run can hold (their rows in signoff/pending).
patience = 3

[files]
synth = "build/tsu_top/synth/tsu_top.v"
def = "build/tsu_top/final/tsu_top.def"
gds = "build/tsu_top/final/tsu_top.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/tsu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/tsu_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.v"]

[[macro]]
name = "tsu_bank"
lef = "build/tsu_bank/abstract/tsu_bank.lef"
gds = "build/tsu_bank/final/tsu_bank.gds"
lib = { slow = "build/tsu_bank/abstract/tsu_bank_slow.lib", fast = "build/tsu_bank/abstract/tsu_bank_fast.lib", typical = "build/tsu_bank/abstract/tsu_bank_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_bank_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement, through the top's flops into each bank's chain inputs. Those inputs reach only scan pins inside the bank, which nothing reads while scan_en is low, so they are held at 0 for the comparison"

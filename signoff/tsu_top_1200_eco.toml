# Top of the 1.2 GHz grade after the functional ECO of release 1.4 (first-error capture in register 3, parity bank
# register 4), made on the released top's final database
include = ["signoff/tsu_top_1200.limits.toml", "signoff/tsu_top.sources.toml", "runs/eco/frozen_1200.toml"]
design = "designs/tsu_top_1200_eco.json"
patience = 3

# The grade's build folder
[vars]
build = "build/1200"

[files]
synth = "$build/tsu_top_eco/synth/tsu_top.v"
def = "$build/tsu_top_eco/final/tsu_top.def"
gds = "$build/tsu_top_eco/final/tsu_top.gds"

[frozen]
start = "$build/tsu_top/final/tsu_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO keeps every start cell in its place and the clock tree as built. The exceptions, listed by name in the included file, are the start cells of the replaced cones that the new logic leaves without a load, and the eight new registers of register 4, which are clock sinks on their neighbours' leaves"

# The ECO's own bounds, from the patch's synthesized cones (the plan's ECO section)
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 950

[[mode]]
name = "func"
sdc = ["flow/sdc/tsu_top_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/tsu_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.v"]

[[macro]]
name = "tsu_bank"
lef = "$build/tsu_bank/abstract/tsu_bank.lef"
gds = "$build/tsu_bank/final/tsu_bank.gds"
lib = { slow = "$build/tsu_bank/abstract/tsu_bank_slow.lib", fast = "$build/tsu_bank/abstract/tsu_bank_fast.lib", typical = "$build/tsu_bank/abstract/tsu_bank_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_bank_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement, through the top's flops into each bank's chain inputs; the ECO's new registers join the chain of the register beside which they stand. Those inputs reach only scan pins inside the bank, which nothing reads while scan_en is low, so they are held at 0 for the comparison"

Top static drop and the power grid
==================================

The top's drop failed at 15.4% on VDD and 16.6% on VSS in the last whole
run of the old grid, against the top's 1.5%. We read where it builds up,
changed the feed points and the grid, and tried each change on the routed
top of commit 93a3ce0 before it went into the flow.

How the runs were made
----------------------

The sign-off run ``--only gatesim,power,ir`` on that layout (output
``build/signoff/top_ir0``) wrote the solver's own script for each net. We
ran copies of that script by hand on the same database, regridded by
``pdngen`` on the routed top, with the feed points written by
``scripts/power_sources.py`` and each bank at the 67.5 mW of its own whole
run (the bank's run was missing when ``top_ir0`` ran, so it counted the
banks at zero). Resistances are the solver's own, with M7 at 0.401 ohm a
square, M6 0.38, M5 0.463 and V6 8.2 ohm a cut. The figures below come from
these copies unless they name a sign-off run.

Where the drop builds up
------------------------

Two things set the old figure. First, only one M7 strap in four had feed
points (a 40 um grid of points), so most of the current reached its strap
sideways through the 0.288 um M6 straps. With the same grid and a feed
point wherever a chip-grid row crosses an M7 strap, the worst drop fell
from 15.9% to 6.7%.

Second, the solver brings a hardened block's whole current in at one node
for each supply net. That node is tied to each of the bank's pin straps at
the projection of the pins' centre, which is the bank's centre line, so the
bank's 96 mA enters its sixteen M6 straps there and runs sideways to the
nearest top M7 strap:

::

   M6, 221.238 140.865 -> 224.244 140.748   6.8 mA   (bank 6, VDD)
   M6, 221.238 184.065 -> 224.244 183.948   5.0 mA

Setting one layer's resistance to zero in a copy of the run shows what
each layer carries on the worst paths (2 um M7 straps, 0.12 um M5, memory
straps; the layers are not additive, since the current moves when one is
taken out).

.. list-table:: Drop at the worst node with one layer's resistance at zero (VDD, mV)
   :header-rows: 1

   * - Layer at zero
     - Bank 6 node
     - Worst standard cell (143.8, 57.0)
     - Worst memory node
   * - none
     - 32.5
     - 11.1
     - 15.2
   * - M1 rails
     - 32.4
     - 8.7
     - 15.0
   * - M2 rails
     - 32.4
     - 8.7
     - 14.9
   * - V1
     - 32.5
     - 10.0
     - 15.0
   * - V2 to V4
     - 32.5
     - 10.2
     - 14.5
   * - M5
     - 32.3
     - 5.3
     - 9.3
   * - V5
     - 32.5
     - 11.0
     - 14.7
   * - M6
     - 2.3
     - 10.9
     - 10.6
   * - V6
     - 31.2
     - 10.8
     - 14.6
   * - M7
     - 17.0
     - 4.6
     - 6.1

The bank node's drop is almost all in the bank's own M6 pin straps, which
the bank's current crosses only because the solver lumps it at the centre.
In the bank itself that current is spread over its whole grid, and the
bank's own run puts its drop at 0.47%. The worst standard cell, in the
reorder buffer's corner of the spine, owes its drop mostly to M7 and M5.

Grids tried
-----------

.. list-table:: Worst drop by kind of node, mV (the share of 0.7 V)
   :header-rows: 1

   * - Grid
     - Feed points
     - Any node
     - Standard cells VDD / VSS
     - Memory nodes
   * - old: M7 0.544 um at 10.8 um, M5 0.12 um
     - 40 um grid of points
     - 111.6 (15.9%)
     - not read
     - not read
   * - old
     - every strap, 40 um rows
     - 47.0 (6.7%)
     - not read
     - not read
   * - M7 2.0 um
     - every strap
     - 32.5 (4.6%)
     - 11.8 / not read
     - 17.2
   * - M7 2.0 um, memory M5 straps at 2.16 um
     - every strap
     - 32.5 (4.6%)
     - 11.1 / 13.1
     - 15.2
   * - same, M5 0.216 um
     - every strap
     - 32.5 (4.6%)
     - 10.3 / 13.2
     - 15.0
   * - same, rows symmetric about the die's middle
     - every strap
     - 50.1 (7.2%, a bank node)
     - 9.9 / 11.4
     - 12.5
   * - M7 4.0 um over the banks, 2.0 um elsewhere
     - every strap
     - 28.4 (4.1%)
     - 9.9 / 17.5
     - 12.5
   * - M7 4.0 um everywhere (not routable in the spine)
     - every strap
     - 23.8 (3.4%)
     - 6.8 / 7.6
     - 8.8

With the rows symmetric about the die's middle, each band has a row of one
net inside it and the other's just outside. The south band's worst VSS
cell then sits on the strap that carries bank 3's current down to the row
at y = 5.9 um, and reads 11.4 mV.

Wider M7 straps over the banks alone (kept in the top's script only for
this trial, by extending the banks' own grid straps onto the core straps)
moved the lumped bank current onto fewer feed points and made the band
cells worse, so they were left out. 4 um straps everywhere met the
standard cells' share but take 74% of M7 in the spine, where the signals
already use 43% of it.

What went into the flow
-----------------------

M7 straps of 2.0 um at 10.8 um (later 0.544 um at 2.7 um, below), M5 straps of 0.216 um, M5 straps of the
memories' own at 2.16 um joined to M6, and feed points wherever the chip
grid's rows cross an M7 strap, the rows 20 um apart with the nets
alternating and placed symmetrically about the die's middle. The routed top
with this grid had 0 router violations once the global router's layer
adjustment went from 0.1 to 0.05 (at 0.1 one gcell edge at the north
band's east corner stayed one track over).

The whole sign-off run of commit 9d8724b then failed drc on that grid::

   FAIL  drc  rule/M7.W.2: 48 of 'Max. horizontal width of M7 : 640nm'
              at (127.98, 215.87) in tsu_top, (133.38, 215.87) ...

One marker stands on each 2 um strap: the kit's deck allows M7 no wider
than 0.64 um. The same run read 4.50% on VDD and 4.17% on VSS at the banks'
nodes, and ``make ir-cells`` passed at 7.2 mV (VDD) and 7.0 mV (VSS) on the
standard cells. The straps became 0.544 um at 2.7 um, about the same share
of the layer (20% for each net, against 18.5%). Straps of 0.544 um at 3.6 um
left no free M7 track for the last north-edge pins, and stopped at pin
placement. At 2.7 um the top routed with no violations, and a copy of the
solver's run on its routed DEF, with each bank at 67.5 mW and the cells'
power left out, read 18.3 mV at the worst bank node on VDD (2.61%) and
30.7 mV (4.39%) on VSS.

The lumped bank node stays open in ``signoff/pending`` as a tool row.

The released grid
-----------------

We ran the sign-off run ``--only gatesim,power,ir`` again on the reference
build of the released layout (top DEF with SHA-256 8167dc306a5f..., output
``build/h_ir/so_top``). Each bank counts at the 67.52 mW of the bank's own
whole run of the same build, and the run gives the release figures again::

   OPEN  ir           0 of 2 items passed, 1342 s
           fail drop/VDD: 2.6167 % (at most 1.5), 18.3 mV at u_bank_4 (221.238, 360.237)
           fail drop/VSS: 2.8304 % (at most 1.5), 19.8 mV at u_bank_1 (49.464, 262.317)
   figures: power_mw=619.82

We ran copies of that run's own solver scripts (``ir/VDD.tcl`` and
``ir/VSS.tcl``) by hand on the run's database, with one layer's resistance
changed in each copy. The unchanged copies wrote the run's voltage files
byte for byte. The solver refuses a layer at exactly zero::

   [WARNING PSM-0020] M6 has zero resistance.
   [ERROR PSM-0021] Resistance map constains invalid values.

so the layer was set to 0.0001 ohm a square (or a cut) instead, against
0.38 to 11.8 ohm for these layers.

.. list-table:: Drop with one layer near zero resistance, released grid (mV)
   :header-rows: 1

   * - Layer near zero
     - Bank 4 node, VDD
     - Bank 1 node, VSS
     - Worst memory node, VDD
     - Worst memory node, VSS
   * - none
     - 18.3
     - 19.8
     - 9.7
     - 7.9
   * - M7
     - 4.6
     - 5.7
     - 4.1
     - 4.0
   * - V6
     - 17.6
     - 19.3
     - 9.5
     - 7.8
   * - M6
     - 1.2
     - 1.3
     - 6.7
     - 5.5
   * - V5
     - 18.3
     - 19.8
     - 9.1
     - 7.4
   * - M5
     - 18.2
     - 19.7
     - 6.6
     - 5.6

M6 and M7 now carry the bank node's drop, and the vias and M5 add at most
0.7 mV to it. The solver ties the lumped node to the bank's sixteen
M6 pin straps at the bank's centre line, so the bank's current enters
those 0.288 um straps there and runs sideways to the nearest top M7 strap,
0.9 um away, and then along that strap to the feed rows. The largest
currents of the VSS run around bank 1 are on exactly that path::

   M7,50.3550,286.1910,M7,50.3550,286.6170,9.155e-03
   M6,49.4640,286.6170,M6,50.3550,286.6170,8.950e-03
   M6,49.4640,243.4170,M6,50.3550,243.4170,6.446e-03

With M6 near zero (the bank's pins and the top's own M6 straps alike) the
current spreads along the pin straps to every M7 strap over the bank and
the node reads 1.3 mV. In the bank itself the
current is spread over the whole grid and enters through all of these
straps, so the lumped figure overstates the drop at the bank's pins.
Taking M6 near zero as an estimate of the real drop at the pins, the two
levels add up to 1.3 mV (0.19%) and the bank's own 0.47%, which is 0.66%.
This is an estimate from copies of the run, not a sign-off figure.

The worst memory nodes read 9.7 mV on VDD (1.38%, ``u_rob.g_memory[0]``)
and 7.9 mV on VSS (1.13%, ``u_rob.g_memory[3]``), and depend on M7, M6 and
M5 alike. The project's own check ``make ir-cells`` reads the sign-off
run's voltage files and judges every supply pin except the banks' lumped
nodes against the 1.5%, the register files included. On this run it
passes::

   ir-cells: PASS VDD: worst judged pin 9.7 mV (1.38%) at u_rob.g_memory[0].u_memory.u_macro (fakeregfile_128x64) (121.144, 42.096), at most 1.5%
   ir-cells: PASS VSS: worst judged pin 7.9 mV (1.13%) at u_rob.g_memory[3].u_memory.u_macro (fakeregfile_128x64) (149.548, 77.616), at most 1.5%

The standard cells read 5.3 mV on VDD and 5.4 mV on VSS (0.76% and 0.77%).

Not run: a transient or dynamic drop, current density (the kit has no
limits), and any check of the drop inside a bank at the top's feed points.
The split was made on the released layout only, not on the other grids of
this page.

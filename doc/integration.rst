Arugula-TSU integration notes
=============================

``tsu_top`` is a hardened block of 270.702 x 431.73 um that holds one
cluster's thread and flow-lock scheduler. It contains eight copies of the
hardened lock bank ``tsu_bank`` and 52 register files, routes on M1 to M7
and leaves M8 and above to the chip. The chip carries four copies, one for
each cluster. Everything an integrator takes is built from the final
databases of both levels by ``make views`` (below), and nothing generated
at full size is kept in the repository.

The figures on this page come from the release 1.5 builds of both grades,
laid out from commit 6e2d0c5, by ``make views``, ``make pin-order`` and
``make insertion-report``, whose inputs are named with their hashes in the
generated tables (Pin order of the engine edges, Clock insertion at the
engine ports) and in each build's ``views/manifest.txt``. The bank's final
files in those builds are those of releases 1.2 and 1.3 byte for byte.

Outline and pins
----------------

The 2,137 signal pins all sit on the north and south edges, on the vertical
layers M5 and M7, with engines 0 to 7 along the north edge and engines 8 to
15 along the south edge, each engine's 125 pins together and in order from
west to east. The clock, reset and test pins are in the middle of the north
edge, and the traffic manager and dispatcher pins in the middle of the south
edge (Arugula-TSU specification, section Floorplan). West and east edges
carry no pins. The port list and the protocol of every port are in the
interface specification (Arugula-TSU interface, section Top ports).

.. table:: Groups of pins on the edges

   =====  ==========================================  ====  ===============
   Edge   Group, west to east                         Pins  x, um
   =====  ==========================================  ====  ===============
   north  engines 0 to 3                              500   0.1 to 130.5
   north  ``clk``, ``rst_n``, test and scan           36    130.8 to 140.0
   north  engines 4 to 7                              500   140.2 to 270.6
   south  engines 8 to 11                             500   0.1 to 122.8
   south  ``tm_`` and ``dsp_``                        101   123.1 to 147.7
   south  engines 12 to 15                            500   147.9 to 270.6
   =====  ==========================================  ====  ===============

``make pin-order`` lists every pin of both edges with its layer and
coordinate (``build/views/tsu_top/pin_order.csv``) and checks the order
above. On the current top all 24 checks pass, and the per-engine table is
in Pin order of the engine edges. The check fails on a copy of the pins
with engines 3 and 4 crossed and ``tm_valid`` moved to the north edge
(``make pin-order-selftest``).

The abstract obstructs M1 to M7 over the whole outline, so every signal
must arrive at its pin on the pin's own layer and track. Pins on M5 are
24 nm wide and 84 nm deep, pins on M7 32 nm wide and 70 nm deep.

Supplies
--------

``VDD`` and ``VSS`` are pins on the top's M7 straps, about 100 of each
net, 0.544 um wide at a pitch of 2.7 um, the two nets 1.35 um apart, each
running the full height of the core. The chip's grid joins them from above M7.
The banks take their supply from these straps through their own M6 pins,
so the chip never connects to a bank directly.

The static drop of 2.5% is split between the levels, since the two add: at
most 1.0% inside a bank and 1.5% at the top (Arugula-TSU specification,
section Power grid). The top's drop is judged with a feed point wherever a
row of the chip grid crosses an M7 strap of its net. The rows of each net
are 40 um apart, the two nets alternate every 20 um, and the rows lie
symmetrically about the die's middle, which gives 1,089 points for VDD and
1,100 for VSS
(``signoff/tsu_top.sources.toml``, written by ``make power-sources``). A chip
grid with coarser rows, or rows that miss a band, gives a larger drop.

.. table:: Static drop

   =====  =====  ==============================================================
   Level  Limit  Last figure
   =====  =====  ==============================================================
   bank   1.0%   0.47%, whole run of the bank
   top    1.5%   cells 0.75% and register files 1.38% (``make ir-cells``)
   top    1.5%   banks' nodes 2.79% (open, see below)
   =====  =====  ==============================================================

These figures come from both levels' sign-off runs of release 1.5 and
``make ir-cells`` on the same build (the top's run checked the drop, though
its timing audits did not end). Inside a bank the two levels add.
By the sign-off figures that is 2.79% at the top's worst bank node (bank 1,
VSS) and 0.47% in the bank, 3.26% against the budget of 2.5%, and 3.05% on
VDD. The top's share there
is the drop solver's reading of each bank's whole current brought in at
one node on the bank's centre line, which crowds it into the few M7
straps next to that line. With M6 near zero resistance (the bank's pins
and the top's own M6 straps), which spreads the current over the bank's
width as the bank itself does, the same node read 1.3 mV (0.19%) on the
release 1.0 layout, and the sum 0.66% (Top static drop and the power grid,
section The released grid). That is an estimate and not a sign-off figure, so the top's row stays open. The register files
and standard cells of the top take no drop from a bank, and their figures
stand against the top's 1.5% alone.

Clock
-----

There is one clock, ``clk``, at the middle of the north edge (x = 130.812
um, M5), rooted with the engines' clock. It runs at 952 ps (1.05 GHz) in
function and 10 ns in scan shift, with 30 ps of setup and 8 ps of hold
uncertainty. A balanced trunk inside the block feeds the banks and the
top's own registers, so the chip delivers the clock to the pin alone.

The insertion from the pin to every flop and memory over both levels may
be at most 640 ps, with a skew of at most 120 ps (Arugula-TSU
specification, section Clock). The flat timing sessions of the insertion
report, with every bank's own netlist and extracted parasitics, measured
these arrivals, midway between early and late:

.. table:: Clock insertion over both levels, functional mode

   ======  ==============  ======  ==========================
   Corner  Insertion, ps   Skew    Top's timing view, ps
   ======  ==============  ======  ==========================
   slow    429.5 to 493.1  63.6    419.9 to 496.8
   fast    258.4 to 304.2  45.7    254.0 to 306.0
   ======  ==============  ======  ==========================

The first two columns are those of ``make flat-timing`` on the build of
release 1.5. The last column is the clock tree path that the top's own Liberty
views of the same build carry (``make views``; the rise arcs of
``min_clock_tree_path`` and ``max_clock_tree_path`` at the smallest input
slew). With the 5% derates applied the other way round to the earliest and
the latest flat arrival (493.1 x 1.05 - 429.5 x 0.95), the slow-corner
spread is 109.7 ps, within the 120 ps. Flat timing's own derated figure,
from the earliest early arrival to the latest late one with no common path
removed, is 123.0 ps, which is above the 120 ps. The limit is judged on the
arrivals midway between early and late (Arugula-TSU specification, section
Clock). The bank's tree grew by about 40 ps in release 1.2,
when each of its clock gates got a buffer behind it.

The insertion at each engine's port registers, least, greatest and mean
at both corners, and the step between neighbouring engines are tabled in
Clock insertion at the engine ports. At the slow corner the registers at
the engines' pins have means between 460.5 and 472.6 ps, the largest step
between neighbours is 8.4 ps and the largest spread over a neighbouring
pair is 27.9 ps. These arrivals matter to the engines because the port
budgets count from the mean arrival over the top's own registers (464.9 ps
slow, 282.5 ps fast).

Reset
-----

``rst_n`` is active low and synchronous. It is registered through R = 4
stages to every bank and every region of the top, so it must be low for at
least R + 1 = 5 cycles. Counted from the first edge that samples it high
as cycle 0, the block leaves reset in cycle R and holds every output but
``scan_out`` low until then. Counted in the same way from the first edge
that samples it low, these outputs may still change until cycle R and are
low from then on. It returns D = 10 lock-class credits to each
engine in cycles R + 1 to R + D, C = 2 completion-class credits in cycles
R + 1 to R + C, and raises ``dsp_skip_ready`` in cycle R + 1. The exact
cycles are given in the interface specification (Arugula-TSU interface,
section Reset).

A reset loses every lock, waiter, completion and credit, so the engines,
the traffic manager and the dispatcher must be reset with the block, and
the engines must be out of reset by cycle R. Each bank then clears its lock
table in 128 cycles and raises ``init_done``. Lock requests wait in the
banks meanwhile, so the chip sees the clear only as latency.

Modes and scan
--------------

.. table:: Modes

   =========  ======  ===========  =============  ==============================
   Mode       Clock   ``scan_en``  ``test_mode``  Constraints
   =========  ======  ===========  =============  ==============================
   ``func``   952 ps  0            0              ``flow/sdc/tsu_top_func.sdc``
   ``shift``  10 ns   timed        1              ``flow/sdc/tsu_top_shift.sdc``
   =========  ======  ===========  =============  ==============================

Both levels are fully scanned with the kit's scan flops, whose reset is
synchronous. The top has 16 chains, from ``scan_in[i]`` to
``scan_out[i]``, each through one of the banks' 16 chains of 3,294 flops
and a sixteenth of the top's own flops, 4,487 or 4,488 flops in all, which
shift in 45 us at 100 MHz. Every chain starts and ends at a flop beside the
scan pins. ``scan_out`` follows the last flop of its chain and is
meaningful in shift only. The order of the flops in each chain, with any
inversions on the way, is traced by the scan shift check of the final
netlists (``make scan-shift-top``), which is not part of the views.

``test_mode`` is set before a scan test and held high through it. The
tester drops ``scan_en`` before each capture edge and raises it after, and
the shift mode times that switch at both levels and both corners. The tester
may change ``scan_en`` from 0 ns to 4.0 ns after a rising edge of ``clk``,
counted like the other port budgets from the mean clock arrival at the
registers, so it is stable for at least 6 ns before the next edge at 100 MHz.
Inside the window the top's paths from ``scan_en`` meet setup and hold at
every scan flop and clock gate, and the bank sees the switch no earlier than
50 ps after the mean, as for its other inputs.

``scan_en`` and ``test_mode`` are constant in function. The functional
timing views still carry a setup arc on ``scan_en`` of about 975 ps at the
slow corner, because the views are written with the test controls free as
in the flow. That arc needs only the shift period, and the chip should hold
``scan_en`` by case analysis in function as the block's own constraints
do.

Port budgets
------------

Budgets count from the mean clock arrival at the registers, as the
sign-off command does, so the clock insertion is common to both sides of a
port. The 30 ps setup uncertainty comes out of the inside share. Every
port may change at the mean arrival (a minimum delay of 0) except the bank's
inputs, which change no earlier than 50 ps after it in both modes. The
bank's hold repair counts on that, and the top holds it: its hold repair
and sign-off see each bank pin's need in the bank's timing views, and the
top's flow pads its own shortest paths into the banks (Arugula-TSU
specification, section Port budgets).

.. table:: Port budgets

   =======================================  ============  ======  ===================================================
   Ports                                    Outside       Inside  Constraints
   =======================================  ============  ======  ===================================================
   bank inputs, all eight placements        524 ps (55%)  428 ps  ``flow/sdc/tsu_bank_func.sdc``, minimum 50 ps
   bank outputs, all eight placements       571 ps (60%)  381 ps  ``flow/sdc/tsu_bank_func.sdc``
   top engine ports (``eng_*``)             380 ps        572 ps  ``flow/sdc/tsu_top_func.sdc``
   top ``tm_*``, ``dsp_*``, reset and test  475 ps        477 ps  ``flow/sdc/tsu_top_func.sdc``
   every port of both levels in shift       4.0 ns        6.0 ns  ``flow/sdc/*_shift.sdc``, bank inputs minimum 50 ps
   =======================================  ============  ======  ===================================================

The bank's budgets follow from its pins. Every bank input goes straight
into a register, so the outside share carries the launch at the spine's
end and a crossing of up to 360 um (3 x 103.7 + 47.5 um to the farthest
bank's edge), 55% of 952 ps, or 524 ps. Every bank output leaves a register
straight to the pin and crosses back to the grant merge's ingress register
at the far end, which needs the larger share of 60%, or 571 ps. The same
set holds in all eight placements, since it is sized for the farthest row
(Arugula-TSU specification, section Port budgets). The flat timing sessions
of the insertion report on the build of release 1.5, over all paths of
both levels in function, give setup slack of +75.0 ps at the slow corner
and hold slack of +5.0 ps at the fast corner.

The engines abut the block, so an engine port leaves them 380 ps and the
block 572 ps. The traffic manager, the dispatcher, reset and the test
ports get 475 ps. Drivers and loads are set in the same SDC: a ``BUFx4`` drives
every input, ``eng_*`` and ``scan_out`` outputs see 4 fF, and ``tm_*`` and
``dsp_*`` outputs 10 fF.

The SDCs take the reference of their budgets from the sign-off command's
procedure (``at_mean_arrival``), which picks the register whose clock arrival
is nearest the mean. A tool without that procedure must be given the
``-reference_pin`` of each budget by hand.

Duties of the engines and the dispatcher
----------------------------------------

The block relies on the other side for these rules (Arugula-TSU
interface, section Duties of the other side). The ports catch only a
second waited request and a malformed word, which they answer with kind 5.
A thread that breaks the lock order can deadlock, an engine that keeps its
grant buffers stops its own grants, and a completion outside the window is
dropped with an error.

* Each engine's grant buffer holds G = 32 + D + C = 44 grants, and the
  engine frees a buffer (``eng_gnt_credit``) whenever a thread takes its
  grant, whatever its request side is doing. The block's count starts at 44
  in reset, and the engine sends no start-up pulses.
* A thread that holds several locks takes them in increasing order of
  (bank, lock index). The hash is part of the interface: with k0 =
  key[12:0], k1 = key[25:13], k2 = key[38:26] and k3 = {4'b0000,
  key[47:39]}, h = k0 ^ k1 ^ k2 ^ k3, the bank is h[2:0] and the lock index
  h[12:3] (Arugula-TSU interface, section Key hash).
* A thread has at most one acquire or configuration access outstanding.
* Request words keep their reserved bits at zero.
* The dispatcher dispatches or skips sequence number s only after
  ``dsp_retire_`` has reported s - 512, or, after a write of the sequence
  base B, at once for B to B + 511, so every packet in flight fits the
  reorder buffer's window of 512. It skips only numbers that no engine will
  complete.

The 1.2 GHz grade
-----------------

The 1.2 GHz grade is the same block at 833 ps. Its outline,
pins (in place, layer, shape and order), supplies, bank placement, modes,
reset and scan are those of the 1.05 GHz grade above, so either drops into
the same chip floorplan. ``make views GRADE=1200`` builds its hand-off into
``build/1200/views`` in the same form, with the constraints
``tsu_bank_1200_func.sdc`` and ``tsu_top_1200_func.sdc`` in place of the
functional ones. ``make pin-compare GRADE=1200`` shows the pins of both
levels equal to the 1.05 GHz grade's, and ``make insertion-report
GRADE=1200`` writes Clock insertion at the engine ports for the grade.

.. table:: Port budgets of the 1.2 GHz grade in the func mode

   =======================================  ============  ======  ===================================================
   Ports                                    Outside       Inside  Constraints
   =======================================  ============  ======  ===================================================
   bank inputs, all eight placements        458 ps (55%)  375 ps  ``flow/sdc/tsu_bank_1200_func.sdc``, minimum 50 ps
   bank outputs, all eight placements       500 ps (60%)  333 ps  ``flow/sdc/tsu_bank_1200_func.sdc``
   top engine ports (``eng_*``)             380 ps        453 ps  ``flow/sdc/tsu_top_1200_func.sdc``
   top ``tm_*``, ``dsp_*``, reset and test  475 ps        358 ps  ``flow/sdc/tsu_top_1200_func.sdc``
   =======================================  ============  ======  ===================================================

The engines' and the other neighbours' outside shares are theirs and do
not change with the grade. The shift mode is the 1.05 GHz grade's.

.. table:: Clock of the 1.2 GHz grade over both levels, functional mode (release 1.5 build)

   ======  ==============  ======  ===============
   Corner  Insertion, ps   Skew    Skew, derated
   ======  ==============  ======  ===============
   slow    421.1 to 478.3  57.2    114.0
   fast    248.0 to 294.0  46.0    79.9
   ======  ==============  ======  ===============

At the workload the grade's top draws 658.9 mW, of which the banks take
8 x 71.8 mW, about 9% more current from the chip's grid than the 1.05 GHz
grade. Flat timing over both levels gives setup slack of +39.5 ps at the
slow corner and hold slack of +5.3 ps at the fast corner. The grade's
open items are those of the 1.05 GHz grade, with its own figures: the
top's drop at the banks' nodes reads 2.78% and 3.01%, and the routed bank 62.65%
against 62%.

Changes for the chip since release 1.3
--------------------------------------

Release 1.4 changed the top's configuration registers, by a functional ECO
on the released top of each grade. Register 3 keeps the sequence number of
the first completion or skip in error since error status bits 4 to 6 were
last all clear, where it kept the last one before, and register 4 (read,
write one to clear) holds bit b set by a parity error of bank b. An access
to address 4 is answered with data, where it was an error up to release
1.3, so a read of address 4 tells the releases apart.

Release 1.5 lays out both grades' tops again from RTL that holds that
change and two repairs. A write of the sequence base now waits four cycles
before it is decided, so that a completion sent up to five cycles after it
blocks it as a skip does, and its answer leaves four cycles later than
another access's. The shift mode times ``scan_en``'s switch against the
tester's window in Modes and scan. The rules for software are in the
Interface's Configuration registers section.

Nothing else changes for the chip: outline, pins (``make pin-compare``
against release 1.2's, 638 bank and 2,144 top items equal at both grades),
supplies, modes, reset, the bank and its views, the latency of 9 cycles at
every bank and the rates. The top's netlist, clock tree and scan chains are
new in release 1.5, so its views, Clock insertion at the engine ports and
the test patterns of each grade must be taken again from its build. Each of
the 16 chains holds 4,487 or 4,488 flops, and the order is traced by
``make scan-shift-top``.

Views and how they are built
----------------------------

``make views`` builds both folders below from the final databases and
checks the GDS merge last, so that a failing check still leaves every other
view in place. Each output is redone when the content of its inputs
changes, since the make include hashes the final files by name (it never
starts a stage of the flow). A copy is refused if the file changed while it
was copied, and ``build/views/manifest.txt`` lists every view with its
hash.

.. table:: Views in build/views

   ===============================  ===========================================================
   File                             Source
   ===============================  ===========================================================
   ``tsu_bank/tsu_bank.gds``        the bank's final GDS, kit cells merged in
   ``tsu_bank/tsu_bank.lef``        the abstract that the top's flow reads, copied
   ``tsu_bank/tsu_bank_slow.lib``   the slow timing view that the top's flow reads, copied
   ``tsu_bank/tsu_bank_fast.lib``   the fast timing view that the top's flow reads, copied
   ``tsu_bank/tsu_bank.v``          the bank's final netlist
   ``tsu_bank/tsu_bank.spef``       the bank's extracted parasitics
   ``tsu_bank/tsu_bank_*.sdc``      the bank's constraints of both modes
   ``tsu_top/tsu_top.gds``          the top's final GDS with the bank's layout merged in
   ``tsu_top/tsu_top.lef``          abstract of the final top database
   ``tsu_top/tsu_top_slow.lib``     slow timing view of the final top database and parasitics
   ``tsu_top/tsu_top_fast.lib``     fast timing view of the same
   ``tsu_top/tsu_top.v``            the top's final netlist, fill cells left out
   ``tsu_top/tsu_top.spef``         the top's extracted parasitics
   ``tsu_top/tsu_top_*.sdc``        the top's constraints of both modes
   ``tsu_top/pin_order.csv``        ``make pin-order``
   ``insertion.csv``                ``make insertion-report``
   ===============================  ===========================================================

The abstracts and timing views of both levels are made in the same way, by
``flow/scripts/views.tcl`` in one session a corner, because with several
corners loaded the fast view takes the slow corner's clock-to-output and
hides hold misses. The sessions read the functional SDC without its
``set_driving_cell`` and ``set_timing_derate`` lines. A driver on the clock
port would be counted into every arc, and the derates belong to whoever
times the view. The abstract is written with every used layer obstructed.
The top's views are written from its final database and parasitics with the
bank's own views standing for the banks, which is also how the top's flow
and sign-off see them. The bank's typical view, which sign-off of the top
reads as well, is not part of the hand-off, and the top has none.

The GDS check (``make gds-check``) opens each level's GDS and compares
every kit cell with the kit's own layout, the bank cell and the cells under
it with the bank's own GDS, and counts the placements of the banks (8) and
of the register files (6 a bank, 52 in the top). The register files have no
layout in the kit and stay empty cells, which is checked as well. The bank's GDS passes all four checks and the top's all seven in the
release build. A block's copies of cells that the top has drawn already go
in once, and a via of the bank that shares its name with a different via
of the top keeps its own drawing under a new name. The check fails
on a small top with one kit cell drawn twice and a register file drawn
(``make gds-check-selftest``).

Estimates
---------

The kit's register file ``fakeregfile_128x64`` has a typical view only, and
its layout is an empty cell. Every figure that rests on it is an estimate:
timing into and out of the 52 memories (the bank's lock and waiter tables
and the top's reorder buffer), the bank's NEXT-to-NEXT path of about 450 ps
at the slow corner, the clock arrivals at the memories, their power (5 mW
each in the power check) and with it the static drop. The block's SDCs
give the memories' arcs twice the derate of the other cells (0.90 and
1.10). The timing views are written without derates, so inside the views
the memories' arcs are the typical ones, and the chip's derate then treats
them like every other arc of the model.

Open items
----------

The sign-off open items list (``signoff/pending``) holds what is open, with
its figures. For release 1.2 (``doc/release.rst``) it names two items. The
top's static drop reads 2.58% on VDD and 2.79% on VSS at the banks' own
nodes, where the drop check brings each bank's whole current in at the
bank's centre line, while the top's standard cells read at most 0.75% and
the register files 9.7 mV (1.38%). The routed bank stands at 62.03%
utilization against the planned 62%, with 8 hold cells. To these the views add that no check
compares the top's Liberty views with flat timing, or its LEF with its GDS.

Releases
========

Release 1.5
-----------

Release 1.5 of Arugula-TSU mends the write of the sequence base and the
timing of scan enable, and lays out both grades' tops again. Its layouts
come from commit 6e2d0c5. Later commits add an own check of the paths from
``scan_en``, records and documents. ``rtl/`` and ``tb/`` now hold release
1.4's register change as well, so the functional ECO of release 1.4 is no
longer needed. Its patch, stage, checks and configurations stay in the
tree outside the build and CI, and run at commit d14cf88.

What changed for software and the chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A write of the sequence base waits four cycles before it is decided, so
  its answer leaves four cycles later than another access's. A completion
  that enters its port register, or a skip that is taken, no later than
  cycle w + 5 blocks a write that entered in cycle w. Up to release 1.4 a
  completion sent one to four cycles after the write was not seen, the
  write was taken, and the completion was judged against the new window and
  lost. The rule is in the Interface's Configuration registers section.
* The tester may move ``scan_en`` from 0 ns to 4.0 ns after a rising edge of
  ``clk`` (Integration notes, Modes and scan), and the shift mode of both
  levels times that switch at both corners.
* Registers 3 and 4 behave as in release 1.4.
* The top's netlist, clock tree and scan chains are new at both grades, so
  its views, the insertion report and the test patterns must be taken again.
  Outline, pins, supplies, modes, latency, rates and the bank do not change.

How it was made
~~~~~~~~~~~~~~~

The completion stage holds a base write in its output registers for four
cycles and takes no other access meanwhile, ``cfg_busy`` is registered
every cycle and also counts the last lane register, and the reorder buffer
counts a skip from the fourth stage of its delay on. The top bench gains
the run ``base_race``, which fails on the previous RTL and passes on this
one. Both shift SDCs now hold ``test_mode`` alone, and the top's flow keeps
the hold check of ``scan_en``, so repair pads its paths. The bank's flow
already timed ``scan_en``, and its final files at both grades are byte for
byte those of releases 1.2 and 1.3. The record is Release 1.5: the sequence
base write and scan enable's switch.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - 1.05 GHz
     - 1.2 GHz
   * - Runs
     - bank and top, each a whole run with ``--record`` on the build of
       commit 6e2d0c5, 2026-12-25; the bank under ``--release`` and the top
       again with patience 5, 2026-12-26, on the same build
     - the same
   * - Verdict of the bank
     - SIGNOFF PASS, 28 passed; SIGNOFF PASS, 29 passed, under ``--release``
     - SIGNOFF PASS, 28 passed; SIGNOFF PASS, 29 passed, under ``--release``
   * - Verdict of the top
     - none. 2026-12-25: SIGNOFF FAIL, since sdc, exceptions, constrained and
       clocks ended in ERROR when the two timing audits passed the
       180-minute time-out; 24 passed, ir open on its tool row.
       2026-12-26 (patience 5): stopped after 4 hours 12 minutes, the shift
       audit unable to end within 300 minutes; 21 checks had passed, ir open.
       2026-12-26, audit checks on tool rows (patience 3): SIGNOFF OPEN, 24
       passed, open: ir, sdc, exceptions, constrained, clocks
     - none, in the same way (2026-12-26: stopped after 4 hours 1 minute,
       21 passed, ir open). 2026-12-26, audit checks on tool rows:
       SIGNOFF OPEN, 24 passed, open: ir, sdc, exceptions, constrained,
       clocks
   * - Setup, slow / hold, fast (top's sign-off)
     - +86.0 / +5.8 ps (release 1.4: +107.0 / +8.4)
     - +40.3 / +2.1 ps (release 1.4: +34.0 / +2.2)
   * - Flat setup / hold over both levels
     - +75.0 / +5.0 ps
     - +39.5 / +5.3 ps
   * - Paths from ``scan_en`` in shift, fast-corner hold (top / bank)
     - +113.3 / +71.2 ps, 19,475 and 6,778 endpoints
     - +28.9 / +61.4 ps, 19,475 and 6,778 endpoints
   * - Power at the workload
     - 610.4 mW
     - 658.9 mW
   * - Drop at the banks' nodes (VDD / VSS)
     - 2.58% / 2.79%
     - 2.78% / 3.01%
   * - Mutants caught (top)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The project's own checks passed on both grades' builds: flat timing 20 of 20
(insertion 493.1 and 478.3 ps, skew 63.6 and 57.2 ps, 123.0 and 114.0 ps
derated with no common path removed), SLVT 2.4% and 4.6%, scan shift of all
16 chains (4,487 or 4,488 flops), reset-x, ir-cells (register files 9.7/7.9
and 8.8/7.0 mV, cells 5.2/5.2 and 5.6/5.6 mV), pin order, pin comparison
(638 and 2,144 items), results (0 of 31 rows missed on the RTL and the final
netlists), the paths from ``scan_en``, and the views with the GDS check (7
of 7). Constraint coverage (``make constraints-check``, added on
2026-12-26 and run on the same builds) passed 70 of 70 at each grade: port
registers within +25.2 and +21.1 ps of the mean clock arrival, clock pin
slew 38.1 and 47.2 ps at the typical corner.

Open items
~~~~~~~~~~

* Neither top is signed off. The whole runs of 2026-12-25 ended in SIGNOFF
  FAIL because their timing audits passed the 180-minute time-out of
  patience 3, and the four checks that read them ended in ERROR. The runs
  of 2026-12-26, with patience 5, were stopped after four hours. Own timing
  sessions on the 1.05 GHz layout put the audits at about 4.5 hours (func)
  and 7 hours (shift), beyond any run that a session can hold: each audit
  searches the paths from every one of the 1,603 inputs alone, twice and on
  one thread, and one search takes 4.5 to 6.0 s in func and about 8 s in
  shift. The four checks (sdc, constrained, exceptions, clocks) are open on
  tool rows at both grades, ``make constraints-check`` stands in for them,
  and the tops' configurations are back at patience 3. So run on
  2026-12-26, both tops gave SIGNOFF OPEN, 24 passed, open: ir and the four
  audit checks, each on its tool row. The record (Release 1.5: the sequence base
  write and scan enable's switch) gives the audits' pace and the
  measurements.
* The drop at the banks' own nodes at both grades (tool rows ``tsu_top:ir``
  and ``tsu_top_1200:ir``, the same cause as before).
* The routed bank's utilization at both grades, as in releases 1.2 and
  1.3.
* Flat timing's derated skew at 1.05 GHz, 123.0 ps with no common path
  removed, is above 120 ps. The specification judges skew on arrivals
  midway between early and late, 63.6 ps.

Release 1.4
-----------

Release 1.4 of Arugula-TSU changes two configuration registers of the top
by a functional ECO on the released top of each grade. It rests on commit
ad988a6. Later commits are documents and records. ``rtl/``, ``tb/`` and the
flow of both grades are those of releases 1.2 and 1.3, so make still
rebuilds the released databases, and the change lives in
``eco/release-1.4.patch`` and in the ECO stage ``make eco``.

What changed for software
~~~~~~~~~~~~~~~~~~~~~~~~~

* Register 3 keeps the sequence number of the first completion or skip in
  error since error status bits 4 to 6 were last all clear, in place of the
  last one.
* Register 4 (new, read, write one to clear) has bit b set by a parity
  error of bank b. An access to address 4 is no longer an error, so a read
  of it tells the releases apart.

The races, the reset values and the clear sequence are in the Interface's
Configuration registers section, marked release 1.4. Ports, pins, modes,
latency, rates, the bank and its views do not change. The scan chains that
take the eight new registers grow by one to seven flops, and the test
patterns must be made again (Integration notes, Release 1.4).

How it was made
~~~~~~~~~~~~~~~

``make eco`` checks the released start against committed digests, applies
the patch to copies of the sources, synthesizes the patched top, finds the
changed registers' cones by simulation against the start netlist, and takes
the new cones into the released routed database with every start cell
held. The new registers sit beside their neighbours on their clock leaves
and scan chains, only the new paths are repaired (hold margins of 12 ps and
10 ps from the released trees), and the change is routed incrementally,
filled, extracted and merged into GDS, in about two and a half minutes a
grade. The record is Functional ECO of release 1.4, and a fresh review of
the change is in the Design review.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - 1.05 GHz
     - 1.2 GHz
   * - Run
     - whole run, ``make signoff SIGNOFF_FLAGS=--record`` from a clean
       checkout, 2 hours 56 minutes
     - whole run stopped by the memory limit after 21 checks, beside the
       1.05 GHz run, and the other checks run with ``--only`` on the same
       build
   * - Verdict of the ECO'd top
     - SIGNOFF OPEN, 28 passed, ir open on its tool row
     - none from one run; every check that ran passed but ir, open on its
       tool row; the four timing audits and the routing check had not ended
       when the release was recorded
   * - Frozen (keeps and exceptions)
     - pass: 136 cells added, 39 removed, 0 resized, 0 moved, 724 nets
       rerouted
     - pass: 173 cells added, 44 removed, 0 resized, 0 moved, 649 nets rerouted
   * - Equivalence with the patched RTL (equiv, rtl, ``make eco-equiv``)
     - pass
     - pass
   * - Setup, slow / hold, fast (sign-off)
     - +107.0 / +8.4 ps (release 1.2: +110.2 / +5.8)
     - +34.0 / +2.2 ps (release 1.3: +33.7 / +1.7)
   * - Flat setup / hold over both levels
     - +85.7 / +5.0 ps
     - +32.2 / +5.3 ps
   * - Power at the workload
     - 609.6 mW
     - 660.0 mW
   * - Drop at the banks' nodes (VDD / VSS)
     - 2.58% / 2.79%
     - 2.78% / 3.01%
   * - Mutants caught (top)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - The bank
     - final files byte for byte release 1.2's, SIGNOFF PASS (27 passed,
       lock not applicable in the clone), release 1.2's figures stand
     - final files byte for byte release 1.3's, SIGNOFF PASS (27 passed,
       lock not applicable in the clone), release 1.3's figures stand

The project's own checks passed on both ECO'd tops: flat timing 20 of 20
(insertion 488.7 and 478.2 ps, skew 59.5 and 58.3 ps, 118.9 and 115.1 ps
derated), SLVT 1.7% and 4.3%, scan shift of all 16 chains, the chain
comparison with the start (44 of 44), reset-x, ir-cells (register files
9.7/7.9 and 8.8/7.0 mV, cells 5.2/5.2 and 5.7/5.8 mV), pin order, pin
comparison (638 and 2,144 items), results (0 of 31 rows missed on the
patched RTL and the ECO netlists), equivalence with the patched RTL, and the
views with the GDS check (7 of 7).

Open items
~~~~~~~~~~

* The drop at the banks' own nodes at both grades (tool rows
  ``tsu_top_eco:ir`` and ``tsu_top_1200_eco:ir``, the same cause as
  before).
* The routed bank's utilization at both grades, as in releases 1.2 and
  1.3.
* The 1.2 GHz ECO'd top has no verdict from one whole run, and its timing
  audits and routing check have not been seen to end. A whole run of
  ``signoff/tsu_top_1200_eco.toml`` alone takes about two hours.
* The lock check was not applicable in the release clones, which had no
  copy of the lock beside them, and passed in runs of its own on both.

Release 1.3
-----------

Release 1.3 of Arugula-TSU adds a 1.2 GHz grade of the block (period
833 ps) that drops into the same chip floorplan. It rests on commit
1937227. Its sign-off run was made by ``make signoff GRADE=1200
SIGNOFF_FLAGS=--record`` from a clean checkout with an empty build folder,
and added the grade's rows to ``runs/signoff.csv`` and its lines to
``runs/excerpts/``. Later commits change the scan shift self-test's expected message (below), documents, records and the layout pictures, drawn from the same layouts. The RTL and the benches under ``tb/`` are
those of release 1.2, and the 1.05 GHz grade's layouts are unchanged, so
its release 1.2 figures stand (below).

What the grade is
~~~~~~~~~~~~~~~~~

The same RTL, cycle for cycle, in the same outline, with the same pins,
memories, channels and layers. ``make GRADE=1200`` builds it into
``build/1200`` with its own constraints, sign-off configurations
(``tsu_bank_1200``, ``tsu_top_1200``) and the settings of
``flow/grade_1200.mk``. The outside port delays stay 380 ps at the engine
ports and 475 ps at the others, so the top's inside share falls by the
whole 119 ps. The bank keeps its 55% and 60% split, now 458 and 500 ps.
Latency, the hot-lock rate and the workload's rates per 1,000 cycles are
those of the 1.05 GHz grade, 14% more per second.

What changed
~~~~~~~~~~~~

Nothing in the RTL. Release 1.2's layouts timed at 833 ps missed by
23.5 ps in the bank and 8.8 ps at the top, all of it logic inside a cycle,
and rebuilt for the period both levels met it (1.2 GHz grade closure). The
grade's own settings are these.

* The top's stages after routing read the constraints again once the
  extracted wires are loaded, so that the port budgets count from a
  register picked as sign-off picks it. Picked before any wire, the
  reference cost the engine inputs 7.3 ps of hold at sign-off, and the
  first trial failed hold by 0.5 ps.
* The top's hold trim keeps a margin for each class of endpoint, from the
  gap between the flow's extraction and sign-off's measured on three
  layouts (``make hold-gap``): 12 ps at bank pins, 10 ps at registers and
  input ports, 9 ps at scan inputs and 4 ps at memory pins and output
  ports, in place of 12 ps everywhere.
* The top estimates its clock wires on M7, where the routed tree runs.
  On M5 the estimate read the top's registers 45 ps and the banks' pins
  34 ps late, and the two levels came out 40 ps apart after routing.
* The top's register files get M5 straps at 1.08 um in place of 2.16 um,
  which takes their drop from about 10.5 mV at the grade's power to
  8.8 and 7.0 mV. Global routing may then leave up to eight gcell edges one track
  over beside them, which the detailed router clears.

Shared scripts take these as options, and the 1.05 GHz grade does not set
them. Rebuilt from commit 1937227 in an empty folder, the 1.05 GHz grade's
final DEFs, netlists, parasitics, GDS, LEF and Liberty views are byte for
byte those of release 1.2. New checks and tools: ``make pin-compare``
(the pins of both levels against references from release 1.2, with a
self-test), ``make hold-gap`` and ``make setup-classes``.

.. table:: The two grades

   ===========================================  ============  ============
   Figure                                       1.05 GHz      1.2 GHz
   ===========================================  ============  ============
   release                                      1.2           1.3
   bank setup slack, slow (sign-off)            +95.5 ps      +45.6 ps
   bank hold slack, fast (sign-off)             +4.8 ps       +4.7 ps
   bank cells, routed                           14,692        15,330
   bank utilization, placed / routed            61.6 / 62.0%  62.0 / 62.7%
   bank power, workload                         66.64 mW      71.78 mW
   bank static drop                             0.47%         0.51%
   top setup slack, slow (sign-off)             +110.2 ps     +33.7 ps
   top hold slack, fast (sign-off)              +5.8 ps       +1.7 ps
   top hold cells                               6,386         5,451
   top cells, routed                            80,304        81,052
   flat setup slack, slow                       +85.7 ps      +32.9 ps
   flat hold slack, fast                        +5.0 ps       +5.3 ps
   clock insertion, slow                        488.7 ps      477.8 ps
   clock skew, slow (derated)                   59.4 (118.9)  58.3 (115.1)
   SLVT, bank / top                             0.3 / 1.7%    0.5 / 4.3%
   top power, workload                          609.6 mW      660.0 mW
   top drop at the banks' nodes                 2.58%, 2.79%  2.78%, 3.01%
   mutants caught, top                          29 and 19     29 and 19
   top's whole sign-off run                     144 min       123 min
   ===========================================  ============  ============

What is signed off
~~~~~~~~~~~~~~~~~~

The grade's bank, ``tsu_bank_1200``, gives SIGNOFF PASS in the whole run
(28 checks passed, the rest not applicable), and again in ``signoff run
signoff/tsu_bank_1200.toml --release`` on the same build with its own
``--out`` (29 checks). Setup slack is +45.6 ps at the slow corner, on the
NEXT memory's read into P2, and hold slack +4.7 ps at the fast corner. The
static drop is 0.51% against its 1.0% and the workload power 71.78 mW. Its
mutant check caught 30 of 30 and 20 of 20, and coverage is 100% of lines
and branches.

The grade's top, ``tsu_top_1200``, is not signed off. Its whole run gives
SIGNOFF OPEN: 28 checks passed, among them slack, drc, lvs, routing,
gatesim, power, mutants (29 of 30 and 19 of 20, survivors 7 and 99 as at
1.05 GHz), coverage (100% of lines and branches) and the timing audits
behind clocks, constrained, sdc and exceptions, and ir is open on its
pending row, whose figures are the run's own. Setup slack is +33.7 ps at
the slow corner, from ``dsp_skip_valid`` to a clock gate of the reorder
buffer, and hold slack +1.7 ps at the fast corner, on an engine input. The
workload draws 660.0 mW and gives 7,660.8 lock operations and 1,000
releases per 1,000 cycles, with latency 9 to 9 cycles. The top's run took
about 123 minutes at ``-j 8`` and the whole ``make GRADE=1200 signoff``
2 hours 18 minutes. No ``--release`` run was made at the top, since an
item is open there.

The project's own checks pass on the same build, each beside a self-test
that fails on a bad input: flat timing 20 of 20 (setup +32.9 ps, hold
+5.3 ps, insertion 477.8 ps, skew 58.3 ps), SLVT 0.5% and 4.3%, every scan
chain shifted, reset from an unknown state, the floorplan and scan checks,
the static drop at the top's standard cells (5.7 and 5.8 mV) and register
files (8.8 and 7.0 mV, 1.26% and 1.00%), the pin order, the pins against
release 1.2's (638 and 2,144 items), the GDS merge, and the latency and
hot-lock runs on the RTL and the final netlists (0 of 31 rows missed). The
scan shift self-test of that run failed on its own expected message: in
this bank the hundredth scan flop, whose SI the bad copy ties low, heads a
chain, and the trace reported the cut at ``scan_in`` where the self-test
looked for it after an element. The check failed the bad copy as it
should. Commit 1eea291 lets the self-test take either place of the cut, and
on the same build it passes at both grades. The final DEFs of both levels
are the same files as those of the build ``grade-1200-m7-clock``, from which
the open items' figures were taken before the run. CI on a clean clone of
commit 1937227, beside the run, passed 32 steps in 21 minutes.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - The grade's top static drop (sign-off's ``ir``)
     - 2.78% on VDD and 3.01% on VSS (19.5 and 21.1 mV) at the banks' nodes, against 1.5%
     - As at 1.05 GHz, the drop check takes each bank's whole current in at
       one node at the bank's centre line. Every other supply pin is within
       1.5% (``make ir-cells GRADE=1200``: register files 8.8 and 7.0 mV, standard cells 5.7 and 5.8 mV).
   * - The grade's bank utilization after routing
     - 62.65% against 62% (62.0% placed)
     - Setup repair at 833 ps takes 638 more cells than at 1.05 GHz, in the
       outline that both grades share. Not attempted further.
   * - The 1.05 GHz grade's items
     - as in release 1.2
     - The top's drop at the banks' nodes was run again on the release 1.2
       layout, with the same figures (2.58% and 2.79%) and cause.

Weaknesses found along the way: the top's hold margins by class follow the
tree they were measured on, and the release layout drops more than its
margin at input ports (10.9 ps against 10) and memory pins (10.0 ps
against 4), where sign-off reads hold +1.7 ps and +5.3 ps. The derated flat skew of 115.1 ps leaves 4.9 ps to the limit. The
top's hold of +1.7 ps at sign-off sits on an engine input, where the flow
read 10 ps. Sign-off's drop check took the banks at zero power in runs
whose bank run was not on the same GDS, so a grade's top is judged for
drop only beside its own bank's whole run.

Release 1.2
-----------

Release 1.2 of Arugula-TSU rests on commit c794b54. Its sign-off run was
made by ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout with
an empty build folder, as for the earlier releases, and renewed
``runs/signoff.csv`` and ``runs/excerpts/``. Later commits change only
documents, records and the layout pictures, which were drawn from the same
layouts. The RTL and the benches under ``tb/`` are those of release 1.1.

What changed
~~~~~~~~~~~~

This release recovers the bank's area and power at their cause (Bank area
recovery, Bank aim gap).

* The bank's stages from placement on, and the timing views of both
  levels, aim their timing at sign-off's reading by the libraries' tables
  on one extraction, as the top's stages from the clock tree on did. The
  layout tool's full aim had read the bank's memory pins 28.5 to 47.0 ps
  short of sign-off for hold and its setup about 70 ps short, and repair
  padded and upsized for it. ``make aim-gap`` measures the readings.
* Hold repair in the bank stops padding ends that already meet hold, and a
  new stage, ``make bank-trim``, takes surplus hold cells out of the routed
  bank at both corners with 5 ps in hand and times the shift mode. It runs
  the top's trim script.
* Each of the bank's memories is clocked about 20 ps ahead of the
  registers' mean (19 to 32 ps), so that the memory inputs' 50 ps of hold
  costs no cell. In the flow's reading it cost no setup.
* The bank's tree builder takes no double-width DC clock gates, which took
  130 um2 of the bank, and aims the clock-pin slew at 60 ps at the slow
  corner (42 ps at the typical corner by sign-off, against its 60 ps).
* The bank's scan order after the tree visits the leaves of a run in the
  order of the clock tree.
* The top's placement gives back a port buffer that setup repair took
  out, and the top's ECO and trim stages keep 12 ps of hold in hand, since
  sign-off's own extraction read an engine input 6.8 ps below the flow's
  reading with 8 ps.

.. table:: Release 1.1 and 1.2

   ===========================================  ============  ============
   Figure                                       Release 1.1   Release 1.2
   ===========================================  ============  ============
   bank setup slack, slow (sign-off)            +132.0 ps     +95.5 ps
   bank hold slack, fast (sign-off)             +7.7 ps       +4.8 ps
   bank hold cells                              1,351         8
   bank cells, routed                           16,191        14,692
   bank utilization, placed                     61.8%         61.6%
   bank utilization, routed                     64.2%         62.0%
   bank power, workload                         67.33 mW      66.64 mW
   bank static drop                             0.47%         0.47%
   top setup slack, slow (sign-off)             +139.1 ps     +110.2 ps
   top hold slack, fast (sign-off)              +2.4 ps       +5.8 ps
   top hold cells                               4,077         6,386
   top cells, routed                            78,609        80,304
   chip cells, top and eight banks              208,137       197,840
   flat setup slack, slow                       +123.5 ps     +85.7 ps
   flat hold slack, fast                        +5.0 ps       +5.0 ps
   clock insertion, slow                        466.3 ps      488.7 ps
   clock skew, slow                             59.1 ps       59.4 ps
   top power, workload                          615.3 mW      609.6 mW
   mutants caught, bank                         30 and 20     30 and 20
   mutants caught, top                          29 and 19     29 and 19
   top static drop at the banks' nodes          2.61%, 2.82%  2.58%, 2.79%
   top's whole sign-off run                     133 min       144 min
   ===========================================  ============  ============

Setup at sign-off fell by 36.5 ps at the bank, the full aim's pessimism
that placement and the tree no longer repair for, and by 28.9 ps at the
top, whose worst path now runs from ``tm_ready`` to a clock gate of the
reorder buffer. Both stay positive. The bank's own cells draw 1.94 mW against 2.63 mW, the
clock 0.93 mW of it against 1.59, and its register files 64.70 mW as
before. The top gained 1,695 cells, most of them hold cells for its
12 ps margin, and the chip lost 10,297.

What is signed off
~~~~~~~~~~~~~~~~~~

The bank, ``tsu_bank``, gives SIGNOFF PASS in the whole run (28 checks
passed, the rest not applicable), and again in ``signoff run
signoff/tsu_bank.toml --release`` on the same build with its own ``--out``
(29 checks). Setup slack is +95.5 ps at the slow corner, hold slack +4.8 ps
at the fast corner, the static drop 0.47% against its 1.0%, and the
workload power 66.64 mW. Its mutant check caught 30 of 30 and 20 of 20.

The top, ``tsu_top``, is not signed off. Its whole run gives SIGNOFF OPEN:
28 checks passed, among them slack, drc, lvs, routing, gatesim, power,
mutants (29 of 30 and 19 of 20, survivors 7 and 99 as before), coverage
(100% of lines and branches) and the timing audits behind clocks,
constrained, sdc and exceptions, and ir is open on its pending row, whose
figures are the run's own. Setup slack is +110.2 ps at the slow corner and
hold slack +5.8 ps at the fast corner, on an engine input; the workload
draws 609.6 mW and gives 7,660.8 lock operations and 1,000 releases per
1,000 cycles. The top's run took 144 minutes at ``-j 8``, and the whole
``make signoff`` 2 hours 51 minutes. No ``--release`` run was made at the
top, since an item is open there.

The project's own checks all pass on the same build, each beside a
self-test that fails on a bad input: flat timing 20 of 20 (setup +85.7 ps,
hold +5.0 ps, insertion 488.7 ps, skew 59.4 ps), SLVT 0.3% and 1.7%, every
scan chain shifted, reset from an unknown state, the static drop at the
top's standard cells (5.2 and 5.2 mV) and register files (9.7 and 7.9 mV,
1.38% and 1.13%), the pin order, the GDS merge, and the latency and
hot-lock runs on the RTL and the final netlists (0 of 31 rows missed). The
final DEFs of both levels are the same files as those of the build from
which the open items' figures were taken before the run.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Top static drop (sign-off's ``ir``)
     - 2.58% on VDD and 2.79% on VSS (18.1 and 19.6 mV) at the banks' nodes, against 1.5%
     - The drop check takes a bank's whole current in at one node at the
       bank's centre line, where it crowds through the bank's M6 pins into
       the nearest M7 straps. Every other supply pin is within 1.5%
       (``make ir-cells``: register files 9.7 and 7.9 mV, standard cells
       5.2 and 5.2 mV). Tried again in this release, with the same cause.
   * - Bank utilization after routing
     - 62.03% against 62% (61.6% placed)
     - The third attempt, after the tree and lane trials of release 1.0 and
       the input budget of release 1.1. The bank keeps 8 hold cells, and
       what stands between the placed and the routed figure is the clock
       tree, 169 buffers behind the clock gates (39 um2) that the tree
       builder sizes for its slew aim. The last 2.6 um2 were not found
       (Bank area recovery).

Release 1.1
-----------

Release 1.1 of Arugula-TSU rests on commit 1734635. Its sign-off run was
made by ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout with
an empty build folder, as for release 1.0. The figures of both runs are in
``runs/signoff.csv`` and the runs' lines in ``runs/excerpts/``. Later
commits change only documents, records and the layout pictures, which were
drawn from the same layouts. The RTL under ``rtl/`` is the same as in
release 1.0; only the register file's simulation model changed.

What changed
~~~~~~~~~~~~

* Parity errors are now exercised. The register file's simulation model
  inverts one stored bit at a chosen read when a bench arms it from a
  package of the bench (``tb/tsu_fault_pkg.sv``). The ``errors`` runs of
  both benches read a faulty NEXT entry on a handoff and faulty lock words
  on an acquire and a release, and check ``err_parity`` at the bank and
  error status bit 2 and its clear at the top. The two mutants that
  survived for want of such a run, 104 in the bank and 6 at the top, are
  now caught (Mutant survivors at both levels; Parity error injection).
  The interface states what an operation that meets the error does.
* Bank inputs change no earlier than 50 ps after the mean clock arrival,
  derived from the top's arrivals at the bank pins (Arugula-TSU
  specification, section Port budgets). The bank's input ports went from
  777 hold cells to 31.
* The top's stages from the clock tree on aim their timing at sign-off's
  reading of the top, hold repair no longer pads ends that already meet
  hold, and a new stage takes surplus hold cells out of the routed top on
  extracted timing (Top hold trim).
* ``make ir-cells`` judges the register files' supply pins as well as the
  standard cells', and the drop at the banks' nodes is split by layer on
  the released grid (Top static drop and the power grid, section The
  released grid).
* The layout pictures leave out the supply nets, and CI checks the
  installed tools through ``make tools-check``.

.. table:: Release 1.0 and 1.1

   ===========================================  ============  ============
   Figure                                       Release 1.0   Release 1.1
   ===========================================  ============  ============
   bank setup slack, slow (sign-off)            +117.7 ps     +132.0 ps
   bank hold slack, fast (sign-off)             +10.7 ps      +7.7 ps
   bank hold cells                              2,132         1,351
   bank cells, routed                           17,082        16,191
   bank utilization, routed                     65.4%         64.2%
   bank static drop                             0.47%         0.47%
   top setup slack, slow (sign-off)             +99.3 ps      +139.1 ps
   top hold slack, fast (sign-off)              +9.1 ps       +2.4 ps
   top hold cells                               13,942        4,077
   top cells, routed                            89,113        78,609
   chip cells, top and eight banks              225,769       208,137
   flat setup slack, slow                       +97.6 ps      +123.5 ps
   flat hold slack, fast                        +8.2 ps       +5.0 ps
   clock insertion, slow                        479.6 ps      466.3 ps
   clock skew, slow                             62.1 ps       59.1 ps
   top power, workload                          619.8 mW      615.3 mW
   mutants caught, bank                         30 and 19     30 and 20
   mutants caught, top                          28 and 19     29 and 19
   top static drop at the banks' nodes          2.62%, 2.83%  2.61%, 2.82%
   top's whole sign-off run                     164 min       133 min
   ===========================================  ============  ============

What is signed off
~~~~~~~~~~~~~~~~~~

The bank, ``tsu_bank``, gives SIGNOFF PASS in the whole run (28 checks
passed, the rest not applicable), and again in ``signoff run
signoff/tsu_bank.toml --release`` on the same build with its own
``--out`` (29 checks). Setup slack is +132.0 ps at the slow corner, hold
slack +7.7 ps at the fast corner, and the static drop 0.47% against its
1.0%. Its mutant check caught 30 of 30 and 20 of 20.

The top, ``tsu_top``, is not signed off. Its whole run gives SIGNOFF OPEN:
28 checks passed, among them slack, drc, lvs, routing, gatesim, power,
mutants (29 of 30 and 19 of 20), coverage and the timing audits behind
clocks, constrained, sdc and exceptions, and ir is open on its pending
row. Setup slack is +139.1 ps at the slow corner and hold slack +2.4 ps at
the fast corner, on an engine input; the workload draws 615.3 mW and gives
7,660.8 lock operations and 1,000 releases per 1,000 cycles. The top's run
took 133 minutes at ``-j 8``, 130 of them until the two single-core timing
audits ended, and the whole ``make signoff`` 2 hours 29 minutes. No
``--release`` run was made at the top, since an item is open there.

The project's own checks all pass on the same build, each beside a
self-test that fails on a bad input: flat timing 20 of 20 (setup +123.5 ps,
hold +5.0 ps, insertion 466.3 ps, skew 59.1 ps), SLVT 0.7% and 2.3%, every
scan chain shifted, reset from an unknown state, the static drop at the
top's standard cells (6.2 and 5.2 mV) and register files (9.7 and 7.9 mV,
1.38% and 1.13%), the pin order, the GDS merge, and the latency and
hot-lock runs on the RTL and the final netlists (0 of 31 rows missed).

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Top static drop (sign-off's ``ir``)
     - 2.61% on VDD and 2.82% on VSS (18.3 and 19.8 mV) at the banks' nodes, against 1.5%
     - The drop check takes a bank's whole current in at one node at the
       bank's centre line, where it crowds through the bank's M6 pins into
       the nearest M7 straps. With M6 near zero resistance the nodes read
       1.2 and 1.3 mV. Every other supply pin is within 1.5%
       (``make ir-cells``). The sum with the bank's own 0.47% is 3.30% by
       the sign-off figures against the 2.5% budget (``runs/top-ir-grid.rst``,
       ``doc/integration.rst``).
   * - Bank utilization after routing
     - 64.2% against 62% (61.8% placed)
     - 1,351 hold cells remain, on paths between registers, the register
       files' inputs and scan links (``runs/bank-hold-budget.rst``).

Release 1.0
-----------

Release 1.0 of Arugula-TSU rests on commit 36a3453. Its sign-off run was
made by ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout with
an empty build folder: the bank's flow to GDS and its whole sign-off, the
top's flow to GDS and its whole sign-off, then the project's own checks and
the views. The figures of both runs are in ``runs/signoff.csv`` and the
runs' lines in ``runs/excerpts/`` as of commit d633b5a, whose changes after
36a3453 are documents and records only. Release 1.1 renewed both. The layouts of this run are the same, file for file, as those of
commit bbaccd2 (the final DEF of the top has the same checksum), whose
sources, flow and configuration 36a3453 keeps.

What is signed off
~~~~~~~~~~~~~~~~~~

The bank, ``tsu_bank``, gives SIGNOFF PASS in the whole run (28
checks passed, the rest not applicable), and again in
``signoff run signoff/tsu_bank.toml --release`` on the same build (29
checks). Setup slack is +117.7 ps at the slow corner, hold slack
+10.7 ps at the fast corner, and the static drop 0.47% against its
1.0%.

The top, ``tsu_top``, is not signed off. Its whole run gives SIGNOFF OPEN:
28 checks passed (slack, drc, lvs, routing, placement, gatesim, power,
mutants, coverage and the timing audits behind clocks, constrained, sdc and
exceptions among them), and ir is open on its pending row. Setup slack is
+99.3 ps at the slow corner and hold slack +9.1 ps at the fast corner; the
workload draws 619.8 mW. The run took 164 minutes with ``-j 8``, 135 of
them in the two single-core timing audits, which ran side by side.
No ``--release`` run was made at the top, since an item is open there.

The project's own checks (flat timing over both levels in both modes and corners, floorplan and scan, SLVT share, scan shift through every chain, reset from an unknown state, the standard cells' static drop, the pin order, the GDS merge, and the latency and hot-lock runs on the RTL and the final netlists) all pass on the same build, each beside a self-test that fails on a bad input.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Top static drop (sign-off's ``ir``)
     - 2.62% on VDD and 2.83% on VSS (18.3 and 19.8 mV) at the banks' nodes, against 1.5%
     - The drop check takes a bank's whole 67.5 mW in at one node at the
       bank's centre line, so it runs through the bank's own 0.288 um M6
       pins to the top's M7. The top's standard cells read 5.3 mV on VDD and 5.4 mV on VSS (0.76% and 0.77%) at
       worst (``make ir-cells``). Grids tried and figures are in
       ``runs/top-ir-grid.rst``.
   * - Bank utilization after routing
     - 65.4% against 62% (61.8% placed)
     - 2,132 hold cells remain, on the inputs, on scan links between clock
       leaves and on register paths that meet hold narrowly
       (``runs/hold-classes.rst``).

Views
~~~~~

``make views`` builds the hand-off views of both levels from the final
databases into ``build/views/``: GDS (the top merged with the bank's GDS,
every kit cell once, the register files left as empty cells), LEF, Liberty
at the slow and fast corners, the final netlist, SPEF and the SDC of each
mode. ``make pin-order`` writes the engine edges' pin order and checks it
against the floorplan rule (``doc/pin_order.rst``), and ``make
insertion-report`` writes the clock insertion at every engine port's
registers through both levels (``doc/insertion.rst``). How chip integration
uses them is in ``doc/integration.rst``.

Tools
~~~~~

The sign-off command is ``signoff`` 1.6d. The versions of the team's
synthesis, layout, simulation and equivalence tools, and which step each
runs, are in ``tools/README.rst``.

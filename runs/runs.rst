Runs
====

Each row is one run of the flow on the committed sources of its day. Timing
is the flow's own reading at the slow corner (setup) and the fast corner
(hold), with 5% derates and 10% on the memories. Area is the cell area
without fill, memories and banks included where placed.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router DRC
     - Area (um2)
   * - bank-d10-first
     - tsu_bank
     - placement
     - +31.3
     - 0
     - +4.0 (slow)
     - not run
     - not run
     - 69.3% of 7,340
   * - bank-d10-outline
     - tsu_bank
     - placement
     - +66.2
     - 0
     - +4.5 (slow)
     - not run
     - not run
     - 62.3% of 8,200
   * - bank-routed
     - tsu_bank
     - GDS
     - +47.6
     - 0
     - +2.2
     - 0
     - 0
     - 5,770
   * - top-first-place
     - tsu_top
     - placement
     - -107.8
     - -51,800
     - -8.1 (slow, no repair)
     - not run
     - not run
     - not recorded
   * - top-routed
     - tsu_top
     - GDS
     - +25.8
     - 0
     - +2.8
     - 0
     - 0
     - 86,261
   * - bank-hold-cells
     - tsu_bank
     - GDS, whole sign-off PASS
     - +45.3 (flow), +98.6 (sign-off)
     - 0
     - +2.6 (flow), +7.5 (sign-off)
     - 0
     - 0
     - 5,522 (67.3%)
   * - top-scan-ends
     - tsu_top
     - GDS after ECO
     - +27.7
     - 0
     - +5.4
     - 0
     - 0
     - 85,263
   * - top-signoff
     - tsu_top
     - whole sign-off, 23 passed
     - +71.2 (sign-off)
     - 0
     - +11.9 (sign-off)
     - 0
     - 0
     - 85,263 (73.9%)
   * - results-final
     - both
     - RTL and final netlists simulated, results met
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - top-workload-seeds
     - tsu_top
     - RTL bench, workload at seeds 1 to 10
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run

   * - bank-hold-classes
     - tsu_bank
     - GDS
     - +60.3
     - 0
     - +5.4
     - 0
     - 0
     - 5,360 (65.4%)
   * - top-hold-classes
     - tsu_top
     - GDS after ECO
     - +35.1
     - 0
     - +5.9
     - 0 at adjustment 0.05
     - 0
     - 85,281 (73.9%)
   * - mutant-survivors
     - both
     - RTL mutant and bench checks
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - top-ir-grid
     - tsu_top
     - static drop by hand on the routed top, regridded
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - top-route-density
     - tsu_top
     - GDS, after four trials that stopped at routing
     - +25.3
     - 0
     - +4.2
     - 0
     - 0
     - 84,555 (73.3%)
   * - release-bank
     - tsu_bank
     - whole sign-off, SIGNOFF PASS, and --release
     - +117.7 (sign-off)
     - 0
     - +10.7 (sign-off)
     - 0
     - 0
     - 5,360 (65.4%)
   * - release-top
     - tsu_top
     - whole sign-off, no verdict (audits unfinished)
     - +99.3 (sign-off)
     - 0
     - +9.1 (sign-off)
     - 0
     - 0
     - 84,563 (73.3%)
   * - release-1.0-bank
     - tsu_bank
     - whole sign-off, SIGNOFF PASS, and --release
     - +117.7 (sign-off)
     - 0
     - +10.7 (sign-off)
     - 0
     - 0
     - 5,360 (65.4%)
   * - release-1.0-top
     - tsu_top
     - whole sign-off, SIGNOFF OPEN (ir)
     - +99.3 (sign-off)
     - 0
     - +9.1 (sign-off)
     - 0
     - 0
     - 84,563 (73.3%)
   * - bank-budget-30
     - tsu_bank
     - GDS
     - +50.3
     - 0
     - +2.5
     - 0
     - 0
     - not recorded (65.1%)
   * - bank-budget-50
     - tsu_bank
     - GDS
     - +55.9
     - 0
     - +3.2
     - 0
     - 0
     - 5,266 (64.2%)
   * - bank-budget-70
     - tsu_bank
     - GDS
     - not recorded
     - 0
     - +4.4
     - 0
     - 0
     - not recorded (65.0%)
   * - top-budget-50
     - tsu_top
     - GDS, sign-off slack
     - +84.7 (sign-off)
     - 0
     - +11.1 (sign-off)
     - 0
     - 0
     - 84,873 (73.6%)
   * - top-hold-trim
     - tsu_top
     - GDS, sign-off slack
     - +77.2 (sign-off)
     - 0
     - +1.3 (sign-off)
     - 0
     - 0
     - 82,764
   * - release-1.1-bank
     - tsu_bank
     - whole sign-off, SIGNOFF PASS, and --release
     - +132.0 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 0
     - 0
     - 5,266 (64.2%)
   * - release-1.1-top
     - tsu_top
     - whole sign-off, SIGNOFF OPEN (ir)
     - +139.1 (sign-off)
     - 0
     - +2.4 (sign-off)
     - 0
     - 0
     - 82,801 (71.8%)
   * - bank-aim-tables
     - tsu_bank
     - GDS
     - +101.6
     - 0
     - +5.0
     - 0
     - 0
     - 5,169 (63.0%)
   * - bank-no-dc-gates
     - tsu_bank
     - GDS
     - +92.1
     - 0
     - +5.0
     - 0
     - 0
     - 5,113 (62.4%)
   * - bank-tree-order
     - tsu_bank
     - whole sign-off
     - +95.5 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0
     - 0
     - 5,087 (62.0%)
   * - top-margin-8
     - tsu_top
     - GDS, sign-off slack
     - +110.2 (sign-off)
     - 0
     - +1.2 (sign-off)
     - 0
     - 0
     - 82,823 (71.8%)
   * - top-margin-12
     - tsu_top
     - GDS, sign-off slack and drop
     - +110.2 (sign-off)
     - 0
     - +5.8 (sign-off)
     - 0
     - 0
     - 82,929 (71.9%)
   * - release-1.2-bank
     - tsu_bank
     - whole sign-off, SIGNOFF PASS, and --release
     - +95.5 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0
     - 0
     - 5,087 (62.0%)
   * - release-1.2-top
     - tsu_top
     - whole sign-off, SIGNOFF OPEN (ir)
     - +110.2 (sign-off)
     - 0
     - +5.8 (sign-off)
     - 0
     - 0
     - 82,929 (71.9%)

   * - release-1.2-at-833
     - both
     - sign-off slack at 833 ps
     - bank -23.5, top -8.8, flat -33.3 (sign-off)
     - bank -291.4
     - +4.8, +5.8 (sign-off)
     - not run
     - not run
     - as release-1.2
   * - grade-1200-trial
     - both
     - final, sign-off slack
     - bank +45.6, top +39.0 (sign-off)
     - 0
     - bank +4.7, top -0.5 (sign-off)
     - 0
     - 0
     - bank 5,137.4 (62.7%), top 82,914 (71.9%)
   * - grade-1200-repick
     - tsu_top
     - final, sign-off slack
     - +39.5 (sign-off)
     - 0
     - +0.5 (sign-off)
     - 0
     - 0
     - 82,828 (71.8%)
   * - grade-1200-straps
     - tsu_top
     - final, sign-off slack and drop
     - +24.5 (sign-off)
     - 0
     - +3.1 (sign-off)
     - 1 edge after repair
     - 0
     - 82,848 (71.8%)
   * - grade-1200-margins
     - tsu_top
     - final, sign-off slack
     - +24.0 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 1 edge after repair
     - 0
     - 82,905 (71.9%)
   * - grade-1200-m7-clock
     - tsu_top
     - final, sign-off slack
     - +33.7 (sign-off)
     - 0
     - +1.7 (sign-off)
     - 6 edges after repair, 5 at the last pass
     - 0
     - 83,111 (72.0%)
   * - release-1.3-bank
     - tsu_bank
     - whole sign-off, SIGNOFF PASS
     - +45.6 (sign-off)
     - 0
     - +4.7 (sign-off)
     - 0
     - 0
     - 5,137.4 (62.65%)
   * - release-1.3-top
     - tsu_top
     - whole sign-off, SIGNOFF OPEN (ir)
     - +33.7 (sign-off)
     - 0
     - +1.7 (sign-off)
     - 5 edges
     - 0
     - 83,111 (72.0%)
   * - eco-trial-aim
     - tsu_top (ECO, 1.2 GHz)
     - ECO take-in and route, full aim
     - -442.7
     - not read
     - +9.5
     - not read
     - 0
     - not read
   * - eco-trial-margin
     - tsu_top (ECO, 1.2 GHz)
     - ECO with 12 ps hold margin everywhere
     - -541.5 (repair)
     - not read
     - not read
     - not read
     - 0
     - not read
   * - eco-trial-leaves
     - tsu_top (ECO, 1.2 GHz)
     - ECO to GDS, the layout tool's own clock leaves
     - +8.5
     - 0
     - +9.5
     - 0
     - 0
     - not read
   * - eco-trial-setup
     - tsu_top (ECO, 1.05 GHz)
     - ECO to GDS, setup margin 25 ps
     - +33.8
     - 0
     - +12.0
     - 0
     - 0
     - not read
   * - eco-trial-uncertainty
     - tsu_top (ECO, 1.2 GHz)
     - ECO to GDS, margin as a clock pin uncertainty, then 13 ps on pins
     - +35.4
     - 0
     - +9.4
     - 0
     - 0
     - not read
   * - release-1.4-eco
     - tsu_top (ECO, 1.05 GHz)
     - whole sign-off, SIGNOFF OPEN (ir)
     - +107.0 (sign-off)
     - 0
     - +8.4 (sign-off)
     - 0
     - 0
     - 82,938 (71.9%)
   * - release-1.4-eco-1200
     - tsu_top (ECO, 1.2 GHz)
     - whole sign-off stopped after 21 checks, the rest with ``--only``
     - +34.0 (sign-off)
     - 0
     - +2.2 (sign-off)
     - 0
     - 0
     - 83,123 (72.1%)
   * - release-1.5-top
     - tsu_top
     - whole sign-off, SIGNOFF FAIL (four audit checks timed out; ir open)
     - +86.0 (sign-off)
     - 0
     - +5.8 (sign-off)
     - 0
     - 0
     - 83,332 (72.2%)
   * - release-1.5-top-1200
     - tsu_top (1.2 GHz)
     - whole sign-off, SIGNOFF FAIL (four audit checks timed out; ir open)
     - +40.3 (sign-off)
     - 0
     - +2.1 (sign-off)
     - 0
     - 0
     - 83,073 (72.0%)
   * - release-1.5-bank-release
     - tsu_bank (both grades)
     - sign-off under ``--release``, SIGNOFF PASS (29) at each grade
     - +95.5 / +45.6 (sign-off)
     - 0
     - +4.8 / +4.7 (sign-off)
     - 0
     - 0
     - 5,087 (62.0%) / 5,137.4 (62.65%)
   * - release-1.5-top-p5
     - tsu_top (both grades)
     - whole sign-off with patience 5, stopped after 21 checks passed (ir open), the timing audits unfinished
     - as release-1.5-top
     - 0
     - as release-1.5-top
     - 0
     - 0
     - as release-1.5-top
   * - release-1.5-top-rows
     - tsu_top (both grades)
     - whole sign-off with the audit checks on tool rows, patience 3: SIGNOFF OPEN, 24 passed, open ir, sdc, exceptions, constrained, clocks
     - as release-1.5-top
     - 0
     - as release-1.5-top
     - 0
     - 0
     - as release-1.5-top
   * - release-1.5-audit-cost
     - tsu_top (1.05 GHz; the release 1.2 top beside it)
     - own timing sessions of the audits' path searches, and make constraints-check at both grades (70 of 70 passed at each)
     - as release-1.5-top
     - 0
     - as release-1.5-top
     - 0
     - 0
     - as release-1.5-top


Records
-------

bank-d10-first, bank-d10-outline
  Setting D to 10 after the trial synthesis grew the bank from 11,249 to
  13,292 cells, and the outline derived at D = 8 (89.4 x 82.1 um core) came
  to 69.3% at placement. The core was derived again from that figure, at
  94.6 x 86.7 um, which placed at 62.3% with 66 ps to spare. The floorplan
  check holds the placed bank to 62% within half a point.

bank-routed
  The first routing stopped on 829 router violations at the NEXT and TAG
  memories, all vias dropped on their M4 pins 48 nm from the memories'
  supply pins. An M5 keep-out over each memory's pin edge cleared them. With
  the memories fed from the register tree at the same depth as the flops,
  their clocks arrived 40 to 60 ps late; one level higher they land a few ps
  before the flops' mean. Sign-off's timing, layout and deck checks then
  passed on the bank (setup +103.8 ps, hold +7.4 ps at the fast corner,
  insertion 181 ps, skew 18.7 ps, IR drop 0.47%). Hold repair added 6,815
  buffers, 31% of the cells, which raised utilization to 70.4%. This is
  open: the causes are the zero minimum delay on the bank's inputs, the scan
  links and the memories' 50 ps hold.

top-first-place, top-routed
  The first placed top missed by 107.8 ps, almost all on ``scan_en``,
  ``test_mode`` and ``scan_in`` paths that the flow timed at the functional
  period so that the scan enable would get its buffer tree. The functional
  paths alone missed by 17.7 ps, from engine 0's request register to its
  pending bit, because the engine-port regions kept repair buffers out of
  the bands. The flow now bounds the test ports by the shift budget
  (6,475 ps) and drops the port regions after global placement. The routed
  top meets setup by 25.8 ps and hold by 2.8 ps, with no overflow and no
  router violation, but hold repair added about 37,000 buffers (110,000
  cells against 72,000 placed). The flow's own estimate of the insertion
  over both levels is 481 ps at the slow corner with 60 ps of skew; the flat
  timing script that measures it is not written yet.

bank-hold-cells
  The kit's HB delay cells were barred with every other xp cell. Freed,
  they pad a hold path with one cell where five or more buffers stood, and
  the bank's hold cells fell from 6,815 to 4,967 (routed utilization from
  70.4% to 67.3%), the top's from 37,011 to 25,566. The bank's two upper
  grant kind bits now come from its output register. The first whole
  sign-off of the bank failed only ``structure`` (``test_mode`` is an input
  that nothing in the bank reads, now listed with its reason) and
  ``record`` (no row yet). The second gave SIGNOFF PASS, 28 checks passed,
  with setup +98.6 ps, hold +7.5 ps, IR drop 0.47%, coverage 100% of lines
  and branches, and mutants 30 of 30 and 19 of 20. Its lines are in
  ``runs/excerpts/tsu_bank_signoff.txt``.

top-scan-ends
  Flat timing of the previous top found twelve scan paths missing setup by
  up to 175 ps in function: ``scan_in`` to the first flop of a southern
  chain, and a southern bank's chain end to ``scan_out``, all about 400 um
  long. The flow had bounded them at 6 ns, since scan only moves in shift,
  but the functional mode times them at the 475 ps port budget. With that
  budget in the flow the placed top still missed by 42.5 ps on the bank
  chain ends::

    clk -42.5 u_bank_3/scan_out[1] scan_out[7]
    clk -39.9 u_bank_7/scan_out[1] scan_out[15]

  Every chain now starts and ends at a flop beside the scan pins, so the
  long hops are whole cycles between flops, and the placed top met setup
  by 71.5 ps. The first whole sign-off of the top stopped its netlist
  checks on the clock trunk, whose buffers and nets shared names, and
  found 32 ports with no buffer; both are mended. A new ECO stage repairs
  the routed top on extracted wires: fast-corner hold went from -7.4 ps to
  +5.4 ps in two rounds, with no router violation. Flat timing over both
  levels then passed in both modes at both corners (setup +65.1 ps, hold
  +7.7 ps, insertion 524.1 ps, skew 81.6 ps).

top-signoff
  The whole sign-off of the top on the layout of top-scan-ends took about
  two hours, most of it in the timing audits of the two modes (over an hour
  each, on one core). It passed 23 checks, among them slack, electrical,
  parasitics, routing, drc, lvs, clocks, coverage (100% of lines and
  branches) and levels, and failed these::

    FAIL  gatesim  ERROR cycle 5: an output is not low in reset
    FAIL  equiv    16 of 5000 macro inputs differ: u_bank_7/scan_in[0], ...
    ERROR rtl      64 of 19085 registers' next states are undecided
    FAIL  mutants  nothing fails under the pending row tsu_top:mutants

  The bench held ``scan_out`` low in reset, but in the netlist it follows
  the last flop of each chain, which the RTL leaves out; the bench now
  leaves it alone and the interface says so. The banks' scan inputs, which
  the stitched chains drive from the top's flops, are held at 0 for the
  comparisons, since only scan pins read them. With these, ``--only
  equiv``, ``--only rtl`` and ``--only gatesim,power,ir`` passed equiv,
  rtl, gatesim and power. The static drop then failed::

    FAIL  ir  drop/VDD: 15.373 % (at most 1.5), 108 mV at u_bank_2
              drop/VSS: 16.57 % (at most 1.5), 116 mV at u_bank_5

  The workload draws 614 mW, 583 mW of it in the memories, fed at 40 um
  points on M7 only. The west banks' pins read the lowest voltages, spine
  cells 1 to 9% below the supply. This stays open. No whole run has been
  recorded for the top, and none was made after the fixes.

results-final
  ``make results`` on commit c0c6184 ran the latency and hot-lock runs on
  the RTL and on the final netlists of both levels (bank of 20:40 UTC, top
  of 20:48 UTC). Uncontended latency was 9 cycles at each of the eight banks
  and 5 cycles on each of the bank's 16 lanes, and the hot lock moved at
  1,000 operations per 1,000 cycles at both levels, on the RTL and the
  netlists alike. The check failed on every bad input of its self-test. The
  figures, the bad inputs and what stays open are in Latency and hot-lock
  results.

top-workload-seeds
  The workload's release figure was 998.9 to 1,000 over seeds 1 to 5,
  because packets of three or four locks could outlast the window at
  credit-starved engines. Lock-only threads now fill the banks and packets
  take one lock, so the figures are 7,632 to 7,676 lock operations and
  1,000 releases per 1,000 cycles at every seed from 1 to 10. The record is
  Top workload at every seed.

bank-hold-classes, top-hold-classes
  Hold repair had put 4,967 cells in the bank and 22,491 at the top. Sorted
  by cause with ``make hold-classes``, the largest class at both levels was
  the scan inputs: links from a flop on one clock leaf to a flop on another
  carry the derates of the unshared tree, and most needed a cell, where
  links within a leaf needed none. The clock tree stage now orders each run
  of the chains by leaf, and moves the top's reorder memories up the
  register tree to about 20 ps ahead of the registers' mean. The bank came
  to 2,132 hold cells, 17,082 cells and 65.4% routed (from 67.3%), with
  setup +60.3 ps. The top came to 12,219 hold cells, but to 106,230 cells,
  since on its new placement the route stage's setup repair added 21,032
  buffers. That placement routed only at a layer adjustment of 0.05, given
  on the command line, and the committed 0.1 stops on one gcell edge with
  the old clock scripts too. Flat timing passed 20 of 20 (setup +88.2 ps,
  hold +10.9 ps, insertion 491.1 ps, skew 52.7 ps) and the scan shift
  checks passed every chain of both levels. Sign-off was not run on these
  layouts. The classes, fixes and what stays open are in Hold cells by
  cause.

mutant-survivors
  Of the five mutants that survived the last whole sign-off runs, only one
  changed what the ports show. Entry 6 of engine 7's queue in bank 6,
  clocked without a push, overwrites the head of a full queue with the
  newest request. The top bench's backpressure run now fills every bank's
  queues from all engines at once and fails on it. The mutant checks with
  the benches of commit 944e1b3 gave 30 of 30 and 19 of 20 at the bank (as before) and 28
  of 30 and 19 of 20 at the top (from 18), and every run of both benches
  passed. The other four stay open, since they change nothing at the ports
  from any state reached after a reset. The reasoning, the probes and the
  lines are in Mutant survivors at both levels.

top-ir-grid
  The top's drop of 15.4% and 16.6% was read in the solver's own files and
  tried again by hand on the routed top with other grids and feed points.
  Feed points on every M7 strap took it to 6.7%, and 2 um M7 straps with
  wider M5 and memory straps to 4.6%, with the standard cells at 9.9 mV on
  VDD and 11.4 mV on VSS against 10.5 mV. What remains at the banks' nodes
  is the solver's lumping of each bank's current at its centre, 30 of its
  32.5 mV in the bank's own M6 pins. The grid went into the flow, and the
  banks' nodes stay open as a tool row. The record is Top static drop and
  the power grid.

top-route-density
  With the 2 um M7 straps and the new clock tree, the top's detailed route
  left 422 violations in the spine's middle (x 120 to 140 um, y 160 to 200
  um, mostly end-of-line keep-outs and shorts on M2 to M5), with 4.4% of
  the die above what detailed routing can fill. Trials in worktrees of that
  commit, each from the stage it changed: M5 straps back at 0.12 um left
  563 (layer adjustment 0.05) and 562 (0.1); 0.3 on M2 and 0.15 on M3 left
  562; M7 straps of 1.4 um left 465; a placement density of 0.45 in place of
  0.55 routed with none, slow setup +25.3 ps and fast hold +4.2 ps after
  the ECO stage, 89,615 cells. The density went into the flow. The bank's
  slew repair then moved its views, and the top's first global route left
  one edge one track over, next to a reorder memory's east edge, then again
  after repair. The first global route now only reports its overflow, and
  up to four edges after repair go to the detailed router, which left no
  violations.

release-bank, release-top
  ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
  bbaccd2, with an empty build folder. The bank gave SIGNOFF PASS (28
  checks) and again under ``--release`` (29). The top's first whole run of
  the evening, on 2 um M7 straps, failed drc on the kit's 0.64 um width
  limit for M7 (48 markers), which the narrow straps cleared; its other
  checks then passed but the drop. On bbaccd2 the top read setup +99.3 ps
  and hold +9.1 ps, drop 2.62% and 2.83% at the banks' nodes (open, tool
  row), 5.3 and 5.4 mV at the standard cells (``make ir-cells``), mutants 28
  of 30 and 19 of 20, and no verdict, since the two single-core timing audits had not finished after 70 minutes when the run was written up. The own checks and the views passed
  on the same build: flat timing setup +97.6 ps, hold +8.2 ps, insertion
  479.6 ps, skew 62.1 ps; SLVT 1.0% and 11.2%; every scan chain shifted.
  The lines are in ``runs/excerpts/``.

release-1.0-bank, release-1.0-top
  ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
  36a3453, with an empty build folder, started first in the session so that
  the top's audits could finish. 36a3453 has the sources, flow and
  configuration of bbaccd2, and the layouts came out the same (the top's
  final DEF has the same checksum; 17,082 and 89,113 cells). The bank gave
  SIGNOFF PASS (28 checks), and SIGNOFF PASS (29) under ``--release`` with
  its own ``--out``. The top gave SIGNOFF OPEN, 28 checks passed, ir open
  on its tool row at the same 2.62% and 2.83% (18.3 and 19.8 mV at u_bank_4
  and u_bank_1). Its run took 164 minutes at ``-j 8``; the two single-core
  timing audits (func and shift at the slow corner, 2,134 ports each) took
  135 of them side by side, and passed clocks, constrained, sdc and
  exceptions at 9,510 s. The top's row in ``runs/signoff.csv`` comes from
  this run, beside the bank's: setup +99.3 ps, hold +9.1 ps, 619.8 mW,
  7,660.8 lock operations and 1,000 releases per 1,000 cycles. The own
  checks and the views passed on the same build with the figures of
  release-top above.


bank-budget-30, bank-budget-50, bank-budget-70, top-budget-50
  The bank's inputs were budgeted with a minimum delay of 0, and its input
  ports carried 777 of its 2,132 hold cells. Flat timing of the release 1.0
  layout put the top's earliest data at the bank pins 13.6 to 209 ps after
  the bank's mean clock arrival, 52.1 ps or later for 90% of them. Bank
  builds with 30, 50 and 70 ps gave 2,081, 1,351 and 1,555 hold cells, and
  50 ps went into the bank's SDCs. The top built on that bank added 142 hold
  cells on its paths into the banks, passed sign-off's slack check (setup
  +84.7 ps, hold +11.1 ps) and flat timing (hold +7.9 ps). The record is
  Hold budget of the bank's inputs.

top-hold-trim
  The top's hold repair padded paths that sign-off reads with tens of
  picoseconds to spare: the timing hook shared with the bank modelled
  crosstalk and quick early edges that sign-off's table-based timing on one
  extraction does not. The top's stages from the clock tree on now use a
  hook of their own, hold repair no longer pads ends that already meet hold,
  and a new stage takes surplus hold cells out on extracted timing. On
  release 1.0's bank the top went from 13,942 to 4,053 hold cells and from
  89,113 to 78,009 cells, with sign-off setup +77.2 ps and hold +1.3 ps at 3
  ps in hand; the flow keeps 5 ps since. The record is Top hold trim.

release-1.1-bank, release-1.1-top
  ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
  1734635 with an empty build folder: the bank inputs' 50 ps budget, the
  top's own timing hook and hold trim, and the error-injection runs. Its
  layouts are the same as those of our build of the same commit, on which
  the top's slack check and flat timing had passed before the run. The bank
  gave SIGNOFF PASS (28 checks) and SIGNOFF PASS (29) under ``--release``
  with its own ``--out``: setup +132.0 ps, hold +7.7 ps, drop 0.47%,
  mutants 30 of 30 and 20 of 20. The top gave SIGNOFF OPEN, 28 checks
  passed and ir open on its tool row at 2.61% and 2.82%: setup +139.1 ps,
  hold +2.4 ps, 615.3 mW, mutants 29 of 30 and 19 of 20 (6 caught, 7 and 99
  survive), 7,660.8 lock operations and 1,000 releases per 1,000 cycles.
  The top's run took 133 minutes (164 for release 1.0), and the whole run
  2 hours 29 minutes. Hold cells: bank 2,132 to 1,351, top 13,942 to 4,077;
  cells: bank 17,082 to 16,191, top 89,113 to 78,609, the chip 225,769 to
  208,137. The own checks and views passed on the same build: flat timing
  20 of 20 (+123.5 ps, +5.0 ps, insertion 466.3 ps, skew 59.1 ps), SLVT
  0.7% and 2.3%, every scan chain shifted, reset-x, ir-cells (register
  files 9.7 and 7.9 mV, cells 6.2 and 5.2 mV), pin order, GDS merge 7 of 7,
  results 0 of 31 rows missed on the RTL and the final netlists. CI on a
  clean clone of the same commit, beside this run, passed 28 steps in
  1,423 s. The lines are in ``runs/excerpts/``.

bank-aim-tables, bank-no-dc-gates, bank-tree-order, top-margin-8, top-margin-12
  The release 1.1 bank's stages aimed with the layout tool's full aim,
  which read its memory pins' hold 28.5 to 47.0 ps short of sign-off and
  its setup about 70 ps short (Bank aim gap). With the tables' aim from the
  tree on, hold repair that stops at met ends, the memories' clock lead and
  a trim stage, the routed bank went from 1,351 hold cells and 64.2% to 43
  and 63.0%. Without the DC clock gates it came to 62.4%, and with a 60 ps
  slew aim, the tables' aim at placement and the scan order by the clock
  tree to 8 hold cells and 62.0% (62.03%). The whole sign-off of that bank
  passed but for its record, which compares against release 1.1's figures:
  setup +95.5 ps, hold +4.8 ps, 66.64 mW. The top on that bank read hold
  +1.2 ps at sign-off with 8 ps in the flow's hand, and +5.8 ps with 12,
  with 6,386 hold cells. The record is Bank area recovery.

release-1.2-bank, release-1.2-top
  ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
  c794b54 with an empty build folder: the bank's stages aimed at sign-off's
  reading from placement on, its hold trim, memory clock lead, clock gates
  and scan order, and the top's port buffer check and 12 ps hold margin.
  The final DEFs of both levels equal those of our build of the same flow,
  from which the open items' figures were taken before the run. The bank
  gave SIGNOFF PASS (28 checks) and SIGNOFF PASS (29) under ``--release``
  with its own ``--out``: setup +95.5 ps, hold +4.8 ps, drop 0.47%, 66.64
  mW, mutants 30 of 30 and 20 of 20. The top gave SIGNOFF OPEN, 28 checks
  passed and ir open on its tool row at 2.58% and 2.79%: setup +110.2 ps,
  hold +5.8 ps, 609.6 mW, mutants 29 of 30 and 19 of 20, 7,660.8 lock
  operations and 1,000 releases per 1,000 cycles. The top's run took 144
  minutes, and the whole run 2 hours 51 minutes. Cells: bank 16,191 to
  14,692 with 8 hold cells, top 78,609 to 80,304, the chip 208,137 to
  197,840. The own checks and views passed on the same build: flat timing
  20 of 20 (+85.7 ps, +5.0 ps, insertion 488.7 ps, skew 59.4 ps), SLVT
  0.3% and 1.7%, every scan chain shifted, reset-x, ir-cells (register
  files 9.7 and 7.9 mV, cells 5.2 and 5.2 mV), pin order, GDS merge 7 of 7,
  results 0 of 31 rows missed. CI on a clean clone of commit a1190cb,
  beside this run, passed 28 steps in 1,542 s. The lines are in
  ``runs/excerpts/``.

release-1.2-at-833, grade-1200-trial, grade-1200-repick, grade-1200-straps, grade-1200-margins, grade-1200-m7-clock
  The 1.2 GHz grade: the release 1.2 layouts timed at 833 ps, then both
  levels rebuilt with ``make GRADE=1200``, first with the 1.05 GHz flow and
  then with the top's budgets' reference picked on extracted wires, hold
  margins by class, doubled M5 straps over the register files and the clock
  wires estimated on M7. The records are 1.2 GHz grade closure and Top hold
  gap by class. A rebuild of the 1.05 GHz grade at commit 1937227 in a
  fresh folder gave final DEFs, netlists, parasitics, GDS, LEF and Liberty
  views that are byte for byte those of release 1.2.

release-1.3-bank, release-1.3-top
  ``make signoff GRADE=1200 SIGNOFF_FLAGS=--record`` from a clean checkout
  of commit 1937227 with an empty build folder. The grade's flow of
  ``grade-1200-m7-clock``, whose final DEFs the run rebuilt byte for byte.
  The bank gave SIGNOFF PASS (28 checks) and SIGNOFF PASS (29) under
  ``--release`` with its own ``--out``: setup +45.6 ps, hold +4.7 ps, drop
  0.51%, 71.78 mW, mutants 30 of 30 and 20 of 20. The top gave SIGNOFF
  OPEN, 28 checks passed and ir open on its tool row at 2.78% and 3.01%:
  setup +33.7 ps, hold +1.7 ps, 660.0 mW, mutants 29 of 30 and 19 of 20,
  7,660.8 lock operations and 1,000 releases per 1,000 cycles. The top's run
  took about 123 minutes, and the whole run 2 hours 18 minutes. Cells: bank
  15,330 with 6 hold cells, top 81,052 with 5,451. The own checks and views
  passed on the same build but for the scan shift self-test, which failed on
  its expected message and passed after commit 1eea291: flat timing 20 of 20
  (+32.9 ps, +5.3 ps, insertion 477.8 ps, skew 58.3 ps, 115.1 ps derated),
  SLVT 0.5% and 4.3%, every scan chain shifted, reset-x, ir-cells (register
  files 8.8 and 7.0 mV, cells 5.7 and 5.8 mV), pin order, pin comparison 638
  and 2,144 items, GDS merge 7 of 7, results 0 of 31 rows missed. CI on a
  clean clone of commit 1937227, beside this run, passed 32 steps in 1,287 s.
  The lines are in ``runs/excerpts/``.

eco-trial-aim, eco-trial-margin, eco-trial-leaves, eco-trial-setup, eco-trial-uncertainty
  Trials of the functional ECO stage on the released tops, on a patched
  RTL equal in function to the release 1.4 patch. The stage first read
  timing through the layout tool's full aim, then padded every endpoint to
  the ECO's hold margin, left the new registers on clock leaves of the
  layout tool's choosing, repaired setup to 25 ps only, and set the hold
  margin as a clock pin uncertainty in place of the constraints' own. The
  record is Functional ECO of release 1.4.

release-1.4-eco, release-1.4-eco-1200
  ``make signoff SIGNOFF_FLAGS=--record`` and ``make signoff GRADE=1200
  SIGNOFF_FLAGS=--record``, side by side from two clean checkouts of commit
  ad988a6 with empty build folders. Both rebuilt the released starts byte
  for byte (the stage's digests) and the banks byte for byte. At 1.05 GHz
  the bank gave SIGNOFF PASS (27 passed) and the ECO'd top SIGNOFF OPEN, 28
  passed and ir open on its tool row: setup +107.0 ps, hold +8.4 ps,
  609.6 mW, frozen 136 added, 39 removed, 724 nets rerouted, mutants 29 of
  30 and 19 of 20, 7,660.8 lock operations and 1,000 releases per 1,000
  cycles, in 2 hours 56 minutes. At 1.2 GHz the bank gave SIGNOFF PASS (27
  passed); the ECO'd top's whole run was stopped by the machine's memory
  limit after 21 checks (all passed but ir, open on its tool row: setup
  +34.0 ps, hold +2.2 ps), and the other checks were run with ``--only`` on
  the same build (lock, frozen, mutants and drc passed in one run, and bench, placement, frozen, goals and levels in another; the four timing audits (exceptions, clocks, constrained, sdc) and the routing check of the first had not ended when this release was recorded). The own checks passed on both. The lines
  are in ``runs/excerpts/``.

release-1.5-top, release-1.5-top-1200
  ``make top-gds`` and ``make top-gds GRADE=1200`` on commit 6e2d0c5 (the
  sequence base write's wait and the shift mode's timing of ``scan_en``),
  then whole sign-off runs with ``--record`` of both levels at each grade.
  The banks were built again and their final files equal those of releases
  1.2 and 1.3; both gave SIGNOFF PASS (28 passed). The flow read setup
  +79.9 ps and hold +12.1 ps at 1.05 GHz, +36.6 ps and +9.2 ps at 1.2 GHz,
  with no overflow and no router violation; the trim left 7,121 and 6,268
  hold cells. The tops' whole runs both ended in SIGNOFF FAIL (1.05 GHz after 3 hours 56 minutes, 1.2 GHz after 4 hours 6 minutes, side by side), because each run's two timing audits passed the 180-minute time-out of patience 3 and the four checks that read them (sdc, exceptions, constrained, clocks) ended in ERROR. Every other check passed but ir, open on its tool row: setup +86.0 and +40.3 ps, hold +5.8 and +2.1 ps, 610.4 and 658.9 mW, mutants 29 of 30 and 19 of 20 at both. The own checks passed on both builds, and CI on a clean clone of commit 5566687 passed 33 steps in 37 minutes. The record is Release 1.5: the sequence base
  write and scan enable's switch, and the lines are in ``runs/excerpts/``.

release-1.5-bank-release
  ``signoff run signoff/tsu_bank.toml --release -j 4`` and the same for
  ``signoff/tsu_bank_1200.toml``, each with its own ``--out``, on
  2026-12-26 on the bank builds of commit 6e2d0c5 (final files byte for
  byte those of release 1.2). Both gave SIGNOFF PASS (29 passed, record
  among them). The lines are in ``runs/excerpts/tsu_bank_release.txt``.

release-1.5-top-p5
  Whole runs of both tops with patience 5 on 2026-12-26, side by side from
  04:12 on the builds of commit 6e2d0c5. Each passed 21 checks with ir open
  on its tool row; the 1.2 GHz run was stopped after 4 hours 1 minute and
  the 1.05 GHz run after 4 hours 12 minutes, when the shift audit's pace
  (7.8 ports a minute in its second pass, alone) showed that it could not
  end within the 300-minute time-out. No verdict. The record is Release
  1.5: the sequence base write and scan enable's switch, section The tops'
  runs with patience 5.

release-1.5-audit-cost
  On 2026-12-26, own openroad sessions on one thread read the 1.05 GHz
  top's release 1.5 layout with the slow-corner extraction of a sign-off
  run, and timed the path search that the timing audits make from each
  input port: 4.5 to 6.0 s in func and about 8 s in shift, with 22.6 and
  22.7 million arrivals kept apart by clock reconvergence pessimism removal
  and 43,693 and 63,168 endpoints, so about 4.5 and 7 hours an audit. The
  release 1.2 top, rebuilt in a clean clone of commit ad988a6, kept 16.5
  million arrivals on the flow's extraction and searched in 2.8 to 3.4 s.
  The four checks that read the audits went onto tool rows at both grades
  (commit 6b0ed50), with ``make constraints-check`` standing in (commit
  40015b1; 70 of 70 items at each grade on the release 1.5 builds) and the
  tops back at patience 3. The tool row ``tsu_top:ir`` was tried again the
  same day, with the same figures. The record is Release 1.5: the sequence
  base write and scan enable's switch, section What the audits' time goes
  to.

release-1.5-top-rows
  Whole runs of both tops on 2026-12-26, side by side from 12:06 on the
  builds of commit 6e2d0c5, with the tool rows and patience 3 of commit
  6b0ed50 (``signoff run signoff/tsu_top.toml -j 8 --record``, ``-j 6`` for
  ``signoff/tsu_top_1200.toml``), CI beside them from 13:45. Both ended in
  SIGNOFF OPEN, 24 passed, open: ir, sdc, exceptions, constrained and
  clocks, each on its tool row; the four audit checks at the 180-minute
  time-out (13,903 and 13,904 s). 1.05 GHz after 4 hours 15 minutes, 1.2 GHz
  after 4 hours 18 minutes; setup, hold, power and mutants as in
  release-1.5-top, and ``runs/signoff.csv`` unchanged. The lines are in
  ``runs/excerpts/tsu_top_tool_rows.txt``.

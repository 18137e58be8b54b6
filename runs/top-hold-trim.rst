Top hold trim
=============

The top's hold repair runs at the clock tree stage on placement estimates, at
the route stage on global routes and in the ECO stage on extracted wires.
Release 1.0 came out with 13,942 hold cells among 89,113 cells. Its worst
setup path at sign-off, from the input ``tm_ready`` to
``u_rob.skid_count[1]`` (+99.3 ps at the slow corner), carried three of them
(``hold25076``, ``hold36274``, ``hold36692``), and OpenROAD on the final
SPEF still read 55.1 ps of hold slack at that endpoint at the fast corner.
The study below was made on a build of release 1.0 and on its stages'
databases, and the setup figure is from the run release-1.0-top.

Cause
-----

``hold25076`` and ``hold36274`` were put in by the clock tree stage's
repair, ``hold36692`` by the route stage's second hold pass. We timed the
path on the clock tree stage's database as the stage does (the layout tool
with the release hook, both corners) and as sign-off would (OpenROAD alone, the fast
corner alone, the SDC read after the placement estimate). At the fast
corner:

.. list-table:: The tm_ready path after the clock tree stage, fast corner
   :header-rows: 1

   * - Item
     - Flow (ps)
     - Sign-off's reading (ps)
   * - reference pin, early arrival
     - 288.5
     - 289.0
   * - tm_ready to the hold cells
     - 37.9
     - 67.0
   * - the two hold cells
     - 26.0
     - 27.1
   * - capture clock, late arrival
     - 324.7
     - 324.7
   * - hold slack
     - +15.3
     - +48.7
   * - hold slack without the two cells
     - -10.7
     - +21.6

The reference pin, the capture clock, the mean arrival, the hold
uncertainty (8 ps) and the derates (5%) agree, and the data path does not.
The release hook aims the layout tool's timing at a sign-off that reads
crosstalk, so it counts what neighbouring nets do and fitted terms that
quicken early edges. Sign-off times the top by the libraries' tables on one
extracted SPEF with no crosstalk.

The same gap shows on the final layout. At the fast corner the flow read
+22.1 ps of hold at this endpoint and OpenROAD with the final SPEF read
+55.1 ps. The inverter ``_090333_`` read 1.4 ps against 8.1, the full adder
``_090337_`` 3.6 ps against 7.1, and the wire into the flop -2.8 ps
against 0. With the tool aimed at the tables alone, as the new hook does,
the flow read +54.4 ps, and over the whole top it then came within 0.7 ps
of OpenROAD at both corners:

.. code-block:: text

   OpenROAD, final SPEF    slow setup  98.4  hold 14.0   fast setup 252.2  hold 8.1
   flow, new hook          slow setup  98.3  hold 14.2   fast setup 251.5  hold 8.2
   flow, release hook      slow setup  38.9  hold  3.9   fast setup 220.2  hold 3.5

The route stage also pads ends that meet hold by little. In release 1.0
that took 3,148 cells at 2,142 endpoints, and sign-off reads no such need
beyond the derates.

On the final layout the capture clock of ``u_rob.skid_count[1]`` comes 61.0
ps (slow) and 34.9 ps (fast) after the reference pin's early arrival. From
the clock tree stage to extraction the tree's latency fell by about 37 ps
at both pins (the fast mean from 309.4 to 272.7 ps), so the gap between
them moved by under 1 ps. With both corners in one session, the capture
clock read 290.2 ps at the fast corner, as it did with the fast corner
alone, so the latencies did not mix. Two smaller departures were left as
they are. The route, ECO and finish stages read the SDC before any wires
exist, so the reference pin is picked on a tree without wire delay. On
release 1.0's final database that was
``u_merge_south.g_bank[4].u_fifo.g_store.g_entry[1].entry[0]``, which on
extracted wires is 5.4 ps earlier at the fast corner than
sign-off's pick, so port paths read 5 ps pessimistic for hold and about as
optimistic for setup. The ECO stage's ``before`` line is read after
extraction without the SPEF, on nets without wires.

Fix
---

From the clock tree on, the top's stages source ``tools/hooks/top_aim.tcl``,
which aims the layout tool at the tables alone and turns off its cures of
nets that switching neighbours disturb. Without the cures turned off, the
ECO stage spent 6,174 buffers and 51 ps of setup on them, and sign-off
checks no noise. The bank
keeps its hook, so that its views and stages are unchanged.

``TOP_HOLD_MARGIN`` is -0.01 ps, which stops the repair's padding at the
clock tree and route stages. Under the new hook that padding had put 6,247
cells in at the route stage. The ECO stage still repairs hold to 3 ps on
extracted wires.

A new stage, ``make top-trim`` (``flow/scripts/top_trim.tcl``), runs between
the ECO stage and finish. In up to three batches it times the routed top on
extracted wires at both corners, finds the worst hold path through each hold
cell and its endpoint, and makes at most one change per endpoint. The
change is the removal of the cell with the longest delay that the
endpoint's slack pays for at both corners with 3 ps left over
(``TOP_TRIM_HOLD_MARGIN``), or else a quicker delay cell that leaves twice
that. The touched nets are routed again incrementally and extracted, and
every change on the worst path of an endpoint that fell under 3 ps is
undone. An endpoint that rerouting nearby moved under 3 ps gets the
quickest delay cell in front of it. The stage stops on router violations
and on failing hold, and then times the shift mode with
``flow/sdc/tsu_top_shift.sdc`` at both corners.

Results
-------

Both builds ran the top's stages on release 1.0's bank and on four threads.
The flow's own figures read the hook of their build, so the two columns of
flow slack are not read alike.

.. list-table:: Release 1.0 and the new flow
   :header-rows: 1

   * - Figure
     - Release 1.0
     - New flow
   * - hold cells after the clock tree stage
     - 10,668
     - 5,320
   * - hold cells after the route stage
     - 13,942
     - 5,328
   * - hold cells after the ECO stage
     - 13,942
     - 6,188
   * - hold cells after the trim
     - 
     - 4,053
   * - cells
     - 89,113
     - 78,009
   * - cell area (um2)
     - 84,516.7
     - 82,763.9
   * - flow setup, slow / fast (ps)
     - +42.9 / +223.8
     - +81.6 / +254.7
   * - flow hold, slow / fast (ps)
     - +3.9 / +3.5
     - +4.3 / +3.0
   * - sign-off setup (ps)
     - +99.3
     - +77.2
   * - sign-off hold (ps)
     - +9.1
     - +1.3

The trim removed 2,136 hold cells and made 2,170 quicker, undid 34 changes
and added one delay cell. Setup at the slow corner stayed at +81.6 ps, since
the worst path ends at a clock gate and carries no hold cell, and the shift
mode read hold +4.3 ps (slow) and +3.0 ps (fast). The sign-off figures are
from ``signoff run signoff/tsu_top.toml --only slack`` on the new layout
(slack PASS, 36 of 36 items, both modes at three corners). Its hold of
+1.3 ps is on a link between two registers of engine 2's completion path
at the fast corner, 1.7 ps under the flow's reading of the worst end. Its
setup of +77.2 ps is from ``tm_ready`` to the clock gate
``u_rob.g_skid[0].u_icg`` at the slow corner, 22.1 ps less than release
1.0. We take that to be the setup repair of the clock tree and route
stages, which no longer works for crosstalk and for port budgets that grow
with the period.

Run alone on release 1.0's ECO database, the trim took out 9,239 of its
13,942 hold cells and made 2,767 quicker, undid 68 changes and added three
delay cells, which left 4,706. That is how many of the release's hold cells
were surplus on its routed layout. Its setup at the slow corner went from
+102.3 to +131.9 ps and its hold at the fast corner from +8.2 to +3.0 ps,
in the flow's new reading.

``make hold-classes-top`` sorted the hold cells of both final databases by
cause, with ``tools/hooks/top_aim.tcl`` as the sessions' hook.

.. list-table:: Hold cells by class, fast corner
   :header-rows: 1

   * - Class
     - Release 1.0 cells
     - Release 1.0 endpoints
     - New cells
     - New endpoints
   * - memory pins
     - 258
     - 203
     - 0
     - 0
   * - output ports
     - 5
     - 5
     - 0
     - 0
   * - scan inputs
     - 2,399
     - 1,984
     - 568
     - 553
   * - input ports
     - 6,010
     - 1,609
     - 3,059
     - 1,553
   * - engine port internal
     - 386
     - 328
     - 0
     - 0
   * - gated and free
     - 1,327
     - 1,338
     - 1
     - 3
   * - other registers
     - 3,557
     - 4,525
     - 425
     - 457
   * - total
     - 13,942
     - 9,992
     - 4,053
     - 2,566

The input ports keep most of the cells. Their paths start at the
reference pin's early arrival and end at the register's late one, about
35 ps apart at the fast corner with no common path removed, and the cells
left there did not fit the trim's margin.

.. list-table:: Stage run times on four threads
   :header-rows: 1

   * - Stage
     - Release 1.0 (s)
     - New flow (s)
   * - clock tree
     - 74
     - 68
   * - route
     - 121
     - 59
   * - ECO
     - 300
     - 22
   * - trim, with the shift check
     - 
     - 80
   * - finish
     - 13
     - 19

Release 1.1
-----------

Release 1.1 runs the trim with 5 ps in hand at the ECO stage and the trim,
on the bank with the 50 ps input budget (Hold budget of the bank's inputs).
The flow's own reports of that build:

.. table:: The top's stages in release 1.1, flow's reading

   ========  ======  ==========  ================  ===============
   Stage     Cells   Hold cells  Setup, slow (ps)  Hold, fast (ps)
   ========  ======  ==========  ================  ===============
   cts       80,217  5,685       +89.2             +4.6
   route     81,193  6,661       +95.6             +5.5
   eco       82,152  7,620       +99.7             +8.9
   trim      78,609  4,077       +131.4            +5.0
   ========  ======  ==========  ================  ===============

The ECO stage added 959 hold cells on extracted wires, and the trim then
took 3,543 out and made 1,323 quicker, undid 61 changes and added none.
That gave back 31.7 ps of setup at the slow corner in the flow's reading
(+99.7 to +131.4 ps). The shift mode read hold +9.1 ps (slow) and +5.0 ps
(fast) after it. Before the release run, ``signoff run --only
slack,electrical`` on our build of the same commit, whose final DEF has the
same checksum, passed with setup +139.1 ps and hold +2.4 ps, the hold on an
engine input (``eng_req_data[780]`` to ``g_engine[8].u_port.request[12]``),
2.6 ps under the flow's reading of the worst end.

What stays open
---------------

The first version of the trim mended every endpoint under the margin with
the repair's own hold pass, which at a 3 ps margin padded 3,250 cells for
one endpoint, so the stage now undoes its own changes and adds single delay
cells. The trim checks the shift mode once, at its end, and not after each
batch. The functional SDC of the flow leaves the test controls free, so its
hold checks hold those of the shift mode, and the shift reading came out
equal to it. The placement stage, the bank and the views keep the release
hook. Sign-off ran the slack check only, so the clocks, electrical and layout
checks and the deck's DRC and LVS were not run on the new layout. Its hold
of +1.3 ps is thinner than release 1.0's +9.1 ps. The flow therefore keeps
5 ps in hand at both the ECO stage and the trim (``flow/top.cfg``), against
3 ps in this trial, to cover the 1.7 ps between the flow's extraction and
sign-off's. The
views, the bank and the other top stages were not run again.

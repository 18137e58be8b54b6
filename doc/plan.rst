Arugula-TSU specification
=========================

Arugula-TSU is the thread and flow-lock scheduler of one cluster of sixteen
engines. Each engine runs 32 threads, 512 contexts in all, and every thread
runs its packet to completion. A thread that works on flow state that others
use first acquires a lock named by a 48-bit key, sleeps until the lock is
granted, and releases it when it is done. At the end of its packet it sends
a completion with the packet's sequence number, and the TSU hands completed
packets to the traffic manager in sequence order. The chip has four
clusters and carries four copies of the block.

The TSU hashes each key to one of eight lock banks and a lock index within
the bank. A bank keeps the owner of each of its 1,024 locks and a first-in
first-out list of the contexts waiting for it, and a release hands the lock
to the head waiter in the same operation. With hashed keys and every engine
busy, the TSU sustains seven lock operations and one ordered release a cycle
at 1.05 GHz (period 952 ps). An uncontended acquire is granted nine cycles
after its request is registered, for every engine and every bank.

The ports, the request and grant words, the hash and the outcome of every
request are defined in the interface specification (Arugula-TSU interface)
and are not repeated here.

Structure
---------

The design has two levels. ``tsu_bank`` is a hardened partition, placed
eight times as ``u_bank_0`` to ``u_bank_7``. ``tsu_top`` holds the engine
ports, hashing, the spine, grant merging, the reorder buffer and the
configuration registers, and instantiates the eight banks as blocks.

.. table:: Units of tsu_top

   ====================  =====  ================================================
   Unit                  Count  Function
   ====================  =====  ================================================
   ``tsu_eng_port``      16     Port registers, format check, a pending bit per
                                thread, the three credit counters, rejections
                                (kind 5) and the grant output register. Placed
                                beside its engine's pins.
   ``tsu_key_hash``      16     Folds the 48-bit key into a bank (3 bits) and a
                                lock index (10 bits), registered with the bank
                                decode at the end of the spine.
   spine                 1      Broadcasts each engine's 33-bit lane {op 2,
                                thread 5, lock 10, tag 16} to all eight banks
                                with a private valid per bank, and carries back
                                each bank's two grant outputs and sixteen
                                dequeue pulses.
   ``tsu_grant_merge``   2      North for engines 0 to 7, south for 8 to 15. A
                                four-entry ingress FIFO per bank, filled
                                against credits that the bank holds, and a
                                round-robin arbiter per engine over the banks
                                and the configuration answers.
   ``tsu_cpl_stage``     1      Holds completions and configuration accesses, C
                                entries per engine, and arbitrates them into the
                                reorder buffer's four write ports and the
                                configuration registers. Holds a write of the
                                sequence base four cycles, so that the
                                completions that raced it have crossed the die.
   ``tsu_rob``           1      512 entries indexed by sequence number modulo
                                512, in four 128x64 memories interleaved on the
                                two low bits, with the valid and skip bits in
                                flops. Drains one entry a cycle to ``tm_`` and
                                reports it on ``dsp_retire_``.
   ``tsu_cfg``           1      Sequence base, error status, bank status (the
                                banks' ``init_done``) and error sequence.
   reset pipeline        1      Registered stages (``tsu_reset_pipe``) that
                                bring ``rst_n`` to every bank and every region
                                of the top.
   ====================  =====  ================================================

A thread's pending bit is set when its acquire or configuration access
enters the port register and cleared when the answer leaves the grant port
register. A second waited request that enters up to the cycle in which the
answer enters the grant port register is answered by the port itself with
kind 5 and never reaches a bank. The port's own answers hold
their request's credit until they leave, and take turns with the grant
merge for the grant output register.

.. table:: Units of tsu_bank

   ====================  =====  ================================================
   Unit                  Count  Function
   ====================  =====  ================================================
   input registers       1      Register every request lane, valid and credit
                                at the pins.
   request queues        16     One per engine, D entries of 33 bits each, in
                                flops.
   ``tsu_bank_arb``      1      Round-robin over the sixteen queue heads,
                                starting one operation a cycle in the lock
                                pipeline.
   ``tsu_lock_pipe``     1      The read-modify-write pipeline P0 to P3 over the
                                lock table and the waiter tables.
   lock table            4      128x64 register files, two 32-bit lock words to
                                a memory word, 1,024 locks.
   waiter tables         2      NEXT and TAG, one 128x64 register file each,
                                indexed by context.
   grant FIFOs           2      North and south, each with its own output port
                                and a counter of four ingress credits.
   ====================  =====  ================================================

Every bank output comes straight from a register, and every bank input
goes straight into one but for the two grant credits, which go through
their counter's adder, and the request valids, which also enable their
lane's clock gate. The port budgets below leave the bank little of the
cycle at its pins.

The arbiter starts nothing while either grant FIFO lacks a free entry
reserved for the operation, because a release can hand its lock to a waiter
at either end. It also waits while the lock table is cleared after reset.
These are the pipeline's only stalls, so an operation that has started
never stops. Separate FIFOs for the two ends keep grants for one end from
waiting behind the other's.

Lock table and waiter list
--------------------------

Lock l is half l[0] of the 64-bit word l[9:1], and word w is row w[8:2]
of lock memory w[1:0]. Locks 6 and 7 therefore share word 3, which is row 0
of memory 3. Each half is written under the write mask. Parity is even over
all 32 bits, so the cleared word of zeros is a free lock.

.. table:: Lock word

   ========  ===============================
   Bits      Field
   ========  ===============================
   31        parity
   30 to 22  tail context
   21 to 13  head context
   12        waiters present
   11 to 10  nesting count (holds minus one)
   9 to 1    owner context
   0         held
   ========  ===============================

The nesting count is there because different keys can hash to the same
lock. A thread that owns a lock and acquires another key on it is granted
at once, up to four holds, and the lock passes on only after every hold has
been released.

The waiter list is two tables indexed by context c (engine times 32 plus
thread). NEXT holds the context queued behind c, with even parity in
bit 9, and TAG holds c's wake tag, the sequence number of its acquire. Each
table is 512 entries of 16 bits, four to a memory word (word c / 4, field c
modulo 4), written under the mask. An entry is always written on enqueue
before it is read, so neither table needs clearing.

Bank pipeline
-------------

.. table:: Bank pipeline

   =====  ===================================================================
   Stage  Work
   =====  ===================================================================
   P0     The arbiter's winner drives the read address of its lock word.
   P1     The lock word arrives and is replaced by a newer result from P2 or
          P3 where one exists. The decision is made here. Acquire of a free
          lock, or by the owner below four holds, is granted now. Acquire of
          a lock that another context holds writes TAG[c], and NEXT[tail] if
          waiters are present. A release by the owner with more than one hold
          counts down. A release of the last hold reads NEXT[head] and
          TAG[head] if waiters are present, or frees the lock otherwise. An
          acquire at four holds is answered with an error. A release by a
          non-owner or of a free lock pulses ``err_release`` and an invalid
          operation ``err_invalid``. None of these changes the lock.
   P2     The waiter data arrives. A release makes the old head the owner and
          grants it with TAG[head]. The new head is NEXT[head], or the list is
          empty if head equalled tail. The new lock word is written under the
          mask, and the grant or error enters the FIFO of its engine's end.
   P3     Holds the word written in P2 for the operation two behind, whose
          read meets that write on the same clock edge.
   =====  ===================================================================

The bypasses match on memory and word, not on the lock, and carry both
halves. The operation one behind reads before the write and the one two
behind reads on the same edge as it, so in both cases the memory's output
is discarded for the bypassed word. A read that meets a write is never
used.

Each decision in P1 needs only fields that were already known in P1 of the
operation before (held, owner, nesting count, waiters present and tail), so
a release never waits for an earlier operation's waiter read. The one
exception is a release right behind a release on the same lock, whose waiter
read address is the new head. That address comes straight from the NEXT
output of the earlier read, the design's one memory-to-memory path, about
450 ps at the slow corner. Legal traffic never takes it, since a new owner
learns of its grant several cycles later, but the bank must be right for any
input and the bank bench drives it directly. The bank therefore completes
one operation a cycle, even back to back on one lock.

Latency
-------

An uncontended acquire takes nine cycles from port register to port
register. Every bank has the same number of registers on every path, so
the latency is equal for every bank and every engine by construction.

.. table:: Uncontended acquire

   ======  ================================================
   Cycle   Register
   ======  ================================================
   0       engine's port register
   1       hash and bank decode at the end of the spine
   2       bank input register, after one spine crossing
   3       queue entry written, arbiter picks
   4 to 6  P0, P1 and P2
   7       bank grant output register
   8       grant merge ingress at the engine's end
   9       grant port register
   ======  ================================================

If placement shows that one spine crossing does not fit in a cycle, a
register is added on every lane in both directions at once. The latency
becomes eleven cycles, still equal everywhere and within the bound of 15,
and D must then be at least 7 (see Credits below).

Memories
--------

All 52 memories are the kit's ``fakeregfile_128x64`` (one read and one
write port, write mask): four for locks and two for waiters in each bank,
and four in the reorder buffer. Each sits behind the ``tsu_regfile``
wrapper with a simulation model of our own, since the kit's model has
other ports.

The waiter list was first planned on 256x32 memories, but the kit's
``fakeram7_256x32`` has a single port and no write mask. An enqueue writes
one 16-bit field in NEXT and another in TAG, so on that memory every
enqueue would need a read first and the bank could not finish an operation
a cycle. The 128x64 register file holds the same 8 Kbit per table.

The kit ships typical timing only. The memory views carry a 10% derate, and
every figure that rests on them is an estimate. Power analysis takes 5 mW
for each of the 52 memories, which is 30 mW in a bank and 20 mW in the top.

Clock
-----

There is one clock, ``clk``, rooted with the engines' clock, with an
uncertainty of 30 ps for setup and 8 ps for hold. The modes are ``func``
at 1.05 GHz and ``shift`` at 100 MHz.

The clock pin sits in the middle of the north edge. A balanced trunk runs
down the spine and taps each bank row at the middle of the banks' spine
edges, and also feeds the bands and the spine logic. The insertion delay to
every flop and memory is at most 640 ps through both levels, planned as
about 350 ps from the pin to a bank's clock pin and about 250 ps inside the
bank. The top's own registers are delayed to match the bank's internal
insertion, and the skew over both levels stays within 120 ps. The sign-off
command measures neither figure, so the project's flat timing script
reports both.

Reset
-----

``rst_n`` is registered and fanned out through R = 4 stages to every bank
and every region of the top, so all logic leaves reset in the same cycle.
Two of the stages are inside the bank, right behind its ``rst_n`` pin.
``rst_n`` must be low for at least R + 1 = 5 cycles. By then every stage
holds the low level at once, so the pipeline's own power-up state does not
matter, and all logic is held in reset together for at least one cycle.

A TSU reset loses every lock, waiter, completion and credit, so the engines,
the traffic manager and the dispatcher are reset with it. The engines leave
reset with no credits and must be out of reset by cycle R, counted from the
first edge at which ``rst_n`` is sampled high. The TSU then returns D
lock-class and C completion-class credits to each engine, one a cycle, and
raises ``dsp_skip_ready``. Its grant counters start at G = 32 + D + C and
the engines send no start-up pulses. The exact cycles are in the interface
specification (section Reset).

After reset each bank clears its lock table, one word in all four lock
memories a cycle, which takes 128 cycles, and then raises ``init_done``.
Lock requests that arrive meanwhile wait in the queues.

Test
----

Both levels are fully scanned. Flops are the kit's scan flops with a
synchronous reset, since no ASAP7 scan flop has an asynchronous one. Clock
gates sit behind ``tsu_icg`` (the kit's ICG cell, test enable on
``scan_en``) on the queue entries, the pipeline and the port registers. The
shift mode runs at 100 MHz with ``test_mode`` high. ``scan_en`` is left free
there and timed as an input with the tester's budget of 4 ns outside, since
the tester drops it before each capture edge and raises it after. Both
levels' flows keep its hold check and pad its paths to the scan enables and
the clock gates' test enables.

Each bank has two chains of 3,294 flops. The top joins the sixteen bank
chains to its sixteen ``scan_in`` and ``scan_out`` ports, so each top chain
runs through one bank chain and a sixteenth of the top's own flops, 4,487
or 4,488 flops in all, which shift in 45 us at 100 MHz. The chains are
stitched by location after the first global placement. Every top chain
starts and ends at a flop beside the scan pins in the middle of the north
edge, so the way to a southern bank and back is a whole cycle between
flops rather than a share of the port budget, which the functional mode
also times.

Floorplan
---------

The die is 270.7 x 431.7 um as placed, 1.59 times taller than wide. A spine 75 um
wide runs north to south down its middle. It holds the top's logic, the
reorder buffer memories near its south end, and the vertical wires on M5
and M7. The eight banks stand in four rows on either side of it, a mirrored
pair in each row. The west bank is placed R0 with its pins on its east
edge and the east bank MY, so both face the spine with the same pin order
from north to south. Channels between rows are at most 10 um.

A band about 25 um deep along the north edge holds the port registers of
engines 0 to 7, in order from west to east, and the wires from their pins
to the spine on M4 and M6. The clock, reset and test pins sit in its
middle. The south band holds engines 8 to 15 in the same way, with the
traffic manager and dispatcher pins in its middle.

A bank has a core of 94.6 x 86.7 um inside 1.08 um margins, at 62% utilization after placement. All of its pins are on the
spine edge, on M4 and M6, with the request lanes grouped by engine. The
input registers and queues sit along that edge, and the lock pipeline in
the middle. The six memories are in the outer half with their pins facing
the pipeline, and the channels beside them are wide enough for pin access.

Banks route on M1 to M6 and bring their power pins out on M6, as straps
across the whole bank. The top routes to M7, and its M7 straps cross the
banks' M6 straps. The grid and its drop are derived under Power grid below.

Sizes and margins
-----------------

Figures marked as estimates rest on the cell counts and the typical-only
memory views. They are derived again from the trial synthesis and the
placed design.

Bank outline
~~~~~~~~~~~~

The six memories take 6 x 8.36 x 33.6 = 1,685 um2. The estimate of 33,000
cells at an average of 0.09 um2 adds 2,970 um2. At 62% the two need
(1,685 + 2,970) / 0.62 = 7,510 um2 before halos.

The die's aspect ratio ties the bank's height H to its width W. The die is
2W + 75 um wide and 4H + 3 x 8.7 + 2 x 25 = 4H + 76 um tall, and 1.6 times
the width gives H = 0.8 W + 11 um. On 7,510 um2 alone that is about 90 x 83
um. We keep the outline at 105 x 95 = 9,975 um2, a third more, for the
memory halos, the pin-access channels and the input registers along the pin
edge. The margin also covers the least certain figure, the average cell
area, since a scan flop takes 0.36 um2 and the queues alone hold
16 x 8 x 33 = 4,224 bits at D = 8. The outline is an estimate, and it is
sized again from the trial synthesis area so that the placed bank comes to
62%.

The trial synthesis came out far smaller than the estimate (13,292 cells
and 2,670 um2 of cells at D = 10, below). A first placement on a 7,340 um2
core gave 69.3% with scan flops, port buffers and repair, so 62% needs
8,200 um2. With H = 0.8 W + 11 um that is a core of 94.6 x 86.7 um, which
the placed bank fills to 62.0%. In the first routed builds hold repair
after the clock tree added thousands of buffers (about 6,800 at first,
1,351 in release 1.1), since the layout tool's full timing aim read hold
up to 47 ps short of sign-off. With the stages from placement on aimed at
sign-off's reading, and the clock gates and scan order of release 1.2, the
bank keeps 8 hold cells and comes to 61.6% placed and 62.0% routed (62.03%,
2.6 um2 over the 62%).

Top outline
~~~~~~~~~~~

Two banks and the spine give 2 x 105 + 75 = 285 um. Four rows, three
channels of 8.7 um and two bands give 4 x 95 + 26 + 50 = 456 um, which is
1.60 times the width. The top's own logic needs little of that area
(35,000 x 0.09 + 4 x 281 = 4,270 um2 in about 44,700 um2 of spine and
bands), so the top is bound by its wires, not its cells.

With the bank's real outline, and the die's two margins of 1.08 um in its
width, the same rules give 2 x 96.8 + 75 + 2 x 1.08 = 270.7 um and
4 x 88.8 + 3 x 8.7 + 2 x 25.2 = 431.7 um, a ratio of 1.59.

Each band carries the wires of four engines, about 4 x 125 = 500, across
the cut beside the spine. At 25 um the band has 25 / 0.048 = 520 tracks on
M4 and 25 / 0.064 = 390 on M6, so these wires take 55% of them. A band of
17.5 um would have been at 78% before any logic.

Spine width
~~~~~~~~~~~

.. table:: Vertical wires in the spine

   ===========================================================  =====
   Wires                                                        Count
   ===========================================================  =====
   request lanes, 16 x 33 bits                                  528
   private valids, 16 engines x 8 banks                         128
   grants, 8 banks x 2 ends x 30 (valid, 28 data, credit)       480
   dequeue pulses, 8 banks x 16                                 128
   bank status and error pulses, 8 x 4                          32
   reset and scan, 8 x 5 plus ``scan_en`` and ``test_mode``     42
   total                                                        1,338
   ===========================================================  =====

M5 at a 48 nm pitch gives 20.8 tracks per um, and M7 at 64 nm gives 15.6,
together 36.5. Holding the through wires to half of the vertical tracks
leaves the rest for the spine's logic and power, and needs
1,338 / (0.5 x 36.5) = 73 um, so the spine is 75 um wide. The count takes
every wire as if it ran the full length. At the middle of the spine, where
the north and south lanes overlap, fewer than 1,000 cross.

The longest spine crossing runs from the band's inner edge past three rows
to the middle of the farthest bank's edge, 3 x 103.7 + 47.5 = about 360 um.
It has one cycle to itself (cycle 2 in the latency table).

Bank pins
~~~~~~~~~

The bank has 632 signal pins: 528 request data, 16 valids, 16 dequeue
pulses, 30 for each grant end, 4 status and error pins, clock and reset, 2
test controls and 4 scan pins. The 95 um spine edge has 95 / 0.048 = 1,979
tracks on M4 and 95 / 0.064 = 1,484 on M6. With half of the pins on each
layer, a pin takes every sixth M4 track and about every fifth M6 track,
which leaves M6 room for the power straps.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the registers, as the sign-off
command does, so the clock insertion is common to both sides of a port.
The 30 ps setup uncertainty comes out of the inside share.

.. table:: Port budgets in the func mode, and in shift at the top

   ======================================================  =============  ======  ========
   Ports                                                   Outside        Inside  Earliest
   ======================================================  =============  ======  ========
   bank inputs                                             524 ps (55%)   428 ps  50 ps
   bank outputs                                            571 ps (60%)   381 ps  0
   top engine ports                                        380 ps         572 ps  0
   top traffic manager, dispatcher, reset and test ports   475 ps         477 ps  0
   every top port in shift mode                            4.0 ns         6.0 ns  0
   bank inputs in shift mode                               4.0 ns         6.0 ns  50 ps
   ======================================================  =============  ======  ========

A bank input has its register at the pin, so the outside share carries the
launch at the spine's end and the crossing of up to 360 um. A bank output
leaves its register straight to the pin and crosses back to the ingress
register at the far end, which needs the larger share. One set of bank
budgets holds in all eight placements. It is checked against the farthest
row and confirmed by flat timing with extracted parasitics across both
levels.

The earliest column is the minimum delay, the time after the mean arrival
before which a port may not change. A bank input is launched by a register
of the top and crosses the spine, so it does not change at the mean arrival,
and every picosecond that the bank may count on saves hold cells in all
eight copies. In the release 1.0 layout the top's data reached the 4,264
data pins of the eight banks, at the fast corner with early derates, 13.6
to 209 ps after the bank's mean arrival, 101 ps at the median, and 90% of
them 52 ps or later. The bank counts on 50 ps, and the top holds it
through the bank's timing views. An input whose register inside meets hold
only with those 50 ps asks for them in the view's hold arc, and the top's
hold repair pads that path on the top's side, with the top's own 8 ps of
hold uncertainty as margin, so the bank's check keeps its 8 ps as well. An
input whose path inside has hold slack to spare may arrive earlier. The
top's hold check through the views and the flat timing over both levels
judge both sides together. In the release 1.0 layout 552 of the pins arrived before
58 ps, short by 7.4 ns in all. The few of them that need it are padded
once at the top, where a cell in the bank would be placed eight times.
Bank outputs stay at 0. The top's registers that take them
are clocked up to 23 ps after the bank's mean arrival, so the top pads
those short paths on its own side as before.

Clock insertion
~~~~~~~~~~~~~~~

The trunk to the farthest tap is 25 + 3 x 103.7 + 47.5 = about 384 um, and
it is planned at about 350 ps to the bank's clock pin. The bank's own tree
over 105 x 95 um is planned at about 250 ps. That is 600 ps of the 640 ps
cap, with 40 ps left as margin. The top's own registers tap the trunk
closer to the pin, so their branches are delayed to arrive with the banks'
registers at about 600 ps, within the 120 ps skew.

On the routed design of release 1.2 the flat timing script measures less
than planned. At the slow corner the clock reaches a bank's pin after 280 to
284 ps and the bank's registers 159 to 212 ps later, and the insertion to
every flop and memory over both levels is 429.3 to 488.7 ps, a skew of
59.4 ps. At the fast corner the figures are 301.2 ps and 44.0 ps. These are
arrivals midway between early and late, as the tree builds them, and the
skew limit is judged on them. With the 5% derates applied the other way
round to the earliest and the latest pin, and no common path removed, the
spread is 118.9 ps at the slow corner.

Power grid
~~~~~~~~~~

The static drop of 2.5% is split into 1.0% inside a bank and 1.5% at the
top, since the two add. The bank's grid is M1 and M2 rails, M5 straps of
0.12 um and M6 straps of 0.288 um, both at 5.4 um, and the M6 straps are
its supply pins. The top has the same rails, M5 straps of 0.216 um and M6
straps of 0.288 um at 5.4 um in the spine and bands, and M7 straps of
0.544 um for each net at 2.7 um over the whole die. The kit's rules allow
M7 no wider than 0.64 um, so the top's M7 is many narrow straps rather than
a few wide ones. The register files' M4 pins get
M5 straps of their own at 2.16 um, joined to the M6 straps.

The chip feeds the top from its own grid above M7, whose straps of each net
run east to west every 40 um. We take a feed point wherever one of them
crosses a top M7 strap of its net. The rows of the two nets alternate every
20 um and lie symmetrically about the die's middle, so each band has a row
of one net inside it and one of the other just outside.

The drop is judged at the typical corner's 0.7 V, so the top's 1.5% is
10.5 mV. On the workload the top draws about 610 mW (609.6 mW in the
release 1.2 run), or 870 mA a rail. The banks take 533 mW of it, 66.6 mW
each from the bank's own run. Every
register file counts with its own Liberty power plus the specification's
5 mW, about 11 mW each, so the figure is on the safe side. Over a bank one
M7 strap of a net carries about 96 mA / 36 = 2.7 mA over the bank's 88.8 um,
or 0.030 mA/um, between rows 40 um apart. With 0.74 ohm/um for a 0.544 um
strap the worst drop midway is 0.030 mA/um x (40 um)^2 x 0.74 ohm/um / 8 =
4.4 mV.
That leaves about 5 mV for the M6, M5 and rail paths down to the cells,
which the spine's cells need. More M7 would take more than half of the
layer in the spine, where the signals use about 43% of it.

The sign-off drop check takes a hardened block's or a memory's current in
at one node tied to its pins at their centre, so a bank's whole current
runs along its own M6 pin straps from the bank's centre line to the nearest
M7 strap. That reads about 30 mV at the bank's node, nearly all of it in the
bank's own pins, where the bank's real current is spread over its whole
grid. We therefore judge the top's standard cells at their own supply pins
by a check of our own, on the sign-off run's voltage files
(``make ir-cells``), and list the banks' nodes as open.

Credits
~~~~~~~

A lock-class credit goes round a loop of about nine cycles, from the
request entering the port register to the next request that it pays for.
Seven operations a cycle over nine cycles need 7 x 9 = 63 requests in
flight, which 16 engines with D = 4 would cover if every bank always had
work. Hashed requests spread unevenly, so some banks sit idle while others
hold a backlog. A cycle-level count of the loop, with keys spread evenly at
random over the banks and one credit a cycle per engine, gives 6.9
operations a cycle at D = 5 and 7.2 at D = 6. With a spine register added
each way the loop grows to about eleven cycles, and the same count gives
6.9 at D = 6 and 7.3 at D = 7. So D is at least 6, or 7 with the added
register. These are estimates, and the workload run measures the figure at
the chosen D. D was planned at 8 and is accepted from 2 to 10. Trial
synthesis sets it to the value in that range, at or above the floor, whose
bank comes nearest 33,000 cells. That is D = 10, the top of the range.

The completion-class loop is shorter, about six cycles through the staging
entries into the reorder buffer and back (an estimate). One release a cycle
needs one completion a cycle from the sixteen engines together, which C = 1
would cover on average. We take C = 2 for two reasons. A configuration
access holds its credit until its answer leaves, and with C = 1 the thread
waiting on it would block every completion of its engine. With C = 2, three
engines completing at their full rate (3 x 2 / 6) already keep up with one
release a cycle.

An engine can be owed one answer for each of its 32 threads, since a thread
has at most one waited request outstanding. Every rejected request holds
its credit until its answer leaves, so at most D + C rejections are owed on
top. The grant credits are therefore G = 32 + D + C, which is 44 at D = 10
and C = 2.

A bank holds four ingress credits for each end. To send one grant a cycle
to one end, the loop from the bank's grant output register through the
ingress FIFO and back to the bank's credit counter must take at most four
cycles.

Sustained rates
~~~~~~~~~~~~~~~

Each bank starts at most one operation a cycle, so the eight banks can take
eight lock operations a cycle. Hashed requests reach them unevenly, and an
engine's lock credits gather in the queues of the banks that are behind. A
bank that has caught up then finds too few requests to start, while the
engines wait for their credits. With a lock request waiting at every engine
in every cycle, the workload run keeps 151 of the 160 lock credits out on
average and measures 7,632 to 7,676 lock operations per 1,000 cycles over
seeds 1 to 10 (run top-workload-seeds). That is about 96% of the banks' rate,
and it is the sustained lock rate at D = 10.

The reorder buffer drains at most one entry a cycle, so one ordered release a
cycle is the most the TSU can sustain. It reaches that rate as long as the
head entry's completion has arrived by the time the drain gets to it. The
dispatcher issues number s only after s - 512 has been retired, so at one
release a cycle a packet has about 512 cycles from its dispatch until it is
at the head. Its completion needs about eight of them to pass from the
engine's port into the buffer and be retired. A packet that takes longer
holds up the drain for the difference, however many completed entries wait
behind it.

In the workload run the banks are saturated as above, and each packet takes
one lock and then completes. The engines send the packets' requests ahead of
the lock-only threads'. Over seeds 1 to 10 the longest time from a packet's
dispatch to its completion was 196 to 271 cycles, and the drain retired an
entry in every cycle of the window. With the banks equally full, packets of
two locks took up to 427 cycles over seeds 1 to 5 and still kept the rate,
while packets of three locks took up to 695 cycles and lost up to 8 releases
per 1,000 cycles. These two come from copies of the bench with more locks
in each packet, recorded with the same run. One release a cycle therefore
needs packets that finish well within the 512 cycles of the window. In the
workload it is the lock-only threads, whose work holds up no completion,
that fill the banks to their rate.

Hot lock
~~~~~~~~

A single lock has two regimes under legal traffic. While requests for it
wait in the bank's queues, the bank starts one of them every cycle, which
is 1,000 operations per 1,000 cycles. In the top's hot-lock run this phase
takes up to 512 acquires, one per context, and their releases. It is the
phase that the hot-lock figure measures. Once the queues hold none, the
lock moves at one handoff per grant round trip. That is about ten cycles
from a release entering the port register to the new owner holding its
grant (about six at the bank's ports), plus the owner's hold time h, so the
lock sustains 1000 / (10 + h) handoffs per 1,000 cycles. A hold of 20
cycles gives 33.

Trial synthesis
~~~~~~~~~~~~~~~

The cell counts of a bank and of the top at each D come from synthesis at
the slow corner with the project's script, before scan and layout. The
top's count leaves out the banks.

==  ==========  =========
D   Bank cells  Top cells
==  ==========  =========
2   5,178       not run
6   9,333       not run
8   11,249      56,225
10  13,292      56,384
==  ==========  =========

Even at D = 10 a bank is 40% of the planned 33,000 cells, while the top is
60% over its 35,000. Nothing is padded or cut to meet the plan: the planned
size is corrected to about 13,300 cells a bank and 56,400 at the top, or
about 163,000 in all against the requirement's estimate of 300,000. Both
levels stay within the locked ceilings (66,000 and 70,000). The top's count
is led by the engine ports (17,400 cells, of which the rejection storage of
D + C entries takes 9,300), the grant merges (11,300), the completion stage
(10,900) and the reorder buffer (10,200).

The 1.2 GHz grade
-----------------

The chip also takes a faster grade of the same block, at 1.2 GHz (period
833 ps). It is the same RTL with the same benches, cycle for cycle, in the
same outline, with the same pins, memories, channels and layers, so either
grade drops into the chip's floorplan. The constraints differ, and at the
top the layout settings for the register files' straps, the clock wire
estimate and the hold margins. Latency stays nine cycles at every bank, a bank
still starts one operation a cycle on a hot lock, and the workload's rates
per 1,000 cycles are those of the 1.05 GHz grade, 14% more per second. The
grade is built with ``make GRADE=1200`` into a folder of its own, and the
1.05 GHz grade stays the default.

Clock and budgets
~~~~~~~~~~~~~~~~~

``clk`` runs at 833 ps in ``func``, with the same 30 ps of setup and 8 ps of
hold uncertainty. The ``shift`` mode stays at 10 ns. The insertion cap of
640 ps, the skew limit of 120 ps over both levels, and the 35% SLVT cap are
unchanged.

The outside delays at the top's ports belong to the neighbours and do not
scale with the period, so the whole 119 ps that the grade takes away comes
out of the inside share: 423 ps at the engine ports and 328 ps at the other
top ports, once the 30 ps of uncertainty is taken off. The bank keeps the
1.05 GHz grade's split at its pins, 55% of the cycle outside on inputs and
60% on outputs, one set for all eight placements. Both sides of that split
have time to spare at 833 ps, so there is no reason to move it. In the
grade's first trial build (run ``grade-1200-trial``) the bank's worst
input path, a grant credit through the credit counter's adder, used 278 ps
of its 345 ps, and the worst output, ``err_parity``, 224 ps of its 303 ps.
At the top the worst path into a bank pin, a hashed lane into ``req_data``,
had 128 ps to spare, and the worst path back from a bank output, a dequeue
pulse into the engine's dequeue register, 143 ps. Both are read by the
top's own timing through the bank's views.

.. table:: Port budgets of the 1.2 GHz grade in the func mode (inside includes the 30 ps of uncertainty)

   ======================================================  =============  ======  ========
   Ports                                                   Outside        Inside  Earliest
   ======================================================  =============  ======  ========
   bank inputs                                             458 ps (55%)   375 ps  50 ps
   bank outputs                                            500 ps (60%)   333 ps  0
   top engine ports                                        380 ps         453 ps  0
   top traffic manager, dispatcher, reset and test ports   475 ps         358 ps  0
   ======================================================  =============  ======  ========

The shift mode's budgets are the same as at 1.05 GHz.

Where the cycle goes
~~~~~~~~~~~~~~~~~~~~

The 1.05 GHz layouts of release 1.2, timed at 833 ps, miss by 23.5 ps in
the bank and 8.8 ps at the top by sign-off's reading, and by 33.3 ps flat.
Rebuilt for 833 ps, the layouts meet it. The classes that bind at the slow
corner are these (sign-off's reading of each level; the trial build is run
``grade-1200-trial``). At release 1.2 the memory path was not the worst
path into any of its endpoints, which the loop's own paths were.

.. table:: The worst path classes at 833 ps, slow corner

   ===================================  =============================================  ===========  ===========
   Class                                Worst path                                     Release 1.2  Trial build
   ===================================  =============================================  ===========  ===========
   lock pipeline loop                   queue count to P0, P1 lock to P2 and to the     -23.5 ps     +51.0 ps
                                        memories' enables
   memory outputs                       NEXT read data to the P2 waiter decision       not worst    +45.6 ps
   spine crossing                       hashed lane to a bank's ``req_data``           not binding  +127.5 ps
   reorder buffer from ``tm_ready``     port to the skid buffer's clock gate           -8.8 ps      +39.0 ps
   ===================================  =============================================  ===========  ===========

The memory path shows where the time goes. The NEXT memory's read clock
arrives 180 ps after the bank's clock pin and its read takes 240 ps (218 ps
typical plus the 10% derate), so the data leaves it at 420 ps. Fourteen
gates of the P2 decision take 510 ps and the flop's setup 17 ps. The
capture clock arrives 182 ps after the pin, 833 ps later, less 30 ps of
uncertainty and with 7 ps of common path given back, so the path has
45.6 ps to spare. That figure rests on the register file's typical view and
is an estimate. The lock pipeline's loop is all gates, and closes by sizing
and Vt. ``tm_ready`` reaches the skid buffer's clock gates, which are
clocked ahead of the registers' mean, so the port's inside share also loses
the gates' clock lead. In the first trial build, flat timing over both
levels read that path 33 ps worse than the top's own timing, because the
flat mean arrival takes in the banks' registers, which arrived about 40 ps
after the top's. With the two levels lined up (Hold and skew, below) the
two readings agree within 5 ps.

Vt plan
~~~~~~~

Synthesis and repair may use SLVT up to 35% of the cells, as in the
1.05 GHz grade, and the repair swaps Vt by slack. Flops and clock cells
stay LVT. The trial build needed little of it, 0.5% of the bank's cells
and 4.6% of the top's.

Static drop at the grade's power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Power follows the clock. A register file's Liberty power scales with the
frequency while the specification's 5 mW on each stays, so a register file
draws about 8% more. The bank draws 71.8 mW at 833 ps against 66.6 mW, and
its own drop reads 0.51% against its 1.0%. The top's register files read
9.7 mV (1.38%) at 1.05 GHz, which scales to about 10.5 mV (1.50%), right at
the top's limit. Most of that lies between a register file's own node and
the grid, where the current runs along the M4 pins to the nearest via of
the M5 straps. The grade therefore doubles those straps over the top's
register files (0.12 um at 1.08 um in place of 2.16 um). With it, and the
banks at 71.8 mW, sign-off's drop check read the register files at 8.8 and
7.0 mV (1.26% and 1.00%) and the worst standard cells at 5.7 and 6.0 mV.
The banks' own nodes read 2.78% and 3.01%, for the cause given under Power
grid, so the top's drop item stays open there at this grade too.

Hold and skew
~~~~~~~~~~~~~

The top lines its registers up with the banks' by delay buffers at the
tree stage, on estimated clock wires. On M5, as in the 1.05 GHz grade, the
estimate read the top's register tree 45 ps and the banks' clock pins 34 ps
slower than the routed tree's extraction, since the tree runs mostly on
M7. The tree stage then read the two levels 13 ps apart, and they came out
about 40 ps apart, which gave a flat skew of 79.8 ps (139.3 ps with the
derates turned against it). The grade's top therefore estimates its clock
wires on M7, which matches the extraction within 1 and 6 ps. In the trial
build with it (run ``grade-1200-m7-clock``) the flat insertion over both
levels was 477.8 ps and the skew 58.3 ps at the slow corner, 115.1 ps
derated, against 488.7, 59.4 and 118.9 ps in release 1.2, and 295.2 ps
and 47.0 ps at the fast corner. The skew limit is judged on arrivals
midway between early and late, as the tree is built, and the derated
reading is given beside it.

Hold at the top is set by the gap between the flow's extraction and
sign-off's. Sign-off's extraction reads the long upper clock wires 18 to
30% slower, and the mean arrival about 8 ps later, so a path loses hold
where its capture branch crosses more of those wires than its launch
branch or the port budgets' reference pin. The budgets' reference also
moved. The flow's stages read the constraints before any wire is loaded,
and picked a register that sign-off's extraction read 7.3 ps later than
its own pick, which cost the engine inputs that much hold. The grade's top
therefore reads the constraints again once the extracted wires are loaded.
The margins of its trim come from the largest drop of each class on the
release 1.2 layout and two grade builds: 12 ps at bank pins, 10 ps at
registers and input ports, 9 ps at scan inputs, and 4 ps at memory pins and
output ports, which lose at most 2 ps. The records are Top hold gap by
class and 1.2 GHz grade closure.

Functional ECO of release 1.4
-----------------------------

Release 1.4 changes two configuration registers (the Interface's
Configuration registers section, rows marked release 1.4). Register 3 keeps
the first completion or skip in error since error status bits 4 to 6 were
last all clear, and the new register 4 holds a sticky parity error bit for
each bank. The released tops of both grades were frozen, so the change was
made as a functional ECO on each grade's final top database, the way a block
is changed once its layout is signed off. The bank, its views and its
sign-off stayed as released.

From release 1.5 the change is in ``rtl/`` and ``tb/``, and both grades'
tops are laid out from them again together with the repair of the sequence
base write and the shift mode's timing of ``scan_en``. The ECO below is
kept as it ran: its patch, stage, checks and configurations stay in the
tree outside the build and CI, and run at commit d14cf88.

Sources and start
~~~~~~~~~~~~~~~~~

``rtl/``, ``tb/`` and the flow stay as they are, so make still rebuilds the
released databases of both grades. The change is the patch
``eco/release-1.4.patch``, which ``make eco-sources`` applies to copies in
``build/eco/src``. Of the RTL only ``tsu_cfg`` changes, and the reference
model and the top bench change with it. The ECO stage first checks the start
(the top's synthesized netlist and its final database, DEF, netlist and GDS)
against the digests in ``runs/eco/start_1050.sha256`` and
``runs/eco/start_1200.sha256``, and stops on any difference. The flow
writes every one of these files byte for byte the same from an empty build
folder, which CI shows on each run at 1.05 GHz.

The cone
~~~~~~~~

The patched RTL goes through the top's own synthesis, which infers no
clock gate, so the new registers have none. Of the 93 registers of
``u_cfg`` in the new netlist, 51 keep their next state, 34 change
(``error_seq``, all 16 bits, and ``answer_word`` bits 0 to 15, 21 and 22,
since address 4 now reads data) and 8 are new (``parity_banks``). A
register's next state counts as unchanged when its D function gives the
same values as the start's over 1,536 random patterns from the registers'
names, some at even odds, some with rare ones or zeros, and some with small
numbers on each bus so that address decodes hit. The new cone then runs
back from the changed and new registers' D pins to registers, ports, banks
and any net whose values the start netlist already has. The proofs of
equivalence settle any match that only looks alike.

.. table:: Cones of the change (``scripts/eco_netlist.py``)

   ===============================================  ========  ========
   Figure                                           1.05 GHz  1.2 GHz
   ===============================================  ========  ========
   New cone cells, without the 8 registers          109       114
   Nets where the new cone starts                   128       131
   Old cone cells behind the changed registers      469       499
   Old cone cells that feed nothing else            92        90
   ===============================================  ========  ========

The layout tool takes the patched netlist into the routed database. It
matches the start's cells by name and function, proves its own matches, and
removes the start cells left without a load (39 at 1.05 GHz and 44 at
1.2 GHz, fewer than the old cone above, since it reuses more of the start's
logic). Every start cell is held in place. The new gates are placed beside
their logic, and each new register ``parity_banks[b]`` beside
``err_parity[b]``, the registered parity pulse of bank b that it samples.

Clock and scan
~~~~~~~~~~~~~~

Each new register is clocked from the leaf of the register tree that clocks
``err_parity[b]``, so the tree's buffers and the other sinks keep their
places. The layout tool picks a leaf of its own for a new register, and the
stage moves it back to that one. Each new register joins the scan chain of
``err_parity[b]`` just ahead of it: ``parity_banks[b]`` takes the chain
input of ``err_parity[b]`` and drives that input in turn, and takes its scan
enable from the same buffer tree.

.. table:: Scan chains that take the new registers

   =====  ===================  ======================  ===================
   Chain  Banks                Flops before and after  End polarity
   =====  ===================  ======================  ===================
   3      0, 1 (1.05 GHz)      4,487 and 4,489         kept
   4      4, 6, 7 (1.05 GHz)   4,487 and 4,490         changed
   11     5 (1.05 GHz)         4,487 and 4,488         changed
   12     2, 3 (1.05 GHz)      4,487 and 4,489         kept
   4      1 to 7 (1.2 GHz)     4,487 and 4,494         changed
   11     0 (1.2 GHz)          4,487 and 4,488         changed
   =====  ===================  ======================  ===================

The other chains keep their 4,486 or 4,487 flops. The scan flops have only
an inverted output, so every flop behind a new one in its chain now loads
inverted data, and a chain that gains an odd number of flops changes the
polarity at its output. The scan patterns of each grade must be generated
again from its ECO netlist, and a shift takes up to 7 more cycles at
1.2 GHz. ``make eco-chain-compare`` checks that every chain, without the new
registers, is the start's chain in the same order, and that each new
register stands just ahead of its neighbour.

Repair
~~~~~~

Only the paths of the change are repaired. The hold margin is added to the
constraints' own 8 ps of uncertainty, and it is the largest drop from the
flow's extraction to sign-off's that the released tree itself shows at the
fast corner, among endpoints within 40 ps of hold, for the classes of the
new pins (registers' data pins and scan inputs). On release 1.3's layout
(``make hold-gap`` on the start) these are 6.7 and 8.7 ps, and the margin
is 10 ps. At 1.05 GHz the margin is the release's own ECO margin of 12 ps,
above the 4.1 and 6.1 ps of release 1.2's layout (Top hold gap by class).

The margin is put on the 58 pins that the change rewires (the D pins of the
34 changed and 8 new registers, and the scan inputs of the 8 new registers
and of their neighbours) and on any register pin that a new cell drives. The
flow's repair reads hold more harshly than the trim that made the start, so
while it runs every other clock pin takes a negative hold uncertainty of
100 ps in place of the constraints' one, and the other data pins of those
50 registers are left out of hold repair. Start cells are held and marked
don't-touch, so repair adds buffers but sizes and removes none of them. The
price is that repair does not see a start path that the rerouting of a
neighbour slows. Sign-off's slack over every endpoint, and flat timing over
both levels, judge those. Setup is repaired to 60 ps at 1.05 GHz and 30 ps
at 1.2 GHz, below the start's worst slack, so that only the new paths take
work. The touched nets are then routed incrementally, filled, extracted, and
the GDS is merged as in the top's flow.

Frozen and goals
~~~~~~~~~~~~~~~~

The sign-off configurations ``signoff/tsu_top_eco.toml`` and
``signoff/tsu_top_1200_eco.toml`` include the same locked limits as their
grade's top, take the patched RTL and bench, and compare the final layout
with the released one. They keep ports, pin shapes, pin order, outline,
placement and clock tree. The exceptions are listed by name in
``runs/eco/frozen_1050.toml`` and ``runs/eco/frozen_1200.toml``, written by
``make eco-frozen-list`` from the start and final DEFs: the start cells
removed with the old cones, and the eight new registers as clock sinks. The
list is refused when a removed cell is none of the old cones' cells that feed
nothing else or of the buffers on the rewired scan links, or a new sink none
of the new registers, so a change outside the analysed cones cannot approve
itself. Logic, base layers and the netlist change by the nature of the ECO
and are not kept.

The goals follow from the cones. The new cones of 117 and 122 cells
(registers included), about one hold cell on each of the 58 rewired pins and
a tenth more for buffers give at most 200 cells added. The old cones that
feed nothing else and the 8 scan link buffers give at most 100 cells
removed. Start cells are held and don't-touch, so none may move or be
resized. The change's own nets (starting, new and removed, about 340) and
the hold cells' nets (about 120) come to about 460, and with as many
neighbours that the router moves the bound is 950 nets rerouted. The first
bounds, taken from the cones alone before any ECO run, were 700 nets and 10
resized cells. The trial builds then rerouted 724 and 649 nets, and the
start cells were made don't-touch.

Verification of the change
~~~~~~~~~~~~~~~~~~~~~~~~~~

The patched bench has a run of its own, ``error_capture``, and its
``errors`` and ``config`` runs follow the new rules. ``error_capture``
drives every case of the change through the ports: the first error held over
later ones of every kind, clear and re-arm, a clear in the error's cycle and
one cycle later, two engines erring in one cycle and a skip with a
completion, each bank's parity report into register 4 through the error
injection, a one-bit clear that keeps the others, a clear meeting a report,
accesses to addresses 2 to 7 and above, reads in the cycle of an error, and
reset in mid-traffic. Sign-off runs the bench on the patched RTL and on the
ECO's final netlist, with its mutants and coverage, and proves the final
netlist equal to the resynthesized patched RTL and to the patched RTL.
``make eco-equiv`` proves it again with the team's equivalence checker, and
``make eco-own-checks`` runs the project's own checks on the ECO'd top.

Verification
------------

The benches check the RTL against this specification through a
transaction-level reference model. Two Murphi models are run by
``make model``. The protocol model covers the messages between
engines and the TSU (requests, credits, grants and rejections), where a
message that a state does not expect is an error. The pipeline model runs
the bank pipeline cycle by cycle with the lock table, both waiter tables,
the P2 and P3 bypasses, the same-edge read and the two stalls, and nothing
else. Both check ownership, wake tags, waiter order and deadlock, at the
smallest size at which requests collide. Each counterexample becomes a
directed case in a bench.

The reference model, ``tb/tsu_ref_pkg.sv``, holds the hash, the locks with
their nesting counts and waiter lists, the credits, the reorder buffer and
the configuration registers. The benches compare every grant, credit,
traffic manager transfer, retired number and error bit with it, in order
where the interface fixes the order and as a set where it leaves the order
free.

Two self-checking benches are written from this specification by someone
other than the RTL's author. ``tsu_bank_tb`` drives a bank's ports and is
used for the bank's sign-off and for fast gate-level runs. ``tsu_tb`` drives
the top. A figure is printed as a line ``FIGURE name value``.

.. table:: Runs of tsu_bank_tb (``+test=NAME``)

   ==========================  =============================================
   Run                         What it drives and checks
   ==========================  =============================================
   ``hot_lock``                All lanes on one lock while its requests wait
                               in the queues.
   ``release_behind_release``  A release right behind a handoff release on
                               one lock.
   ``word_pairs``              The two locks of one memory word one, two and
                               three cycles apart.
   ``nesting``                 Up to four holds, a fifth is an error, and
                               the lock passes after the last release.
   ``errors``                  Releases by non-owners and of free locks,
                               invalid operations, the error pulses, and
                               parity faults in a NEXT entry read by a
                               handoff from two waiters and in lock words
                               read by an acquire and by a release.
   ``backpressure``            Ingress credits withheld at one end while the
                               other end flows.
   ``reset``                   Reset in mid-traffic and at the minimum
                               length from a random state, the table clear,
                               a request in the first cycle after reset.
   ``random``                  Random traffic on a few locks.
   ==========================  =============================================

.. table:: Runs of tsu_tb (``+test=NAME``)

   ==================  =======================================================
   Run                 What it drives and checks
   ==================  =======================================================
   ``workload``        Sixteen threads of every engine take and release
                       hashed locks without end, and the other sixteen run
                       the dispatcher's packets of one lock and a completion.
                       No skips. Gives the activity for power.
   ``hot_lock``        All 512 contexts on one key.
   ``latency``         An uncontended acquire on each of the 128 engine and
                       bank pairs.
   ``reset``           Reset in mid-traffic and at 5 cycles from a random
                       state, no port moving before cycle R, a request after
                       the first credit, a skip in the first cycle of
                       ``dsp_skip_ready``.
   ``errors``          Malformed requests of each class, a second waited
                       request, release and completion errors, each credit on
                       its own class, and the three parity faults of the bank
                       bench's run, each read from error status bit 2 and
                       cleared.
   ``config``          Every register, the sequence base written with the
                       buffer empty and not empty, read-only and unused
                       addresses.
   ``rob``             Completions out of order, skips, completions outside
                       the window and onto filled entries, ``tm_ready`` held
                       low, the dispatcher's window rule.
   ``backpressure``    One engine's grant credits withheld for a long
                       interval, then every bank in turn under the lock
                       traffic of all 512 threads, so that each engine's
                       queue in it stays full while its head passes every
                       entry.
   ``nested``          Aliasing keys, and random nested locks in increasing
                       (bank, lock index) order under a watchdog.
   ``answers``         Configuration from every engine at once, hold errors
                       from every bank at both ends, the bank arbiter's order,
                       second and third waited requests from every waiting
                       thread, grant credits run dry with answers held, and
                       grant FIFOs drained from full.
   ``error_capture``   Registers 3 and 4 in every case of the Functional ECO
                       section's verification.
   ``base_race``       A write of the sequence base on an empty buffer, then
                       a completion or a skip of the number after the head 1
                       to 6 cycles later: refused up to 5 with the head kept
                       and both entries drained, taken at 6.
   ==================  =======================================================

.. table:: Figures

   ===========================  ================================================
   Run                          Figures
   ===========================  ================================================
   ``hot_lock``, both benches   ``hot_lock_ops_per_kcycle``
   ``workload``                 ``lock_ops_per_kcycle``, ``releases_per_kcycle``
   ``latency``                  ``latency_min_cycles``, ``latency_max_cycles``
   ===========================  ================================================

No sequence of requests can make a parity error, because every word that a
bank writes carries even parity and a NEXT entry's parity is checked only
after its enqueue has written it. The benches therefore corrupt a memory
through its simulation model. A bench that defines ``TSU_FAULT_INJECTION``
compiles the package ``tsu_fault_pkg`` (``tb/tsu_fault_pkg.sv``), in which
it arms a fault by memory, row and bit. The model inverts that stored bit at
its next read of the row, and the read returns the inverted row. The memory
is picked by parts of the model's own instance path (``u_next_memory``,
``u_lock_memory_2``, ``u_bank_5`` at the top), which the RTL and the final
netlists share. Without the define the model has no hook, so the design's
own compiles and the project's other simulations are unchanged.

The hot-lock figure counts the operations started on the hot lock per 1,000
cycles, over the cycles in which requests for it wait in the bank. The
latency run expects nine cycles on every pair.

Both workload figures are measured over one window of at least 50,000
cycles, which starts once completed entries wait in the reorder buffer with
``tm_ready`` high. The lock figure counts lock-class requests entering the
engines' port registers, and the release figure counts transfers to the
traffic manager. The run also prints the offered rates. An engine offers a
lock request in every cycle in which one of its threads has one ready,
whether or not it holds a credit, and the dispatcher offers up to four
packets a cycle while it has idle threads. The buffer can hold at most 512
entries ahead of the drain, so over 50,000 cycles a backlog can lift the
release figure by no more than about 10 per 1,000 cycles.

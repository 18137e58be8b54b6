Hold cells by cause
===================

The bank carried 4,967 hold cells among 19,878 and the top 22,491 among
101,508, which took the routed bank to 67.3% against the 62% of the plan.
We sorted every hold-repaired endpoint of both levels by cause with
``make hold-classes`` (``scripts/hold_classes.tcl``, one session a corner on
the final database and its SPEF, output in ``build/hold``). The script
finds the repair's cells by their names (``hold`` and a number). That leaves
out the port buffers and other buffers that the repair sized down to delay
cells, about 4,100 at the top. It follows each one forward to the endpoints it serves, and classes each endpoint by
its pin and by the start of its worst hold path. A cell counts under the
class of most of its endpoints. Clock arrivals are midway between early and
late, against the mean arrival of the registers that the port budgets use.

.. table:: Classes

   ====================  ========================================================
   Class                 Endpoint
   ====================  ========================================================
   memory pins           an input of a register file
   output ports          an output port
   scan inputs           the scan input of a scan flop
   input ports           a path from an input port
   engine port internal  a path inside one engine port (top only)
   gated and free        a path between a gated and a free register
   other registers       every other path between registers
   ====================  ========================================================

``make hold-classes-selftest`` runs the bank's sessions on a missing SPEF
and on a naming that matches no cell, and both failed with their own
messages.

Before
------

These counts are from the final databases of the runs bank-hold-cells and
top-scan-ends, at the fast corner, where hold binds. Capture and launch are
the clock arrivals at the endpoint's and the start's register, minus the
mean (95.7 ps in the bank, 269.5 ps at the top). In the bank these offsets
stay within 4 ps of the mean in every class.

.. list-table:: Hold cells before, fast corner
   :header-rows: 1

   * - Class
     - Bank cells
     - Bank endpoints
     - Top cells
     - Top endpoints
     - Top capture (ps)
     - Top launch (ps)
   * - memory pins
     - 262
     - 840
     - 778
     - 318
     - +21.4
     - +3.4
   * - output ports
     - 3
     - 3
     - 190
     - 65
     - 
     - -0.9
   * - scan inputs
     - 3,241
     - 3,065
     - 11,171
     - 9,256
     - +0.6
     - -0.3
   * - input ports
     - 663
     - 3,992
     - 4,469
     - 1,601
     - +0.4
     - 
   * - engine port internal
     - 
     - 
     - 321
     - 561
     - +1.1
     - -4.4
   * - gated and free
     - 0
     - 2
     - 1,401
     - 1,340
     - +0.6
     - -1.2
   * - other registers
     - 798
     - 4,592
     - 4,161
     - 4,503
     - +1.8
     - -3.4
   * - total
     - 4,967
     - 12,494
     - 22,491
     - 17,644
     - 
     - 

The bank's input-port class holds 3,441 ``scan_en`` endpoints, but only
five cells serve them: its 663 cells sit on the request lanes.

Causes and fixes
----------------

Scan links between clock leaves
  The chains were stitched by location before the tree, so most links ran
  from a flop on one leaf to a flop on another. Such a link shares only the
  upper tree, and the 5% derates on the rest (late on the capture clock,
  early on the launch clock) ate the margin that a direct ``QN`` to ``SI``
  link has. On the bank's final layout 3,063 of the 4,850 links between
  leaves had a hold cell, and none of the 1,736 links within a leaf did. At
  the top it was 9,224 of 11,399 against 16 of 7,654. The clock tree stage
  now orders every run of directly linked flops again once the tree is
  built (``flow/scripts/scan_order.tcl``). A run keeps its first and last
  flop, so the chains' ends, ports and bank pins stay where they were, and
  visits its other flops leaf by leaf, the leaves and the flops in each by
  nearest neighbour. Links within a leaf went from 1,736 to 6,323 of 6,588
  in the bank and from 7,741 to 16,412 of 19,085 at the top, where buffers
  that placement put on long links cut the chains into 223 runs.

Top memories below a leaf
  The reorder buffer's four memories were fed from the net of a leaf buffer
  and were clocked 25 to 72 ps after the registers' mean at the slow
  corner, so every memory input needed about 70 ps against the memories'
  50 ps hold. The memory's own buffer now moves up the register tree a level
  at a time towards 20 ps ahead of the mean (``TOP_CTS_MEMORY_LEAD``), and
  back a level where the last step went further past it. The memories came
  to 11 to 19 ps ahead of the mean.

Input ports
  The input registers sit near the mean, but their inputs may change at
  the mean arrival (the specification's minimum delay of 0), and the hold
  check takes the late clock at the register against the early one at the
  budget's reference pin with no common path removed. At the top that is
  about 38 ps at the fast corner on 300 ps of insertion, so each engine
  input took three cells. We tried moving the request registers' clock
  gates up the register tree, which brought 13 of the 16 engines' request
  registers 5 to 31 ps ahead of the mean. It saved 308 cells at the
  clock tree stage and cost 18.6 ps of setup at the slow corner (WNS from
  +23.9 to +5.3 ps, the engine inputs being the top's tightest paths), and
  that run's global route then overflowed, so it was taken out. In the
  bank, one level up the tree puts the request lanes' clock gates 40 to 45
  ps ahead of the mean at the slow corner, next to sign-off's port limit of
  47.6 ps, so that was not kept either. This class stays open at both
  levels.

Other registers, gated and free
  In the bank the median capture-to-launch offset of this class is
  +0.4 ps, and most of its cells sit on the request lane registers, about
  one and a half per lane, serving all ten queue entries at once. The
  median hold slack of these endpoints is 29 ps with a cell of about 23 ps,
  so most would meet hold by a few picoseconds without it. The need comes
  from the derate on the unshared part of the tree, and from the repair's
  own padding of ends that meet hold narrowly (845 such ends in one pass of
  the top's route stage). A tighter tree skew (``BANK_CTS_MAX_SKEW`` 10 for 30)
  gave 17,720 cells for 17,082, and feeding the bank's memories one level
  higher 17,100 with 23 ps less setup slack, so neither was kept. A hold
  margin just under zero (-0.5 ps) took 405 cells out but left the bank's
  flow reading of hold at -1.4 ps, and was not kept either.

After
-----

.. list-table:: Hold cells after, fast corner
   :header-rows: 1

   * - Class
     - Bank cells
     - Bank endpoints
     - Top cells
     - Top endpoints
     - Top capture (ps)
     - Top launch (ps)
   * - memory pins
     - 280
     - 840
     - 258
     - 205
     - -11.9
     - +6.1
   * - output ports
     - 0
     - 0
     - 32
     - 14
     - 
     - -2.9
   * - scan inputs
     - 212
     - 204
     - 2,257
     - 1,912
     - +0.8
     - +0.7
   * - input ports
     - 777
     - 2,801
     - 4,736
     - 1,600
     - +4.0
     - 
   * - engine port internal
     - 
     - 
     - 207
     - 224
     - -1.9
     - -3.4
   * - gated and free
     - 0
     - 3
     - 1,481
     - 1,286
     - +0.9
     - +0.3
   * - other registers
     - 863
     - 4,652
     - 3,248
     - 3,678
     - +2.2
     - +0.6
   * - total
     - 2,132
     - 8,500
     - 12,219
     - 8,919
     - 
     - 

.. table:: Both levels before and after

   ===========================  ===========  ===========  ===========  ===========
   Figure                       Bank before  Bank after   Top before   Top after
   ===========================  ===========  ===========  ===========  ===========
   hold cells                   4,967        2,132        22,491       12,219
   cells                        19,878       17,082       101,508      106,230
   utilization, routed          67.3%        65.4%        73.8%        73.9%
   setup WNS, slow (ps)         +45.3        +60.3        +6.4         +35.1
   setup WNS, fast (ps)         +204.9       +205.9       +223.0       +223.4
   hold WNS, slow (ps)          +15.2        +18.6        +10.7        +17.3
   hold WNS, fast (ps)          +2.6         +5.4         +3.7         +5.9
   ===========================  ===========  ===========  ===========  ===========

The figures are the flow's own final reports of the runs in
``build/h_hold_bank`` and ``build/h_hold_top`` (before: the layouts of
bank-hold-cells and top-scan-ends). Utilization counts every cell but the
fillers against the core.

In the bank the scan class went from 3,241 cells to 212, and the bank's
cells fell by 2,796. The routed bank is at 65.4%, still above the plan's
62%, and what remains sits mostly on the request lanes at the pins (input
ports and the lane registers' fan-out to the queues, 1,640 cells).

At the top the hold cells fell from 22,491 to 12,219, but the cell count
rose. The new bank views changed the top's synthesis and placement, and on
that placement the route stage's setup repair, which sizes all cells
together before detailed routing, ended at -42.8 ps on the banks' request
pins and added 21,032 buffers (the previous run's added none). On the same
placement, the clock tree stage left 85,124 cells against 91,094 with the
previous clock tree scripts, with setup WNS +23.9 ps against +11.3 ps at
the slow corner. The input-port class grew from 4,469 to 4,736 cells.

The new placement also leaves one gcell edge of the north band (y = 406.4
um) one track over the adjusted capacity at the first global route, with the
committed layer adjustment of 0.1 and with the previous clock tree scripts
alike, and the route stage stops on it. Our top runs therefore routed with
``TOP_ROUTE_ADJUSTMENT=0.05`` on the command line. That setting is not
changed in ``flow/top.cfg``, and a main run on a new placement can meet the
same stop.

Checks on the new layouts
-------------------------

``make flat-timing`` on the bank and top of this record passed in both
modes at both corners (20 of 20)::

  check_func_slow_setup_wns_ps PASS 88.2, at least 0
  check_func_fast_hold_wns_ps PASS 10.9, at least 0
  check_func_slow_insertion_max_ps PASS 491.1, at most 640
  check_func_slow_skew_ps PASS 52.7, at most 120

``make scan-shift-top``, which runs the bank's check first, passed both
bank chains (3,294 flops each) and all sixteen top chains (4,486 or 4,487
flops, traced and measured). The sign-off command was not run on these layouts, so its
port skew check (port registers within 47.6 ps of the mean) and the top's
own sign-off remain for the main build.

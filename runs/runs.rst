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

Not run yet: a whole sign-off of either level, flat timing across the
levels, and static IR drop at the top.

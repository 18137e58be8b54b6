Functional ECO of release 1.4
=============================

Release 1.4 puts first-error capture into register 3 and the parity bank
register 4 into the released tops of both grades by a functional ECO on
their final databases (the specification's Functional ECO of release 1.4).
The stage is ``make eco`` (``flow/eco.mk``), and the builds below are named
as in the runs table. Sign-off figures come from the release runs of
commit ad988a6, each from a clean checkout with an empty build folder.

What the stage does
-------------------

The stage checks the start against ``runs/eco/start_*.sha256``, applies
``eco/release-1.4.patch`` to copies of the sources, synthesizes the
patched top, and writes the start's netlist with the changed cones put in
(``scripts/eco_netlist.py``). The layout tool takes that netlist into the
start's database with every start cell held, and the stage then puts each
new register on its neighbour's clock leaf, routes the change, repairs the
new paths alone, routes again, fills, extracts and merges the GDS. In both
release runs the start was rebuilt byte for byte:

.. code-block:: text

   build/tsu_top/synth/tsu_top.v: OK
   build/tsu_top/final/tsu_top.odb: OK
   build/tsu_top/final/tsu_top.def: OK
   build/tsu_top/final/tsu_top.v: OK
   build/tsu_top/final/tsu_top.gds: OK
   eco: 80293 start cells held in place
   eco: 83 new cells
   eco: hold margin of 12 ps at 58 pins of 50 registers
   eco: 0 router violations

The cells that the ECO added lie in the configuration registers' part of
the spine, highlighted in ``doc/images/tsu_top_eco.png`` and
``doc/images/tsu_top_1200_eco.png`` (``make eco-picture``).

Trials
------

``eco-trial-aim``
   The first take-in of the netlist, with the stage reading timing through
   the layout tool's full aim, which counts crosstalk and fitted early
   terms. It read setup at -442.7 ps, and the start itself read -28 ps of
   hold that way. The top's stages from the clock tree on read the tables'
   aim alone, and the ECO stage now does the same.

``eco-trial-margin``
   Repair with the ECO's 12 ps hold margin on every endpoint put in 17,476
   hold buffers, since the repair reads hold more harshly than the trim
   that made the start, and cost setup up to 541 ps on the way. The margin
   is now confined to the new paths.

``eco-trial-leaves``
   The layout tool picks a clock leaf of its own for each new register.
   ``parity_banks[2]`` came onto a leaf 23 ps earlier than any register of
   the start, and the top's skew rose from 44.9 to 68.2 ps at the slow
   corner. The stage now moves each new register onto its neighbour's leaf
   and beside it, and the skew is the start's.

``eco-trial-setup``
   With a setup margin of 25 ps the new read path at 1.05 GHz kept only
   +33.8 ps in the flow's reading, against the start's +110 ps. The margin
   is 60 ps at 1.05 GHz and 30 ps at 1.2 GHz, both under the start's worst
   slack, so only new paths are worked on.

``eco-trial-uncertainty``
   The margin was first an uncertainty on the new registers' clock pins,
   which replaced the constraints' 8 ps instead of adding to it (the
   review's first fault), and sat on whole registers. It is now repair's
   hold margin on the 58 rewired pins, with the other clock pins relieved
   and the other pins of those registers out of hold repair. At 13 ps, the
   largest drop over all endpoints, the 1.2 GHz top took 127 hold cells.
   At 10 ps, from the endpoints within 40 ps of hold, it takes 88.

``eco-trial-frozen``
   The frozen exceptions were first the cone analysis's 92 and 90 cells,
   but the layout tool reuses more of the start's logic and removed only
   39 and 44, and sign-off fails any listed name that matches no change.
   One removed cell (``hold29606``) was the hold buffer on a rewired scan
   link, which the analysis did not list, and repair could resize start
   cells. The list is now written from the result and refused when a change
   lies outside the analysis, which now lists the scan links' buffers, and
   start cells are don't-touch during repair.

The release builds
------------------

.. table:: Before and after, the 1.05 GHz grade (release 1.2 and release 1.4)

   ========================================  =====================  =====================
   Figure                                    Release 1.2            Release 1.4
   ========================================  =====================  =====================
   cells added / removed / resized / moved   \-                     136 / 39 / 0 / 0
   nets rerouted                             \-                     724
   top cells, routed                         80,304                 80,401
   top hold cells                            6,386                  6,437
   top setup slack, slow (sign-off)          +110.2 ps              +107.0 ps
   top hold slack, fast (sign-off)           +5.8 ps                +8.4 ps
   flat setup slack, slow                    +85.7 ps               +85.7 ps
   flat hold slack, fast                     +5.0 ps                +5.0 ps
   clock insertion, slow / fast              488.7 / 301.2 ps       488.7 / 301.3 ps
   clock skew, slow / fast                   59.4 / 44.0 ps         59.5 / 44.0 ps
   clock skew, slow, derated                 118.9 ps               118.9 ps
   SLVT share, top                           1.7%                   1.7%
   top power, workload                       609.6 mW               609.6 mW
   top drop at the banks' nodes (VDD / VSS)  2.58% / 2.79%          2.58% / 2.79%
   top drop, register files and cells        9.7, 7.9; 5.2, 5.2 mV  9.7, 7.9; 5.2, 5.2 mV
   the ECO stage's run time                  \-                     2 min 27 s
   ========================================  =====================  =====================

.. table:: Before and after, the 1.2 GHz grade (release 1.3 and release 1.4)

   ========================================  =====================  =====================
   Figure                                    Release 1.3            Release 1.4
   ========================================  =====================  =====================
   cells added / removed / resized / moved   \-                     173 / 44 / 0 / 0
   nets rerouted                             \-                     649
   top cells, routed                         81,052                 81,181
   top hold cells                            5,451                  5,540
   top setup slack, slow (sign-off)          +33.7 ps               +34.0 ps
   top hold slack, fast (sign-off)           +1.7 ps                +2.2 ps
   flat setup slack, slow                    +32.9 ps               +32.2 ps
   flat hold slack, fast                     +5.3 ps                +5.3 ps
   clock insertion, slow / fast              477.8 / 295.2 ps       478.2 / 295.3 ps
   clock skew, slow / fast                   58.3 / 47.0 ps         58.3 / 46.9 ps
   clock skew, slow, derated                 115.1 ps               115.1 ps
   SLVT share, top                           4.3%                   4.3%
   top power, workload                       660.0 mW               660.0 mW
   top drop at the banks' nodes (VDD / VSS)  2.78% / 3.01%          2.78% / 3.01%
   top drop, register files and cells        8.8, 7.0; 5.7, 5.8 mV  8.8, 7.0; 5.7, 5.8 mV
   the ECO stage's run time                  \-                     2 min 20 s
   ========================================  =====================  =====================

What failed or went unchecked
-----------------------------

* The 1.2 GHz ECO'd top's whole run was stopped by the machine's memory
  limit (47 GB) after 21 checks, while the 1.05 GHz run beside it routed its
  check. The checks that it had not run were run with ``--only`` on the same
  build (lock, frozen, mutants and drc passed in one run, and bench, placement, frozen, goals and levels in another; the four timing audits (exceptions, clocks, constrained, sdc) and the routing check of the first had not ended when this release was recorded). The grade has no verdict from one whole run and no
  rows in ``runs/signoff.csv``. Its power is read from the stopped run's
  instance table (65.8 mW of the top's cells, with the banks at 8 x 71.78 mW
  and the reorder memories at 4 x 5 mW), by the sum that gives the 1.05 GHz
  run's 609.6 mW.
* The lock check was not applicable in the release clones, which had no copy
  of the lock beside them. It passed in runs of its own on both clones.
* The bank's ``--release`` runs were not made again, since its final files
  are those of releases 1.2 and 1.3.
* Repair does not see a start path that a rerouted neighbour slows. Sign-off
  and flat timing judge every endpoint, and both passed.
* Which registers keep their next state is decided by random patterns. The
  proofs of the result (sign-off's equiv and rtl, ``make eco-equiv``) cover
  any wrong decision.
* No scan patterns were made for the new chains, and the insertion report
  at the engine ports was not written again, since no sink there moved.

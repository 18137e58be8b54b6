Release 1.0
===========

Release 1.0 of Arugula-TSU rests on commit 36a3453. Its sign-off run was
made by ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout with
an empty build folder: the bank's flow to GDS and its whole sign-off, the
top's flow to GDS and its whole sign-off, then the project's own checks and
the views. The figures of both runs are in ``runs/signoff.csv`` and the
runs' lines in ``runs/excerpts/``. Later commits change only documents and
records. The layouts of this run are the same, file for file, as those of
commit bbaccd2 (the final DEF of the top has the same checksum), whose
sources, flow and configuration 36a3453 keeps.

What is signed off
------------------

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
----------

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
-----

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
-----

The sign-off command is ``signoff`` 1.6d. The versions of the team's
synthesis, layout, simulation and equivalence tools, and which step each
runs, are in ``tools/README.rst``.

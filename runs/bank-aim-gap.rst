Bank aim gap
============

The released bank's final summary read setup +55.9 ps at the slow corner
and hold +3.2 ps at the fast corner, where sign-off of the same layout read
+132.0 ps and +7.7 ps. The bank's stages all aimed at sign-off with the
layout tool's full aim, crosstalk and fitted terms included, and hold
repair padded the ends that this aim read short. We timed the layout again
under each aim and in OpenROAD to see which reading sign-off agrees with.

``make aim-gap`` (``scripts/gap.mk``, ``scripts/aim_gap.tcl``) opens one
session a reading and corner on the bank's final database or netlist and
the SPEF that the flow extracted. It reads the wires, then the bank's
functional SDC with scan enable and test mode held low as sign-off holds
them, propagates the clock and sources the reading's hook. The six
sessions take under a minute. ``AIM_GAP_SIGNOFF`` adds sign-off's own
whole-design figures from its report.

.. table:: Readings

   ============  ==============  ==========  ==========================================
   Reading       Tool            Design      Aim
   ============  ==============  ==========  ==========================================
   flow_full     layout tool     database    the full aim of every stage in release 1.1
   flow_table    layout tool     database    tables only, as the top from the clock tree
   openroad      OpenROAD sta    netlist     none
   ============  ==============  ==========  ==========================================

.. table:: Endpoint classes

   ===============  =================================================
   Class            Endpoints
   ===============  =================================================
   other registers  D and SE pins of the flops, from a register start
   memory pins      inputs of the register files but their clocks
   scan inputs      SI pins of the scan flops
   input ports      every path from an input port
   output ports     every path to an output port
   ===============  =================================================

Before
------

The bank of release 1.1, from the release build of commit 1734635, with
sign-off's figures from that release's run. Classes are given as
hold/setup, in ps.

.. code-block:: text

   reading     corner  setup  hold  other_registers  memory_pins  scan_inputs  input_ports  output_ports  setup_gap  hold_gap
   flow_full   slow     59.4  17.1        33.2/59.4    93.2/69.4   22.9/236.2    17.1/96.1     61.9/76.1      -72.6      -6.4
   flow_table  slow    120.3  23.7       45.4/123.6  140.2/131.7   28.6/258.4   23.7/131.0    75.1/120.3      -11.7      +0.2
   openroad    slow    129.2  23.9       45.4/129.2  140.2/131.7   28.6/258.6   23.9/131.2   100.0/145.3       -2.8      +0.4
   signoff     slow    132.0  23.5                -            -            -            -             -          -         -
   flow_full   fast    206.9   3.2        8.4/339.2   16.9/317.2    3.2/305.6   23.8/240.3    23.4/206.9      -34.8      -4.5
   flow_table  fast    227.9   7.9       17.4/380.9   45.5/357.7    7.9/320.4   29.4/258.1    34.7/227.9      -13.8      +0.2
   openroad    fast    241.6   7.9       17.4/383.4   45.4/357.8    7.9/320.7   29.7/258.4    48.4/241.6       -0.1      +0.2
   signoff     fast    241.7   7.7                -            -            -            -             -          -         -

OpenROAD is within 2.8 ps of sign-off for setup and 0.4 ps for hold, and
its worst hold paths at both corners are sign-off's. The tables' aim
matches sign-off's hold within 0.2 ps in every class. Its setup is 12 to
14 ps short, all of it at the output ports, because the layout tool takes
the port budgets' reference pin on another flop and counts its late
arrival against hold and its early arrival against setup, where OpenROAD
does the opposite. The same gap, turned round, lets the layout tool read an
input port's hold a few ps better than sign-off does (see the top's margin
under Release 1.2 in the release notes).

The full aim reads every class short. Against OpenROAD its largest hold gap
is at the memory pins, 47.0 ps at the slow corner and 28.5 ps at the fast
one, then the output ports (38.1 and 25.0 ps) and the other registers (12.2
and 9.0 ps). Hold repair under this aim therefore padded memory inputs and
register links that met hold at sign-off. Its largest setup gap is on the
other registers, 69.8 ps (slow) and 44.2 ps (fast), and setup repair
upsized for it. An earlier session of this run with the views' own aim
(``set_signoff_aim -off``) read exactly as flow_table in every class and
corner, and the bank's views written under either are the same files.

After
-----

The bank of the 1.2 flow (commit 1b7e6f0), whose stages from placement on
aim by the tables alone, with sign-off's figures from a whole sign-off run
of that build.

.. code-block:: text

   reading     corner  setup   hold  other_registers  memory_pins  scan_inputs  input_ports  output_ports  setup_gap  hold_gap
   flow_full   slow    -71.3    2.8       12.4/-71.3   25.0/-32.2    2.8/242.8     5.0/53.4     57.5/23.1     -166.8     -20.3
   flow_table  slow     85.7   24.3        34.9/85.7    76.8/93.9   24.3/286.5   25.2/110.6    75.2/102.5       -9.8      +1.2
   openroad    slow     85.7   24.1        34.9/85.7    76.7/93.9   24.4/285.4   24.1/109.5   101.8/122.0       -9.8      +1.0
   signoff     slow     95.5   23.1                -            -            -            -             -          -         -
   flow_full   fast    185.0  -21.8      -11.6/337.4  -21.8/313.4   -9.0/316.2   16.1/216.3    20.6/185.0      -43.5     -26.6
   flow_table  fast    215.3    5.0        8.3/382.4   19.0/359.2    5.0/338.6   29.7/243.6    32.7/215.3      -13.2      +0.2
   openroad    fast    229.7    5.0        8.3/382.7   19.0/359.4    5.0/338.6   29.8/243.7    47.1/229.7       +1.2      +0.2
   signoff     fast    228.5    4.8                -            -            -            -             -          -         -

The stages now read what OpenROAD reads, within 0.2 ps for hold at the
fast corner and to the picosecond for register setup at the slow one. The
full aim would read this layout 21.8 ps short of hold and 71.3 ps short of
setup, which shows how much repair it asked for. Setup at sign-off fell
from +132.0 to +95.5 ps, since placement no longer repairs for the full
aim's 70 ps of pessimism, and stays positive.

Not measured
------------

Sign-off's rows carry its whole-design figures alone, so the class gaps
are against OpenROAD and not sign-off. Our sessions used the flow's SPEF
and the flow's libraries, and sign-off uses its own extraction. The typical
corner, the shift mode and the top were not timed here. In the OpenROAD
reading the tap cells are black boxes, which time nothing.

``make aim-gap`` with ``BANK_BUILD`` on a folder that held the database and
netlist but no SPEF failed every session with ``aim gap: FAIL missing or
empty input .../final/tsu_bank.spef``, left no summary and no table, and
exited non-zero.

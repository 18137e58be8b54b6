Top hold gap by class
=====================

The top's ECO and trim stages keep 12 ps of hold in hand
(``TOP_ECO_HOLD_MARGIN``, ``TOP_TRIM_HOLD_MARGIN``), because sign-off once
read an engine input 6.8 ps below the flow. We measured where that gap lies
on the release 1.2 layout (commit c794b54) and its sign-off run. At the
fast corner the flow read hold +12.0 ps and sign-off +5.8 ps, on the
engine input ``eng_req_data[889]`` to ``g_engine[9].u_port.request[25]``.

``make hold-gap`` (``scripts/hold_gap.mk``, ``scripts/hold_gap.tcl``,
``scripts/hold_gap_table.py``) opens one layout tool session a corner on
the final database, with the tables-only hook and the functional SDC.
Scan enable and test mode are held low, as sign-off holds them. Both
corners' libraries are read and the SDC goes in ahead of any wires, as in
the flow's last stages, so the port budgets count from the register that
those stages pick. The session times every hold endpoint on the flow's
SPEF first. It then reads sign-off's SPEF of the corner, moves the port
budgets to the reference pin that sign-off's applied SDC
(``timing/func/*/effective.sdc``) names, and times them all again. Classes
are those of ``scripts/hold_classes.tcl``, taken from the worst path in the
flow's reading. Both corners ran in 52 s on four threads, over all 43,651
endpoints.

The sign-off reading reproduces sign-off's own reports. Its five worst
paths are those of sign-off's ``hold.rpt`` at both corners, and their
slacks agree within 0.1 ps (+5.8 to +7.5 ps fast, +17.8 to +19.6 ps
slow).

Cause
-----

The clock tree reads about 9 ps later on sign-off's extraction, and more
on some branches than others. The mean arrival of the registers moves from
278.5 to 287.2 ps at the fast corner and from 456.7 to 465.9 ps at the slow
one. Nearly all of it is on the long upper-layer wires at the top of the
tree (the three trunk nets and the first three levels below
``clkbuf_0_clk_registers_clock``). The leaf nets read alike. A hold path
loses slack where its capture branch crosses more of these wires than its
launch branch, or than the reference pin's branch for a port.

The two SPEFs give these nets the same total resistance within 2% and the
same capacitance within 10% (1,542 against 1,548 ohm and 10.75 against
10.19 fF on ``clk_trunk_0``). Sign-off's extraction splits them into a quarter
to a half as many resistor segments (7 to 53 against 24 to 107), and more
of each net's capacitance, couplings included, sits behind more of its
resistance. A short script computed the Elmore delay from driver to load
on both files. The results were
8.68 against 10.78 ps on ``clk_trunk_0`` to ``clk_trunk_1``, 12.69 against
16.46 ps from ``clkbuf_0_clk_registers_clock`` to ``clkbuf_1_0_0``, and
20.20 against 24.25 ps from ``clkbuf_2_2__f`` to ``clkbuf_4_9__f``. The
timer reads 0.7 to 3.2 ps more wire delay on each of these hops, and a
slower slew at the far end (62.8 against 71.6 ps at ``clkbuf_4_9__f/A``)
that adds up to 1 ps to the next buffer. Data nets differ less. Sign-off's
file holds 6% less signal capacitance (229.8 against 245.2 pF), so data
paths are a little faster there, which also costs hold.

On the worst-gap engine input (``eng_req_data[885]`` to
``g_engine[9].u_port.request[21]``, drop 7.9 ps) the capture clock moved
+14.6 ps. The reference pin's early arrival moved +9.8 ps, of which 7.2 ps
is the same pin read later and 2.6 ps is sign-off's other pick. The data
path was 3.1 ps faster. The change of reference pin thus works in hold's
favour. Had sign-off kept the flow's pick
(``g_engine[12].u_key_hash.lane_data[0]``, which the stages choose on a
tree without wires), the drop would be 2.6 ps larger.
Engine 9's request registers are clocked through ``clkbuf_1_1_0``,
``clkbuf_2_2__f`` and ``clkbuf_4_9__f`` (traced for ``request[25]``), whose
input wires read 2.1, 1.9 and 3.2 ps slower. The reference pin's branch
has one such hop, 2.6 ps slower at ``clkbuf_1_0_0``.

The gap is not confined to port paths. Register links, scan inputs and
bank pins show it too, since the launch and capture branches split above
the long wires. There the common part of the tree cancels and only the
branch difference counts. Their drops are smaller, but 5 to 6 ps at single
scan inputs and bank pins.

.. code-block:: text

   sign-off, func FF, hold.rpt (capture clock of g_engine[9].u_port.request[25])
        1    1.4525    0.0095    0.0485    0.2619 ^ clkbuf_4_9__f_clk_registers_clock/Y (BUFx4_ASAP7_75t_L)
                       0.0088    0.0006    0.3249 ^ g_engine[9].u_port.request[25]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
                                           0.0058   slack (MET)

   layout tool, report_checks on the flow's SPEF / sign-off's, same path (ps)
     clkbuf_4_9__f_clk_registers_clock/A   slew 62.79 / 71.56   wire delay 19.36 / 22.59
     g_engine[9].u_port.request[25]/CLK    arrival 310.35 / 324.93
     slack                                 14.17 / 5.84

   make hold-gap, fast corner
     flow     flow_pick     mean_arrival_ps 278.5 early_ps 256.8 late_ps 291.7 pin g_engine[12].u_key_hash.lane_data[0]$_DFF_P_/CLK
     signoff  signoff_pick  mean_arrival_ps 287.2 early_ps 266.6 late_ps 307.9 pin g_engine[5].u_port.u_reject_fifo.head_data[18]$_DFFE_PP_/CLK
     signoff  flow_pick     mean_arrival_ps 287.2 early_ps 264.0 late_ps 299.6 pin g_engine[12].u_key_hash.lane_data[0]$_DFF_P_/CLK

The middle block's flow slack is 14.17 ps and not the flow report's
12.2 ps. That session read the fast corner alone, so its pick on a tree
without wires was another register, which arrives 1.9 ps later than the
stages' pick on the flow's SPEF. Its sign-off slack is with sign-off's
reference pin.

Figures
-------

Slack in ps. Drop is the flow's slack less sign-off's. The first columns
cover the endpoints under 40 ps in either reading, which are those that
repair and trim work on. The last column covers all endpoints of the
class.

.. table:: Fast corner

   ====================  =========  ==========  ==========  =======  ======  =========  =============
   Class                 Endpoints  Worst flow  Worst sign  Largest  Median  Over 5 ps  Largest (all)
   ====================  =========  ==========  ==========  =======  ======  =========  =============
   input_ports           1,605      12.0        5.8         7.9      3.2     263        7.9
   scan_inputs           18,923     12.0        8.6         6.1      0.3     5          9.1
   bank_pins             183        13.8        10.2        5.8      2.6     9          14.2
   other_registers       4,080      12.1        9.4         4.1      0.7     0          7.3
   gated_free            1,953      12.4        10.6        3.5      0.4     0          5.2
   engine_port_internal  859        20.5        20.7        3.1      0.5     0          5.8
   memory_pins           27         24.6        24.4        3.1      0.9     0          7.9
   output_ports          21         28.0        27.7        0.6      0.1     0          24.0
   ====================  =========  ==========  ==========  =======  ======  =========  =============

.. table:: Slow corner

   ====================  =========  ==========  ==========  =======  ======  =========  =============
   Class                 Endpoints  Worst flow  Worst sign  Largest  Median  Over 5 ps  Largest (all)
   ====================  =========  ==========  ==========  =======  ======  =========  =============
   input_ports           2          26.8        24.8        4.2      3.1     0          14.2
   scan_inputs           663        15.8        17.8        5.5      0.3     1          14.4
   bank_pins             18         34.9        31.4        6.4      5.2     10         24.1
   other_registers       158        30.3        30.0        3.7      0.9     0          16.8
   gated_free            470        14.9        18.4        4.7      0.1     0          9.8
   engine_port_internal  0          \-          \-          \-       \-      \-         11.4
   memory_pins           0          \-          \-          \-       \-      \-         14.6
   output_ports          0          \-          \-          \-       \-      \-         33.6
   ====================  =========  ==========  ==========  =======  ======  =========  =============

The large drops in the last column are at endpoints with far more slack
than they lose. An output port's capture is the reference pin's late
arrival, which moves 16.2 ps at the fast corner (7.9 ps on the same pin
and 8.3 ps for sign-off's other pick), so output ports lose 9.6 ps at the
median over all 531 of them. None of them comes within 27 ps of zero.

Margins
-------

Hold binds at the fast corner, and at the slow corner no endpoint is under
14.9 ps in either reading. Each class needs a margin of its largest fast
drop under 40 ps plus about 1 ps:

.. table:: Hold margin by class

   ====================  ===============  ==========
   Class                 Largest drop     Margin
   ====================  ===============  ==========
   input_ports           7.9              9 ps
   scan_inputs           6.1              7 ps
   bank_pins             5.8              7 ps
   other_registers       4.1              5 ps
   gated_free            3.5              4.5 ps
   engine_port_internal  3.1              4 ps
   memory_pins           3.1              4 ps
   output_ports          0.6              none
   ====================  ===============  ==========

No class that touches no port can go without a margin, since the gap comes
from the clock tree and not from the port budgets. Every class fits under
less than today's 12 ps. Output ports need none while they keep 27 ps. If
one ever came near zero it would need about 25 ps, because of how its
reference pin moves.

The 1.2 GHz grade
-----------------

The grade's top builds were measured the same way, each against its own
sign-off run at 833 ps. In the first trial (``grade-1200-trial``), with
12 ps everywhere and the budgets' reference picked before any wire, sign-off
failed hold by 0.5 ps at engine inputs. There the flow's pick was a register
that sign-off's extraction read 7.3 ps later than sign-off's own pick
(269.7 against 262.4 ps early at the fast corner), on top of the capture
branches' 9.6 ps. The grade's top stages therefore read the constraints
again once the extracted wires are loaded (``PORT_REFERENCE_ON_WIRES``), and
``make hold-gap`` does the same for the flow's reading when the grade sets
it. The trim then takes a margin for each class of endpoint
(``TRIM_CLASS_MARGINS``).

.. table:: Largest fast-corner drop (ps) among endpoints under 40 ps

   ====================  ===========  ===========  ===========  =================  ======
   Class                 Release 1.2  Trial        Repick       M7 clock estimate  Margin
   ====================  ===========  ===========  ===========  =================  ======
   input_ports           7.9          14.5         (old pick)   10.9               10
   scan_inputs           6.1          7.6          7.6          8.7                9
   bank_pins             5.8          10.6         10.6         3.9                12
   other_registers       4.1          8.8          8.8          6.7                10
   gated_free            3.5          6.2          6.2          6.3                10
   engine_port_internal  3.1          2.3          2.4          5.3                10
   memory_pins           3.1          2.0          2.0          10.0               4
   output_ports          0.6          -4.2         -3.5         3.4                4
   ====================  ===========  ===========  ===========  =================  ======

The margins were set from the first three columns. The last build, whose
clock tree is estimated on M7 and came out different, drops more than its
margin at input ports (10.9 ps) and memory pins (10.0 ps), and sign-off
reads hold +1.7 ps on an engine input and +5.3 ps at the memory pins. So a
margin by class follows the tree it was measured on and is no bound for
another one. The gap comes from the upper clock wires, and each new tree
shifts it between classes.

.. table:: Top hold cells by class at the fast corner (``make hold-classes``)

   ====================  ===========  ==========  ==========  ==========  =================
   Class                 Release 1.2  Trial       Repick      Margins     M7 clock estimate
   ====================  ===========  ==========  ==========  ==========  =================
   input_ports           3,330        2,938       3,134       3,078       3,135
   scan_inputs           1,812        1,706       1,014       1,515       1,514
   other_registers       1,039        1,155       319         701         733
   gated_free            191          29          1           94          62
   bank_pins             13           30          18          18          0
   output_ports          1            6           2           1           0
   memory_pins           0            0           0           0           7
   all                   6,386        5,865       4,488       5,407       5,451
   ====================  ===========  ==========  ==========  ==========  =================

Not checked
-----------

Output-port slacks are the layout tool's reading with sign-off's SPEF. It
removes common clock path pessimism between the launch register and the
reference pin, which OpenROAD may not do. Sign-off's report lists only its
five worst paths, so the output ports were not compared with it. The
capture and launch columns of ``endpoints.tsv`` are clock arrivals without
that pessimism removal, so for register links and output ports the split
between clock and data is approximate. The typical corner and the shift
mode were not timed. The segment counts and Elmore delays were computed
from the SPEFs by a short script outside the repository. Sign-off's own
extraction was not run again.

``make hold-gap`` with ``HOLD_GAP_SIGNOFF_RUN`` on a folder without SPEFs
failed both sessions with ``hold-gap: FAIL missing or empty input
.../SS.spef`` (``FF.spef`` at the fast corner), left no summary and no
table, and exited non-zero. The table script on an endpoint file with a
header alone failed with ``hold-gap: FAIL ... has no endpoint``.

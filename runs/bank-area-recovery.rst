Bank area recovery
==================

The routed bank of release 1.1 filled 64.2% of its core against the
specification's 62%, with 1,351 hold cells and 61.8% as placed. Its stages
aimed their timing with the layout tool's full aim, which reads crosstalk
and fitted terms that sign-off, timing by the libraries' tables on one
extraction, does not. Bank aim gap shows what that cost: on the released
layout the full aim read the memory pins' hold 28.5 to 47.0 ps short of
OpenROAD and sign-off, the register links 9 to 12 ps short, and setup 70
ps short, and hold and setup repair padded and upsized for it.

Cause and fix
-------------

We aimed the bank's stages from placement on at sign-off's reading, as
the top's stages from the clock tree on already were, and wrote the views
under the same aim (they are the same files as under the old views' aim).
Hold repair stops padding ends that meet hold (margin -0.01). A new stage,
``make bank-trim``, runs the top's trim script on the routed bank: surplus
hold cells come out or get quicker at both corners with 5 ps left in hand,
the last narrow ends get the quickest delay cell, and the shift mode is
timed at the end. The memories' clock buffers move up the tree towards 20
ps ahead of the registers' mean (they ended 19 to 32 ps ahead). The tree
builder no longer takes the double-width DC clock gates, and the clock-pin
slew aim at the slow corner went from 50 to 60 ps (42 ps at the typical
corner, against sign-off's 60). The scan order after the tree now visits
the leaves of a run in the order of the clock tree, latest clock first
among leaves on one buffer, so that most links between leaves join two
clock gates on one buffer.

Each step was judged on the routed bank, in builds of about a minute each.
Utilization is the summary's count: cells, taps and memories over the
8,199.7 um2 core.

.. table:: Bank builds on the way, flow's own reading

   ==========================================  ===========  ==========  =========
   Build                                       Utilization  Hold cells  Cells
   ==========================================  ===========  ==========  =========
   release 1.1                                 64.2%        1,351       16,191
   tables' aim, margin -0.01, lead and trim    63.0%        43          14,820
   and no DC clock gates                       62.4%        34          14,902
   and slew aim 60 ps                          62.3%        52          14,802
   and the tables' aim at placement too        62.1%        41          14,726
   and the scan order by the tree              62.0%        8           14,692
   ==========================================  ===========  ==========  =========

Without the DC gates the tree builder pairs a small gate with a clock
buffer behind it, 0.28 and 0.23 um2, where a DC gate took 0.70 um2, and
the clock gates and clock buffers came from 153 to 98 um2. The same builds
without the memories' lead had 9 um2 more, and their setup in the flow's
reading was no better. Two more steps were tried and left out, because they
gave nothing on the routed bank: power recovery on the global routes with
40 ps of setup in hand (62.1% with it against 62.1% without, for 25 ps of
setup), and a flow-only input budget on scan enable, which took the scan
enable tree out of setup repair but left its buffers as large (62.2%). A
slew aim of 70 ps gave 62.2% against 62.0% at 60.

The scan order was studied on the release 1.1 bank, where 264 hold cells
sat on scan links. A link inside one clock leaf had about 10 ps of hold
slack with no cell. Links between leaves two or more levels apart in the
tree lose the common-path credit of their unshared buffers, and about 95%
of them needed a cell whatever their skew (212 cells on 204 links). Links
between two clock gates on one leaf buffer needed one only where the
capture leaf ran over 1 ps late (38 cells on 116 links). Run ends that the
order keeps in another leaf took 7, and the chain ends 3. Visiting leaves
in the order of the tree took the scan class from 264 to 163 cells in the
release 1.1 flow. Grouping each clock gate's flops in the stitch as well
took it to 75, but it sent placement repair down another path and the
bank grew by 13 um2, so that change was left out.

In the 1.2 flow the bank keeps 8 hold cells, all on scan links. Four came
from the trim stage, which keeps 5 ps in hand where rerouting left links
at 3 to 5 ps. The others join the lock pipeline to the engine queues, a
free flop to a gated one, or the reset stage to a lane register, whose
capture clocks run 3 to 9 ps late.

The top
-------

The top was rebuilt on the new bank with its flow unchanged, and sign-off's
slack check then failed twice where the flow's own reading had passed. In
one build placement's setup repair had taken out the port buffer of
``tm_ready``, and sign-off's electrical check found the port meeting logic
directly. The top's placement now gives every input that meets logic
directly its buffer back beside the pin. Hold on the engine inputs read
+0.6 ps at sign-off with 5 ps in the flow's hand, and +1.2 ps with 8 ps,
below release 1.1's +2.4 ps. On the worst one sign-off's own extraction
clocked the capture flop 14.7 ps later than the flow's and took the port
budgets from another reference pin, and an engine input shares no clock
path with that pin. The top's ECO and trim stages now keep 12 ps in hand,
and sign-off read +5.8 ps. That costs the top 1,442 hold cells more than
at 8 ps.

Before and after
----------------

Release 1.1 is its release run at commit 1734635. The 1.2 figures are from
a build of the 1.2 flow, and the release run reproduces them (Releases,
section Release 1.2).

.. table:: Figures before and after

   ==============================================  =============  =============
   Figure                                          Release 1.1    1.2 flow
   ==============================================  =============  =============
   bank hold cells, fast corner                    1,351          8
   bank cells, routed                              16,191         14,692
   bank utilization, placed                        61.8%          61.6%
   bank utilization, routed                        64.2%          62.0%
   bank power, workload (sign-off)                 67.33 mW       66.64 mW
   bank setup slack, slow (sign-off)               +132.0 ps      +95.5 ps
   bank hold slack, fast (sign-off)                +7.7 ps        +4.8 ps
   top hold cells, fast corner                     4,077          6,386
   top cells, routed                               78,609         80,304
   chip cells, top and eight banks                 208,137        197,840
   top setup slack, slow (sign-off)                +139.1 ps      +110.2 ps
   top hold slack, fast (sign-off)                 +2.4 ps        +5.8 ps
   flat setup slack, slow                          +123.5 ps      +85.7 ps
   flat hold slack, fast                           +5.0 ps        +5.0 ps
   clock insertion, slow and fast                  466.3, 285.1   488.7, 301.2
   clock skew, slow and fast                       59.1, 41.1     59.4, 44.0
   ==============================================  =============  =============

Setup at sign-off fell by 36.5 ps at the bank, the full aim's pessimism
that placement and the tree no longer repair for, and by 28.9 ps at the
top, whose worst path now runs from ``tm_ready`` to a clock gate of the
reorder buffer. The bank's power fell from 67.33 to 66.64 mW. Its register files draw 64.70 mW
of it in both releases, so its own cells went from 2.63 to 1.94 mW, most of
that in the clock (1.59 to 0.93 mW), where the DC gates had been. The bank's own mean insertion rose from 163 to 203 ps at
the slow corner, since each clock gate now has a buffer behind it, and the
insertion over both levels by 22 ps. The flat figures are from ``make flat-timing`` on
the same build, and the top's power stands in the release notes.

.. table:: Hold cells by class, fast corner (``make hold-classes``)

   ====================  ============  ========  ============  ========
   Class                 Bank 1.1      Bank 1.2  Top 1.1       Top 1.2
   ====================  ============  ========  ============  ========
   memory pins           296           0         0             0
   bank pins             0             0         0             13
   output ports          4             0         1             1
   scan inputs           264           8         704           1,812
   input ports           31            0         2,978         3,330
   gated and free        2             0         17            191
   other registers       754           0         377           1,039
   total                 1,351         8         4,077         6,386
   ====================  ============  ========  ============  ========

Not done
--------

The routed bank stays 0.03 points over the 62% (2.6 um2), so its open item
stays, with the clock tree behind the gates as what holds it there. The
margin of 12 ps at the top rests on one path's gap between the flow's
extraction and sign-off's, and a later layout may open a wider one. The
trim still checks the shift mode once, at its end.

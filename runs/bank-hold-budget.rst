Hold budget of the bank's inputs
================================

Every bank input was budgeted with a minimum delay of 0 at the mean clock
arrival, so each bank padded its own short input paths: 777 hold cells on
its input ports in the release 1.0 layout, the largest class of the bank
and part of why the routed bank stood at 65.4% against the 62% plan. The
bank's inputs are launched by registers of the top and cross the spine, and
a cell in the bank is placed eight times, so the top should carry that
delay where it needs it.

Derivation
----------

``make flat-timing`` now writes, for every session, the earliest data
arrival at the cells that each bank pin feeds, less the mean clock arrival
at that bank's registers (``bank_pins.txt`` beside the session's figures).
On the release 1.0 layout, at the fast corner with early derates, the 4,264
data pins of the eight banks read:

.. table:: Top's arrival at the bank inputs after the bank's mean, release 1.0, fast corner

   ==========  =======
   Share       Arrival
   ==========  =======
   earliest    13.6 ps (``u_bank_2/req_data[276]``)
   1%          30.6 ps
   5%          42.8 ps
   10%         52.1 ps
   median      101.1 ps
   latest      209.0 ps
   ==========  =======

The shift mode gave the same figures. The short ones are request lanes of
the banks next to the engine ports and the banks' resets. We set the
bank's minimum input delay to 50 ps in both modes (``flow/sdc/tsu_bank_func.sdc``,
``flow/sdc/tsu_bank_shift.sdc``, and the port budget in
``signoff/tsu_bank.toml``). The top holds it with its own 8 ps of hold
uncertainty on top, so 552 pins, short by 7.4 ns in all, needed delay at the
top if their paths inside the bank had none to spare. The specification's
section Port budgets gives the derivation. Bank outputs stay at 0: the
top's registers that take them are clocked after the bank's mean and the
top pads those paths on its own side, as it did before.

Trials
------

We built the bank with 30, 50 and 70 ps, each from the release 1.0
sources with only the bank SDC changed, four threads, and the top once on
the 50 ps bank.

.. table:: Bank trials, flow's final reports

   ======  ==========  ======  ===========  ================  ===============
   Budget  Hold cells  Cells   Utilization  Setup, slow (ps)  Hold, fast (ps)
   ======  ==========  ======  ===========  ================  ===============
   0       2,132       17,082  65.4%        +60.1             +5.3
   30      2,081       17,120  65.1%        +50.3             +2.5
   50      1,351       16,191  64.2%        +55.9             +3.2
   70      1,555       16,834  65.0%        not recorded      +4.4
   ======  ==========  ======  ===========  ================  ===============

At 30 ps the repair still padded most input paths. 70 ps gave more hold
cells than 50 in other classes, so the flow's spread between builds is
about as large as the step from 50 to 70, and we kept 50, the value that
the arrivals support.

.. table:: Hold cells by class, 50 ps trial against release 1.0, fast corner (``make hold-classes``)

   ======================  ===========  ==========  ==========  =========
   Class                   Bank before  Bank after  Top before  Top after
   ======================  ===========  ==========  ==========  =========
   memory pins             280          296         258         162
   bank pins               --           --          0           142
   output ports            0            4           5           98
   scan inputs             212          264         2,399       2,629
   input ports             777          31          6,010       5,026
   engine port internal    --           --          364         319
   gated and free          0            2           1,353       1,845
   other registers         863          754         3,553       4,685
   total                   2,132        1,351       13,942      14,906
   ======================  ===========  ==========  ==========  =========

The bank's input class went from 777 cells to 31, and the top put 142 cells
on its paths into the banks, once for all eight. The top's other classes
moved by about a thousand cells either way, which is the top flow's own
spread on a new placement, not the budget. On that trial the top's
sign-off slack check (``--only slack,electrical``) passed with setup
+84.7 ps and hold +11.1 ps through the bank's views, and flat timing over
both levels passed 20 of 20 with hold +7.9 ps at the fast corner in both
modes. 854 bank pins arrived before 58 ps there, the earliest at 4.5 ps
(``u_bank_2/req_valid[8]``), which their paths inside the bank absorb: the
views asked no more of them.

The routed bank stays above the 62% plan at 64.2% in the trial. What is
left are the hold cells of other registers, the memories' inputs and the
scan links, about 1,300 cells.

Release 1.1
-----------

Release 1.1 builds the bank with this budget and the top with the hold
trim (Top hold trim). Its layouts are the same, file for file, as those of
our build of commit 1734635 (both final DEFs have the same checksums), on
which these counts were made: ``make hold-classes`` at the fast corner,
the top's sessions with the top's own timing hook as in Top hold trim.
The release 1.0 figures are from its sources rebuilt at commit d633b5a,
which gave release 1.0's 17,082 and 89,113 cells, with the same sessions.

.. table:: Hold cells by class at the fast corner, release 1.0 and 1.1

   ======================  ===========  ==========  ==========  =========
   Class                   Bank 1.0     Bank 1.1    Top 1.0     Top 1.1
   ======================  ===========  ==========  ==========  =========
   memory pins             280          296         258         0
   bank pins               --           --          0           0
   output ports            0            4           5           1
   scan inputs             212          264         2,399       704
   input ports             777          31          6,010       2,978
   engine port internal    --           --          386         0
   gated and free          0            2           1,327       17
   other registers         863          754         3,557       377
   total                   2,132        1,351       13,942      4,077
   ======================  ===========  ==========  ==========  =========

.. table:: Both levels, release 1.0 and 1.1

   ===================================  ===========  ===========
   Figure                               Release 1.0  Release 1.1
   ===================================  ===========  ===========
   bank cells                           17,082       16,191
   bank utilization, routed             65.4%        64.2%
   top cells                            89,113       78,609
   chip cells, top and eight banks      225,769      208,137
   top power, workload                  619.8 mW     615.3 mW
   top's whole sign-off run             164 min      133 min
   ===================================  ===========  ===========

The top needed no hold cell on its paths into the banks in the 1.1 build.
Flat timing over both levels passed 20 of 20 there, with hold +5.0 ps at the
fast corner in both modes, and the top's sign-off slack check through the
bank's views read hold +2.4 ps, on an engine input (``eng_req_data[780]``
to ``g_engine[8].u_port.request[12]``). 126 bank pins arrived before 50 ps
and 231 before 58 ps, the earliest the resets of banks 4 and 6 at 16.5 ps;
their paths inside the bank absorb it.

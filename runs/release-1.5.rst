Release 1.5: the sequence base write and scan enable's switch
=============================================================

Release 1.5 mends two faults and lays out both grades' tops again from RTL
that also holds release 1.4's register change. The runs below are named as
in the runs table. The layouts come from commit 6e2d0c5, and the sign-off
runs were made on those builds on 2026-12-25.

The sequence base write
-----------------------

A write of the sequence base was decided in ``tsu_cfg`` from ``cfg_busy``,
which the completion stage registered with the access from the cycle
before, and which counted the staging FIFOs and the write port registers
only. A completion needs its port's check cycle and three lane registers
to reach the staging FIFOs, so a completion that entered its port register
one to four cycles after the write was not seen. The write was taken, the
completion was judged against the new window and lost (error bit 4), while a
skip taken up to five cycles after the write blocked it. The top bench's new
run ``base_race`` shows it on the previous RTL, in its first round, which is
the case as reported:

.. code-block:: text

   ERROR cycle 240: engine 1 thread 1: configuration answer kind 2 tag 5728, expected kind 1 tag 5728
   ERROR cycle 269: write of the sequence base 03e8, then a completion of 0001 1 cycles later: register 0 reads kind 3 value 03e8, expected 0000
   ERROR cycle 282: write of the sequence base 03e8, then a completion of 0001 1 cycles later: register 1 reads kind 3 value 0010, expected 0000
   ERROR cycle 347: head 0000 has been filled for 64 cycles and has not drained

A lane register is about 150 um from the next, so no view of the port
registers reaches the configuration registers in the cycle of the
decision. The completion stage now holds a base write four cycles in its
output registers before offering it, and takes no other access meanwhile.
``cfg_busy`` is registered every cycle and counts the last lane register
too, so the write reads every completion that entered up to five cycles
after it, and the reorder buffer counts a skip from the fourth stage of its
delay on, so skips block the write up to the same cycle. A completion or
skip that comes later meets the new window when the write is taken. The
cost is four cycles on a base write's answer.

``base_race`` sends the write and then a completion, or a skip, of the
number after the head, one to six cycles later, on an empty buffer. Up to
five cycles the write is answered with kind 1, the head stays, and both
entries drain once the head completes. At six the write is taken and the
completion or skip is outside the new window. The reference model decides
the write in the cycle the TSU does. On the previous RTL the run fails with
8 errors; on this RTL all 12 top runs pass in the simulator and in
sign-off's bench, and the run passes in gatesim on both grades' netlists.

Scan enable's switch
--------------------

Both shift SDCs held ``scan_en`` at 1, and both functional SDCs at 0, so
its paths to the scan enables and the clock gates' test enables had no
setup or hold check in any sign-off mode, and the top's flow removed their
hold check. The shift mode now holds ``test_mode`` alone, and ``scan_en``
takes the tester's 4 ns budget with a minimum of 0 ps at the top and 50 ps
at the bank. The top's flow keeps the hold check, so repair pads those
paths as sign-off times them. The bank's flow already timed ``scan_en`` as
an input, so its layout and final files did not change at either grade.

``make scan-en-paths`` reads the shift mode's timing facts of each sign-off
run:

.. code-block:: text

   scan_en paths: tsu_bank shift SS: 6778 endpoints (SE), setup +5656.8 ps at g_engine[5].u_queue.g_entry[4].u_icg.u_cell/SE, hold +87.4 ps at g_engine[6].u_queue.g_entry[6].entry[14]$_DFF_P_/SE
   scan_en paths: tsu_bank shift FF: 6778 endpoints (SE), setup +5782.4 ps at g_engine[13].u_queue.g_entry[1].entry[7]$_DFF_P_/SE, hold +71.2 ps at g_engine[6].u_queue.g_entry[6].entry[14]$_DFF_P_/SE
   scan_en paths: tsu_bank pass
   scan_en paths: tsu_top shift SS: 19475 endpoints (SE, scan_en), setup +3779.1 ps at u_cpl_stage.g_engine[0].u_fifo.head_data[40]$_DFFE_PP_/SE, hold +205.3 ps at u_cpl_stage.g_write[0].write_entry[2]$_DFF_P_/SE
   scan_en paths: tsu_top shift FF: 19475 endpoints (SE, scan_en), setup +4783.6 ps at u_cpl_stage.g_engine[0].u_fifo.head_data[40]$_DFFE_PP_/SE, hold +113.3 ps at u_cpl_stage.g_write[0].write_entry[2]$_DFF_P_/SE
   scan_en paths: tsu_top pass
   scan_en paths: tsu_bank_1200 shift SS: 6778 endpoints (SE), setup +5671.3 ps at u_lock_pipe.p2_owner[8]$_DFF_P_/SE, hold +65.3 ps at g_engine[8].u_queue.g_entry[6].entry[24]$_DFF_P_/SE
   scan_en paths: tsu_bank_1200 shift FF: 6778 endpoints (SE), setup +5791.3 ps at u_lock_pipe.p2_owner[8]$_DFF_P_/SE, hold +61.4 ps at g_engine[8].u_queue.g_entry[6].entry[24]$_DFF_P_/SE
   scan_en paths: tsu_bank_1200 pass
   scan_en paths: tsu_top_1200 shift SS: 19475 endpoints (SE, scan_en), setup +4341.9 ps at u_merge_south.g_bank[6].u_fifo.g_store.g_entry[0].u_icg.u_cell/SE, hold +53.6 ps at g_engine[0].u_port.pending[16]$_DFFE_PP_/SE
   scan_en paths: tsu_top_1200 shift FF: 19475 endpoints (SE, scan_en), setup +5119.7 ps at u_rob.g_skid[0].entry[25]$_DFF_P_/SE, hold +28.9 ps at g_engine[0].u_port.pending[16]$_DFFE_PP_/SE
   scan_en paths: tsu_top_1200 pass

The top's ``scan_en`` tree in the 1.05 GHz build holds 696 cells, 3 of them
delay cells, to 19,096 scan flops, 371 clock gates and the eight banks.

Before and after
----------------

.. table:: Before and after, the 1.05 GHz grade (release 1.4's ECO'd top and release 1.5)

   ===============================================  =====================  =====================
   Figure                                           Release 1.4            Release 1.5
   ===============================================  =====================  =====================
   top cells, routed                                80,401                 85,801
   top hold cells                                   6,437                  7,121
   top setup slack, slow (sign-off)                 +107.0 ps              +86.0 ps
   top hold slack, fast (sign-off)                  +8.4 ps                +5.8 ps
   flat setup slack, slow                           +85.7 ps               +75.0 ps
   flat hold slack, fast                            +5.0 ps                +5.0 ps
   clock insertion, slow / fast                     488.7 / 301.3 ps       493.1 / 304.2 ps
   clock skew, slow / fast                          59.5 / 44.0 ps         63.6 / 45.7 ps
   clock skew, slow, derated                        118.9 ps               123.0 ps
   SLVT share, top                                  1.7%                   2.4%
   top power, workload                              609.6 mW               610.4 mW
   top drop at the banks' nodes (VDD / VSS)         2.58% / 2.79%          2.58% / 2.79%
   top drop, register files and cells               9.7, 7.9; 5.2, 5.2 mV  9.7, 7.9; 5.2, 5.2 mV
   shift-mode endpoints from ``scan_en``, top/bank  0 / 0                  19,475 / 6,778
   their hold slack, fast, top / bank               not timed              +113.3 / +71.2 ps
   ===============================================  =====================  =====================

.. table:: Before and after, the 1.2 GHz grade (release 1.4's ECO'd top and release 1.5)

   ===============================================  =====================  =====================
   Figure                                           Release 1.4            Release 1.5
   ===============================================  =====================  =====================
   top cells, routed                                81,181                 81,098
   top hold cells                                   5,540                  6,268
   top setup slack, slow (sign-off)                 +34.0 ps               +40.3 ps
   top hold slack, fast (sign-off)                  +2.2 ps                +2.1 ps
   flat setup slack, slow                           +32.2 ps               +39.5 ps
   flat hold slack, fast                            +5.3 ps                +5.3 ps
   clock insertion, slow / fast                     478.2 / 295.3 ps       478.3 / 294.0 ps
   clock skew, slow / fast                          58.3 / 46.9 ps         57.2 / 46.0 ps
   clock skew, slow, derated                        115.1 ps               114.0 ps
   SLVT share, top                                  4.3%                   4.6%
   top power, workload                              660.0 mW               658.9 mW
   top drop at the banks' nodes (VDD / VSS)         2.78% / 3.01%          2.78% / 3.01%
   top drop, register files and cells               8.8, 7.0; 5.7, 5.8 mV  8.8, 7.0; 5.6, 5.6 mV
   shift-mode endpoints from ``scan_en``, top/bank  0 / 0                  19,475 / 6,778
   their hold slack, fast, top / bank               not timed              +28.9 / +61.4 ps
   ===============================================  =====================  =====================

The bank's sign-off at both grades times 35,342 endpoints where it timed
28,564, the difference being its 6,778 scan enable pins, and counts three
exceptions where it counted four (the case analysis on ``scan_en`` in
shift).

The tops' runs with patience 5
------------------------------

On 2026-12-26 the tops' whole runs (``signoff run signoff/tsu_top.toml -j 8
--record`` and ``signoff run signoff/tsu_top_1200.toml -j 6 --record``)
were started side by side at 04:12 on the builds of commit 6e2d0c5 (make
found nothing to rebuild on commit dcf6348). Each passed 21 checks (lock,
size, structure, design, bench, coverage, crossings, equiv, rtl, grid,
gatesim, placement, lvs, macros, electrical, parasitics, corners, slack,
power, mutants, drc) with ir open on its tool row, the last of them after
3,637 s (1.05 GHz) and 5,428 s (1.2 GHz). Routing, levels, goals, record
and the four checks that read the timing audits had not reported when the
runs were stopped. CI and the bank's ``--release`` runs went beside the
audits after the other checks had ended.

Each audit writes a line for each item to its progress file: a pass over
data pins and SDC commands, then two passes over the top's ports (2,134 in
func, 2,135 in shift). The audits began at 04:44 to 04:47. The second pass
went as follows in the 1.05 GHz run:

.. table:: Second pass of the 1.05 GHz top's timing audits, 2026-12-26

   ===========  ============================  ====================  ==========================
   Time         func, ports done              shift, ports done     On the machine
   ===========  ============================  ====================  ==========================
   08:09-08:13  683 to 723 (10 a minute)      577 to 577            four audits
   08:13-08:18  723 to 801 (15.6 a minute)    616 to 655 (7.8)      the 1.05 GHz audits alone
   08:19        841                           695                   the same
   ===========  ============================  ====================  ==========================

The 1.2 GHz run was stopped at 08:13, after 4 hours 1 minute, to give the
1.05 GHz audits the machine. The 1.05 GHz run was stopped at 08:24, after
4 hours 12 minutes: at 7.8 ports a minute its shift audit needed about
three hours more, past the 300-minute time-out at about 09:45, and its func
audit about 85 minutes more.

Since this release the shift mode leaves ``scan_en`` free, so the shift
audit's timing holds the functional paths through every scan flop as well
as the chains, which the case analysis on ``scan_en`` used to leave alone;
its second pass moves at half the func audit's pace. In the release 1.0
runs both audits had ended in 135 minutes side by side (runs table,
release-1.0-bank and release-1.0-top). The func audit has slowed as well,
and more so with other audits beside it: ten ports a minute with four
audits on the machine, 15.6 with two.

A run of the audits alone (``signoff run signoff/tsu_top.toml --only sdc
-j 2 --out build/signoff/audit_probe``, started at 08:24 with nothing else
on the machine) spent 40 minutes in the six corner sessions and began the
func audit at 09:03, with the shift audit waiting for it. Its pass over data
pins and SDC commands took 10 minutes and its first pass over the ports
began at 09:17. It was stopped at 09:48 with 788 of the 2,134 ports done in
that pass: 517 by 09:25, then about 12 a minute. The progress file is
written in blocks, so a window of a few minutes reads unevenly. At that
pace, and with the second pass as slow as in the table above, the func
audit alone takes about four to five hours and the shift audit more, so a
whole run of one top alone would not end within the time-out of patience
5 (300 minutes). The release 1.0 runs
ended both audits in 135 minutes; the next section measures what has
slowed them since.

What the audits' time goes to
-----------------------------

Each audit walks the top's ports twice, before and after the SDC's path
exceptions, and for every input port makes one search of the paths from that
port alone (``find_timing_paths -path_delay min_max -from PORT``), in an
openroad session on one thread. A search from an output port (``-to``) takes
milliseconds. On 2026-12-26 own openroad sessions, on one thread like the
audits, read the layout and slow-corner extraction of the audit run above
(``build/signoff/audit_probe``) with each mode's SDC, propagated clocks and
on-chip variation, and timed such searches:

.. table:: Paths kept and one search from an input port, 1.05 GHz top, slow corner

   =============================  ================  ================
   Item                           func              shift
   =============================  ================  ================
   Arrivals kept over the graph   22,624,272        22,707,740
   Clock infos / tags             38,220 / 82,864   38,220 / 82,864
   Endpoints                      43,693            63,168
   Search from an engine input    4.5 to 6.0 s      7.9 to 8.1 s
   Inputs searched in each pass   1,603             1,604
   =============================  ================  ================

The search times come from six engine inputs (func) and two (shift), with
four such sessions on the machine; with two other sessions they read 5.6 to
7.3 s in func. A first session that sampled every twentieth port beside
others read 8 to 16 s for the 80 inputs among them and 0 to 43 ms for the
outputs. At these times the func audit needs 1,603 x 2 searches of 4.5 to
6.0 s, about 4 to 5.3 hours, and the shift audit about 7 hours, after the
40 minutes of corner sessions that come before the audits in a run. No run
that a session can hold ends them.

Clock reconvergence pessimism removal keeps arrivals from different launch
registers apart, one clock info for each register and edge. Turned off in
one session, the clock infos fell to 4, the arrivals to 1,229,344 and a
search from an engine input to 0.5 s. The arrivals gather where the fan-in
holds many registers: 11,234 vertices with 1,000 arrivals or more hold 16.0
million of the 22.6 million, and those with the most (2,807) lie in the
reorder buffer's head logic, whose fan-in holds its 512 completed, 512
skipped and 512 head-select flops.

The release 1.2 top (rebuilt from the start of release 1.4's ECO in a clean
clone of commit ad988a6), read the same way on the flow's own extraction,
kept 16,529,025 arrivals and searched from an engine input in 2.8 to 3.4 s;
the release 1.5 top on its flow extraction kept 21,377,413 and searched in
4.3 to 6.4 s (two sessions side by side). In release 1.5's netlist 8,180
vertices hold 1,000 to 1,499 arrivals each, against 997 in release 1.2's.
With ``scan_en`` held in shift, as up to release 1.4, the shift mode timed
as many endpoints as func. Those two differences take the audits from about
two hours in release 1.4 to the times above. Which part of release 1.5's
synthesis or layout spreads the head logic's arrivals over more vertices
was not traced.

So the four checks that read the audits (sdc, constrained, exceptions,
clocks) are open on tool rows at both grades, ``make constraints-check``
stands in for them (70 of 70 items at each grade on the release 1.5
builds), and the tops' configurations are back at patience 3, under which
the rest of a whole run ends in about four hours (next section). The tool row ``tsu_top:ir`` was tried again on the same
day (``signoff run signoff/tsu_top.toml --only ir``): the same 2.58% and
2.79% at the banks' nodes, the same cause.

The tops' runs with the audit checks on tool rows
-------------------------------------------------

On 2026-12-26 the tops' whole runs (``signoff run signoff/tsu_top.toml -j 8
--record`` and ``signoff run signoff/tsu_top_1200.toml -j 6 --record``)
were started side by side at 12:06 on the builds of commit 6e2d0c5, with
the tool rows and patience 3 of commit 6b0ed50 (make found nothing to
rebuild). CI ran beside them from 13:45. Every check but the four that read
the timing audits passed at each grade, ir open on its tool row as before
(2.58% and 2.79% at 1.05 GHz, 2.78% and 3.01% at 1.2 GHz, tried again with
the same figures and cause). The audits began at 12:56 and 12:57 and were
halfway through their first pass over the ports (about 1,300 ports) when
the 180-minute time-out stopped them; sdc, exceptions, constrained and
clocks then stood open on their tool rows at 13,903 and 13,904 s.
The 1.05 GHz run ended at 16:21, after 4 hours 15 minutes (routing passed at 15,316 s), in SIGNOFF OPEN: 24 passed; open: ir, clocks, sdc, constrained, exceptions. The 1.2 GHz run ended at 16:24, after 4 hours 18 minutes (routing at 15,475 s), in SIGNOFF OPEN with the same 24 passed and the same five open. Setup, hold, power and mutants read as in the runs of
2026-12-25 on the same builds. The lines are in
``runs/excerpts/tsu_top_tool_rows.txt``.

What failed or went unchecked
-----------------------------

* Neither top has a verdict from a whole run. In the 1.05 GHz top's run of
  2026-12-25 the two timing audits (func and shift at the slow corner)
  passed the 180-minute time-out of patience 3, and the four checks that
  read them (sdc, exceptions, constrained, clocks) ended in ERROR, so the
  run ends in SIGNOFF FAIL. Its other 24 checks passed but ir, which is
  open on its tool row. The 1.2 GHz top's run ended the same way, after 4
  hours 6 minutes. The runs of 2026-12-26, with patience 5, were stopped
  after four hours (The tops' runs with patience 5, below).
* CI: a first run of 2026-12-25 was stopped while the two top runs held
  35 GB, to keep them from the machine's memory limit. A second, on a clean
  clone of commit 5566687, passed 33 steps in 37 minutes. On 2026-12-26 a
  run on a clean clone of commit dcf6348 with an empty HOME passed 33 steps
  in 1,751 s, beside the four timing audits of the two top runs.
* The reference model decides a base write in the cycle the TSU does, but
  does not follow a completion that waits in its staging FIFO behind others
  of its write port, and the bench sends no other configuration access while
  a base write waits. Both are stated in the bench.
* No scan patterns were made for the new netlists (the project has no
  ATPG).
* Flat timing's derated skew at 1.05 GHz, from the earliest early arrival
  to the latest late one with no common path removed, reads 123.0 ps, above
  120 ps. The specification judges skew on arrivals midway between early
  and late (63.6 ps).
* The top's synthesis gives 59,783 cells at 1.05 GHz against 56,304 for
  release 1.4's patched RTL (57,571 against 56,697 at 1.2 GHz), and the
  routed 1.05 GHz top 85,801 cells against 80,401. The RTL change adds a
  few registers and gates; the rest of the growth was not traced.

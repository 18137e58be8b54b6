1.2 GHz grade closure
=====================

The 1.2 GHz grade runs the same RTL at 833 ps. We first timed the release
1.2 layouts at the new period, then rebuilt both levels for it, and read
each build by sign-off's slack item, flat timing over both levels and, for
the grid, sign-off's drop item. The builds are named as in the runs table.

Starting point
--------------

The release 1.2 layouts (commit c794b54) timed by sign-off at 833 ps, with
the grade's constraints (run ``release-1.2-at-833``):

.. code-block:: text

   tsu_bank_1200  fail setup/func/SS: -0.023464 ns, g_engine[8].u_queue.count[2]$_DFF_PP_/QN
                  to u_lock_pipe.p0_tag[11]$_DFF_P_/D; 38 of 14202 endpoints miss, by 0.2914 ns in all
   tsu_top_1200   setup -0.0088 ns, tm_ready to u_rob.g_skid[0].u_icg.u_cell (clock gating check)
   flat           check_func_slow_setup_wns_ps FAIL -33.3

By class of the worst path into each endpoint (``make setup-classes``, the
flow's extraction, slow corner):

.. table:: Release 1.2 layouts at 833 ps, endpoints below 0 ps

   ==========================================  =========  =========
   Class                                       Endpoints  Worst
   ==========================================  =========  =========
   bank: queue counts to the P0 registers      32         -33.3 ps
   bank: P1 to the memories' enables           11         -25.1 ps
   bank: P1 to P2                              21         -23.3 ps
   top: reorder buffer to ``dsp_*`` outputs    7          -14.2 ps
   top: ``tm_ready`` into the reorder buffer   5          -9.9 ps
   ==========================================  =========  =========

Every failing class is logic inside a cycle. The memory paths, the spine
crossings and the bank's ports all had time to spare, so no RTL change was
needed and we rebuilt both levels with the grade's constraints.

Builds
------

``grade-1200-trial``
   The 1.05 GHz flow unchanged, with the grade's constraints. Synthesis
   missed 833 ps by an estimated 11 ps, and placement, the tree and repair
   closed it. Bank at sign-off +45.6 ps setup, +4.7 ps hold, 15,330 cells,
   routed 62.7%. Top +39.0 ps setup, but hold failed at the fast corner by
   0.5 ps on five engine inputs (``eng_req_data[925]`` to
   ``g_engine[9].u_port.request[61]``), with 12 ps of hold in hand in the
   flow. Flat +6.2 ps setup and +3.9 ps hold, skew 76.2 ps (136.5 ps
   derated). Its drop run counted the banks at zero power, since the bank's
   run was not on the same GDS, and its figures were set aside.

``grade-1200-repick``
   The top's stages read the constraints again once extracted wires are
   loaded, so the port budgets' reference is picked as sign-off picks it,
   and the trim keeps 9 ps at input ports, 7 ps at scan inputs and bank
   pins, 25 ps at output ports and 5 ps elsewhere, from the release 1.2
   layout's gap alone (Top hold gap by class). Top +39.5 ps setup and
   +0.5 ps hold at sign-off, now on register links in the completion stage,
   whose gap was 8.8 ps on this layout against 4.1 ps on release 1.2.

``grade-1200-straps``
   As before, with M5 straps at 1.08 um over the top's register files. The
   drop check, with the banks at their run's 71.8 mW, read the register
   files at 8.8 and 7.0 mV (1.26% and 1.00%), the standard cells at 5.7 and
   6.0 mV, and the banks' nodes at 2.78% and 3.01%. Top +24.5 ps setup
   (``tm_ready``), +3.1 ps hold.

``grade-1200-margins``
   Margins from the largest drop of each class over all three layouts,
   plus about 1 ps: bank pins 12 ps, registers and input ports 10 ps, scan
   inputs 9 ps, memory pins and output ports 4 ps, and 12 ps in the ECO
   stage. Top +24.0 ps setup and +6.8 ps hold at sign-off. Flat +5.0 ps
   setup and +3.2 ps hold, skew 79.8 ps (139.3 ps derated).

``grade-1200-m7-clock``
   The top's clock wires estimated on M7, where the routed tree runs, in
   place of M5. On ``grade-1200-straps`` the M5 estimate had read the
   register tree 45 ps and the banks' clock pins 34 ps slower than the
   routed tree's extraction, and M7 read them within 1 and 6 ps
   (447.2 against 446.2 ps, 281.5 against about 287 ps). The tree stage had
   lined the two levels up on the M5 reading, 12.6 ps apart, and they came
   out about 40 ps apart, which set both the flat skew and the flat
   reading of the top's ports. On M7 the tree stage put in no delay buffer
   (9.3 ps apart). Global routing left six gcell edges one track over at
   the reorder memories' edges after repair, where the M5 straps now stand
   twice as close, and the stage stopped at its limit of four. With a limit
   of eight the detailed router cleared them. Flat +32.9 ps setup and
   +5.3 ps hold, insertion 477.8 ps, skew 58.3 ps (115.1 ps derated).

The release
-----------

Release 1.3 is ``grade-1200-m7-clock``'s flow, committed as 1937227. The
release run rebuilt both levels from a clean checkout, and its final DEFs
are the same files as that build's. Hold cells by class are in Top hold gap
by class.

.. table:: The 1.05 GHz grade (release 1.2) and the 1.2 GHz grade (release 1.3)

   ==========================================  =================  =================
   Figure                                      1.05 GHz           1.2 GHz
   ==========================================  =================  =================
   period                                      952 ps             833 ps
   bank setup slack, slow (sign-off)           +95.5 ps           +45.6 ps
   bank hold slack, fast (sign-off)            +4.8 ps            +4.7 ps
   top setup slack, slow (sign-off)            +110.2 ps          +33.7 ps
   top hold slack, fast (sign-off)             +5.8 ps            +1.7 ps
   flat setup slack, slow                      +85.7 ps           +32.9 ps
   flat hold slack, fast                       +5.0 ps            +5.3 ps
   clock insertion, slow / fast                488.7 / 301.2 ps   477.8 / 295.2 ps
   clock skew, slow / fast                     59.4 / 44.0 ps     58.3 / 47.0 ps
   clock skew, slow, derated                   118.9 ps           115.1 ps
   SLVT share, bank / top                      0.3% / 1.7%        0.5% / 4.3%
   bank cells, routed                          14,692             15,330
   bank hold cells                             8                  6
   bank utilization, placed / routed           61.6% / 62.03%     62.0% / 62.65%
   top cells, routed                           80,304             81,052
   top hold cells                              6,386              5,451
   bank power, workload                        66.64 mW           71.78 mW
   top power, workload                         609.6 mW           660.0 mW
   bank static drop                            0.47%              0.51%
   top drop, register files (VDD / VSS)        9.7 / 7.9 mV       8.8 / 7.0 mV
   top drop, standard cells (VDD / VSS)        5.2 / 5.2 mV       5.7 / 5.8 mV
   top drop at the banks' nodes (VDD / VSS)    2.58% / 2.79%      2.78% / 3.01%
   mutants caught, bank / top                  30+20 / 29+19      30+20 / 29+19
   top's whole sign-off run                    144 min            123 min
   ==========================================  =================  =================

The bank closes 833 ps with the same flow and 638 more cells, most of them
larger gates on the lock pipeline's loop and the arbiter's paths into P0,
and its routed utilization rises from 62.03% to 62.65% in the shared
outline (listed as open). The top's setup is set by ``tm_ready`` and
``dsp_skip_valid`` into the reorder buffer's clock gates. Its hold rests on
margins by class, and on the release layout an engine input keeps 1.7 ps at
sign-off.

What failed or went unchecked
-----------------------------

* ``grade-1200-trial`` failed sign-off's hold by 0.5 ps at engine inputs.
* ``grade-1200-repick`` met hold at sign-off by 0.5 ps, with margins set from
  one layout.
* ``grade-1200-m7-clock`` stopped at global routing with six edges over the
  limit of four, and passed with a limit of eight.
* The drop of ``grade-1200-trial`` and ``grade-1200-straps`` was first run
  with the banks at zero power, since sign-off takes a block's power from
  that block's own run on the same GDS and none was there. Those figures
  were set aside, and the straps were judged on a run with the banks at
  their 71.8 mW.
* A whole sign-off run was first started on ``grade-1200-margins``'s flow
  and stopped when ``grade-1200-m7-clock`` passed. Its restart on
  1937227 was lost when the build disk filled with trial builds, and it was
  started again on the same commit with an empty build folder.
* The typical corner was not read for hold, and the shift mode only at the
  trim's end and by sign-off.

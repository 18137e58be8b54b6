Latency and hot-lock results
============================

The design is done when simulation shows two things: an uncontended acquire
takes the same number of cycles at every bank, at most 15, and a single hot
lock moves at one operation a cycle while its requests wait in the bank.
``make results`` shows both on the RTL and on the final netlists of both
levels, and fails when a figure misses. The runs below were made on commit
c0c6184 in a clean clone of it, so the figures belong to the committed
benches and sources.

The netlist runs take copies of the bank's final netlist (written 2026-12-23
20:40 UTC, sha256 2ff848f688d1fb1e) and the top's (20:48 UTC, sha256
d99f7a3a2f0f1937). The top netlist runs with the bank netlist in all eight
places and the register file model of ``rtl/sim``. Netlists run four-state
from an unknown start, on the kit's RVT cell models with their timing blocks
off, so these runs check function and cycle counts, not delays.

How the figures are taken
-------------------------

The top's latency comes from ``tsu_tb +test=latency +seed=1``, which makes
one uncontended acquire for each of the 128 engine and bank pairs. A probe
beside the bench (``tb/tsu_tb_probe.sv``) watches the top's ports only. It
counts from the edge at which an acquire enters the port register to the
cycle in which its grant leaves the grant port register, and sorts the
grants by the bank that their key hashes to. The check also demands that
the probe's lowest and highest figures equal the bench's own
``latency_min_cycles`` and ``latency_max_cycles``, and they do.

The bank bench has no latency run, so ``tb/tsu_bank_latency_tb.sv`` drives
a bank's ports alone. It sends an acquire on each of the 16 request lanes
four times, each on a fresh lock and thread so none of them waits, and
counts from the edge that samples the request to the grant at the lane's
end. It also checks the grant word and that no error pulse appears.

The hot-lock figures are the benches' own ``hot_lock_ops_per_kcycle`` from
``tsu_bank_tb +test=hot_lock +seed=1`` and ``tsu_tb +test=hot_lock +seed=1``.

Figures
-------

.. table:: Uncontended latency at the top, in cycles (16 grants from 16 engines at each bank)

   ====  ===========  ===============
   Bank  RTL          Final netlists
   ====  ===========  ===============
   0     9 to 9       9 to 9
   1     9 to 9       9 to 9
   2     9 to 9       9 to 9
   3     9 to 9       9 to 9
   4     9 to 9       9 to 9
   5     9 to 9       9 to 9
   6     9 to 9       9 to 9
   7     9 to 9       9 to 9
   ====  ===========  ===============

.. table:: Every figure against its limit

   ==============================================  ===================  ===========  ==============
   Figure                                          Limit                RTL          Final netlists
   ==============================================  ===================  ===========  ==============
   Top latency, all eight banks                    equal, at most 15    9            9
   Bank latency, lanes 0 to 15 (4 acquires each)   equal, at most 15    5            5
   Bank hot lock, operations per 1,000 cycles      at least 1,000       1,000        1,000
   Top hot lock, operations per 1,000 cycles       at least 1,000       1,000.0      1,000.0
   ==============================================  ===================  ===========  ==============

Both levels gave the same counts on the RTL and on the netlists. The bank's
hot-lock run issued 2,774 operations in 2,774 waiting cycles, and the top's
1,536 dequeues over 1,536 cycles::

    SUMMARY hot lock: 2774 operations in 2774 waiting cycles, sample to issue at least 3
    hot_lock: lock 2/168, 1536 dequeues over 1536 cycles with requests waiting in the bank
    hot_lock: sustained handoff rate once the queue is empty: 99.5 per 1000 cycles (765 handoffs from cycle 520)
    RESULTS PASS RTL: 0 of 31 rows missed
    RESULTS PASS final netlists: 0 of 31 rows missed

The eight runs took about 15 s of simulation in all, on four threads.

Self-test
---------

``make results-selftest`` builds bad copies under ``build/results/selftest``
with ``tests/cases/results_bad/make_bad.py`` and runs the same check on
them. Each must fail on the rows that its case names.

.. table:: Bad inputs of the run on commit c0c6184

   =================================================  ============  ==========================================
   Bad input                                          Run           Rows the check missed
   =================================================  ============  ==========================================
   Top netlist, bank 3's grants a cycle late          top latency   bank 3 at 10 to 10, latencies 9 and 10
                                                                    differ, bench failed
   Top netlist, every bank's grants 7 cycles late     top latency   every bank at 16 to 16, above 15, bench
                                                                    failed
   Bank netlist, south grants a cycle late            bank latency  lanes 8 to 15 at 6 to 6, latencies 5 and
                                                                    6 differ, bench failed
   RTL, arbiter idle in the cycle after each issue    top hot lock  661.2 per 1,000 cycles
   A folder without runs                              all four      no log or exit code for each run
   =================================================  ============  ==========================================

The resting arbiter passes the top bench, so only the figure catches it.

Open and unchecked
------------------

The Bank ports section of the interface puts the ``req_deq`` pulse after
edge t + 3 and the grant after edge t + 5, for a request sampled at edge t.
The bank gives the grant at t + 5 but ``req_deq`` at t + 2, on every lane of
the RTL and the netlist. In the RTL the dequeue is registered on the same
edge as P0, which fits the Latency section of the specification (bank input
register in cycle 2, P0 in cycle 4). The bank bench expects the same, since
its throttle check fails when a sampled request has not issued by then. So
the sentence in the interface looks one cycle off. It is no limit of these
results, so the check lists it as a note and does not fail, and the
interface is not changed here.

These runs cover one seed and one acquire for each engine and bank pair at
the top. Contended latency is not a figure here, and the hot-lock figure
measures only the phase in which requests wait in the bank. The netlists are
those named above, and a later rebuild is covered only when ``make
results`` runs again. The probe and the bank latency bench were run in the
simulator only, not in Verilator, and ``make results`` is not a step of the
CI test.

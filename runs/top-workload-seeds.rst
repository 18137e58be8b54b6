Top workload at every seed
==========================

The top bench's ``workload`` run was measured at RTL over seeds 1 to 5
before the change and 1 to 10 after it, in the simulator, with the run
count and time of the committed bench. The signed-off run keeps seed 1.

Cause
-----

The workload gave every packet three or four locks, 7.04 lock operations
per completion, so the lock figure simply followed the release figure. The
release figure fell short of 1,000 at seeds 2, 3 and 5. We counted the
cycles of the window without a retire at seed 2, with a copy of the bench
that also logs each packet's steps. Of the 56 cycles, 45 had a head entry
whose completion had not been sent yet, and the other 11 fell in the eight
cycles that a late completion takes from the port to the retire. The drain
never missed a cycle while the head's completion was in the buffer, so no
bubble lies in the reorder buffer, the completion stage or the drain.

The late packets were held at their engine. The engines kept only 88 of
their 160 lock credits out on average, but an engine whose credits had
gathered in a busy bank's queue sent one request per returning credit,
releases first, and a packet's acquire waited its turn behind the other
threads. The packet at the head of the first stall at seed 2 (sequence
number 0x1ea5, engine 12, thread 12) reads::

  dispatched       cycle 7958
  acquire sent     8034   granted 8044   released 8044
  acquire sent     8061   granted 8133   released 8137
  acquire sent     8244   granted 8256   released 8260
  acquire sent     8502   (the drain had waited for this packet since 8470)

The shortfall was therefore the bench's offered load. Its lock requests
were not waiting at every engine in every cycle, and its packets could
outlast the 512 cycles that the window leaves a packet at one release a
cycle.

Fix
---

Threads 0 to 15 of every engine now take and release hashed locks without
end, and threads 16 to 31 run the dispatcher's packets of one lock and a
completion. An engine sends a packet's request ahead of a lock-only
thread's. The run prints the offered and accepted rates. At seed 1::

  workload: 151.3 lock credits out on average
  workload: lock requests per 1000 cycles offered 16000.0, accepted 7660.8, held for a credit 7833.7
  workload: packets per 1000 cycles offered 4000.0, issued in the window 1000.0, 471 completed entries waiting at least
  workload: a completion was sent at most 209 cycles after its packet was dispatched

Every engine had a lock request ready in every cycle and waited for a
credit in about half of them, so the banks and credits set the lock
figure. The dispatcher could have issued four packets a cycle and was held
by the window alone, with at least 467 filled entries ahead of the drain
at every seed, so the drain sets the release figure. No RTL was changed.

Figures
-------

.. table:: Workload figures per seed, per 1,000 cycles

   ====  ============  ===============  ===========  ==============  ==============
   Seed  Lock, before  Release, before  Lock, after  Release, after  Longest packet
   ====  ============  ===============  ===========  ==============  ==============
   1     7,040.3       1,000.0          7,660.8      1,000.0         209
   2     7,034.7       998.9            7,644.0      1,000.0         233
   3     7,037.7       999.6            7,648.5      1,000.0         203
   4     7,039.7       1,000.0          7,676.3      1,000.0         196
   5     7,038.4       999.8            7,655.6      1,000.0         207
   6     not run       not run          7,650.3      1,000.0         235
   7     not run       not run          7,659.6      1,000.0         271
   8     not run       not run          7,670.0      1,000.0         237
   9     not run       not run          7,632.3      1,000.0         244
   10    not run       not run          7,663.9      1,000.0         219
   ====  ============  ===============  ===========  ==============  ==============

The longest packet is the most cycles from a dispatch to its completion in
the window. The sign-off bench run at seed 1 passed all 13 items with
``bench_lock_ops_per_kcycle`` 7,660.8 and ``bench_releases_per_kcycle``
1,000, and its ten runs took 15.8 s together. Its own binary gave the
same figures as the simulator at seeds 2 to 5. The coverage check passed
with 100% of lines and branches.

To see how much lock work a packet can carry, we ran copies of the bench
that differ only in the packet, or in the order at the engines, at seeds 1
to 5.

.. table:: Copies of the workload with other packets

   ==================================  ===============  ==================
   Packet                              Longest packet   Release figure
   ==================================  ===============  ==================
   two locks                           330 to 427       1,000.0 at all
   three locks                         473 to 695       991.9 to 1,000.0
   one lock, no precedence at engines  448 to 499       1,000.0 at all
   ==================================  ===============  ==================

Without the packets' precedence at their engines a packet of one lock came
within 13 cycles of the window, so that order is part of the workload.

Not checked
-----------

Mutants and the gate-level runs were not run with the new workload. The
workload gives the activity for power, and the power and static-drop
figures recorded for the top were made with the old one, which had about
8% fewer lock operations. Neither has been run again. The copies of the
bench that logged the steps and changed the packets are not committed.

Mutant survivors at both levels
===============================

The last whole sign-off runs left one surviving mutant at the bank and four
at the top. We ran the mutant check again on its own at both levels
(``--only mutants``, two threads) on the working tree of commit 93a3ce0,
whose top bench held uncommitted changes to the workload run, and it drew
the same five. For each we worked out from the interface specification
what it changes at the ports. Only one of them, a queue entry written without a push, changes what the
engines see, and the top bench's backpressure run now fails on it. Two
more, which only hide parity errors, are now caught by the ``errors`` run
of each bench, which injects memory faults through the register file's
simulation model (see the record Parity error injection). The last two
change nothing at the ports from any state that the TSU reaches after a
reset, so they stay survivors and are listed below as weaknesses. No RTL
was changed.

.. table:: Survivors

   =====  ======  =====================================================  =====================
   Level  Mutant  Change                                                 Outcome
   =====  ======  =====================================================  =====================
   bank   104     ``^next_of_head[9:0]`` stuck at 0 in the parity check  caught by ``errors``
                  of the NEXT entry read for a handoff
   top    6       ``status_set[2]`` stuck at 0 in ``tsu_cfg``, so bank   caught by ``errors``
                  parity errors never reach error status bit 2
   top    7       the reset of ``count`` lost in bank 5's south grant    open, shows only from
                  FIFO                                                   a power-up state
   top    91      entry 6 of engine 7's queue in bank 6 clocked          caught by
                  whenever the write pointer stands at it                ``backpressure``
   top    99      lock memory 1 of bank 3 read whenever P0 holds a lock  open, changes no
                  of that memory, valid or not                           output
   =====  ======  =====================================================  =====================

Queue entry written without a push
----------------------------------

The clock gate of entry 6 opens whenever the write pointer stands at 6.
While the entry is free, this only copies the lane register into it, which
is what the next push writes anyway. Once the queue holds D requests, both pointers
stand at the same entry, which is the head. The head is then overwritten
with the newest request, so the bank issues the newest request twice and the
oldest never. An engine may fill a queue exactly this far, since its D
lock-class credits pay for D entries. No run kept engine 7's queue in bank 6
full with its head at entry 6. Only the hot-lock run keeps queues full, and
only in the bank of its one key.

The backpressure run now ends with every bank in turn under the lock traffic
of all 512 threads, on 64 locks of that bank. The bank issues one request a
cycle out of sixteen queues, so each engine's queue refills behind its
credits and stays full while its head passes all ten entries. The run fails
if an engine had its lock credits out for fewer than 100 cycles at any bank.
At seed 1 it prints::

  backpressure: bank 6 took every engine's requests in 1028 cycles, each engine had all its lock credits out for at least 490

On a scratch copy of the RTL with the mutant in bank 6 alone, the run
failed at seeds 1 to 6 and from an all-ones start, and the RTL as committed
passed at all of them. At seed 1 the first lines are::

  ERROR cycle 16496: context 320 granted lock 6/432 ahead of context 240, issued 454 cycles earlier
  ERROR cycle 16496: release by context 320 behind its own unanswered acquire is not checkable

Context 240 is thread 16 of engine 7, whose acquire was the head that the
newest request overwrote. The mutant check's own run of the mutant failed
with the same lines. The run grew from about 9,000 to 18,000 cycles, and
from 2.2 s to 5.2 s in the mutant check's build, against its 40 s. It also
passed four-state in the simulator.

Parity errors
-------------

Mutants 104 and 6 only keep a parity error from being reported, at the
bank's ``err_parity`` pin and in error status bit 2. Every word that the
bank writes carries even parity, the lock table is cleared to zeros after
reset, and the parity of a NEXT entry is checked only for a head with a
waiter behind it, whose enqueue wrote that entry. So no sequence of inputs,
legal or not, makes a parity error in a memory that returns what was
written, and the bench may not reach inside the design to corrupt one.

The register file's simulation model now has a hook for this. A bench that
defines ``TSU_FAULT_INJECTION`` arms a fault in the package
``tsu_fault_pkg``, by memory (parts of the model's instance path), row and
bit, and the model inverts that stored bit at its next read of the row. The
``errors`` run of each bench ends with three such faults: the NEXT entry
of the first of two waiters, read by the release that hands the lock on,
and lock words read by an acquire and by a release.

Mutant 104 drops the check of the NEXT entry, so the bank bench misses the
first pulse. The mutant check's own run of it printed::

  ERROR cycle 4409 (errors): err_parity missing 9 cycles after its operation
  SUMMARY parity faults: 3 injected, 2 err_parity pulses
  ERROR cycle 4642 (errors): parity faults: expected three faults and three err_parity pulses

Mutant 6 keeps bit 2 of the error status at zero, so each of the three
status reads that follow a fault returns zero::

  ERROR cycle 3220: engine 15 thread 31: configuration answer kind 3 tag 0000, expected tag 0004
  ERROR cycle 3317: engine 15 thread 31: configuration answer kind 3 tag 0000, expected tag 0004
  ERROR cycle 3425: engine 15 thread 31: configuration answer kind 3 tag 0000, expected tag 0004

Earlier, before the hook, probes on a scratch copy of the RTL that inverted
the parity bit of every NEXT entry written had confirmed the reasoning: the
bank bench failed in the ``release_behind_release`` and ``random`` runs,
and the top bench's ``nested`` run failed on error status bit 2.

Lost reset of a grant FIFO count
--------------------------------

Mutant 7 leaves the fill count of bank 5's south grant FIFO out of reset.
In every state that the bank reaches the count is at most four, because the
arbiter issues only while the count and the operations in flight stay below
the depth of four. The FIFO's credits are reset at the first reset edge,
and no grant enters after it, so the FIFO drops one entry a cycle and is
empty by the fifth reset edge. The interface asks for at least five cycles
of reset, and the top's reset pipeline gives every bank exactly as many. So
the count is zero when reset ends, as it would be with its own reset, and
nothing changes at the ports. Only a power-up state with a count above the
depth and no credits, which operation never reaches, can keep entries past
a reset of five cycles. The reset run from random power-up states
(``+verilator+rand+reset+2`` at ``+verilator+seed+1`` to ``+40``) passed
with the mutant at every seed. A probe that cut the third mid-traffic
reset of that run to four cycles, one short of the limit, could not test
the margin, because bank 5's south FIFO held no stored grant at that reset
(count 0 with no credits, its grants waiting in the merge), and the run
passed with and without the mutant.

This is a weakness that the bench cannot close. It cannot choose the
power-up state, and the random starts that would show the mutant are rare.

Read enable of a lock memory
----------------------------

Mutant 99 reads lock memory 1 of bank 3 in every cycle in which P0 holds a
lock of that memory, also when P0 is empty or its operation is invalid.
P0's lock register is clock gated, so it keeps the last issue's lock. Such
a read changes the memory's output only after the operation that read it
has left P1, and an invalid operation in P1 uses no field of its word, so
no output changes. The check can set aside a read of a macro that no
output uses, but it did not set this one aside.

Figures
-------

.. table:: Mutant check, 30 drawn over all modules and 20 in control logic

   =====  ===========================================  ===========  ===========  =====================
   Level  Run                                          All          Control      Survivors
   =====  ===========================================  ===========  ===========  =====================
   bank   whole sign-off (bank-hold-cells)             30 of 30     19 of 20     104
   bank   ``--only mutants`` before                    30 of 30     19 of 20     104
   bank   ``--only mutants`` after backpressure        30 of 30     19 of 20     104
   bank   ``--only mutants`` after error injection     30 of 30     20 of 20     none
   top    whole sign-off (top-signoff)                 28 of 30     18 of 20     6, 7, 91, 99
   top    ``--only mutants`` before                    28 of 30     18 of 20     6, 7, 91, 99
   top    ``--only mutants`` after backpressure        28 of 30     19 of 20     6, 7, 99
   top    ``--only mutants`` after error injection     29 of 30     19 of 20     7, 99
   bank   whole sign-off (release-1.1-bank)            30 of 30     20 of 20     none
   top    whole sign-off (release-1.1-top)             29 of 30     19 of 20     7, 99
   =====  ===========================================  ===========  ===========  =====================

The runs after error injection were made with
``--only lock,design,bench,mutants -j 4`` at each level, and every bench
run passed in them (14 of 14 bench items at the bank and 13 of 13 at the
top). The mutant check took 65 s at the bank and 650 s at the top, and
the benches' own runs took 3.2 s and 18.8 s of simulation against 40 s.

Not run
-------

The release 1.1 run made the whole sign-off of both levels with the
changed benches, and its mutant checks gave the last two rows above: mutant
104 failed the bank's ``errors`` run and mutant 6 the top's
(``test=errors,seed=1``). The gate-level and coverage runs after error injection are given in the
record Parity error injection. Of the project's four-state runs only the
changed backpressure run was made.

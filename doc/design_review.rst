Arugula-TSU design review
=========================

The architecture was read by reviewers who had no part in it and worked
concrete cases through it, and each fault that they could show is kept
below with its fix and the run that covers it. The last five rows come from
a second reading of the architecture, and the specification now settles
each of them.

.. list-table::
   :header-rows: 1
   :widths: 38 8 32 22

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - Thread c holds key K1 (lock 37 of bank 2) and acquires K2, which
       hashes to the same lock. An owner check answers with an error, so a
       legal nested lock fails about once in 8,192 key pairs, and an engine
       that takes the error for a grant hands the lock on at its first
       release while it still works under K2. Two threads that take nested
       locks in key order can also deadlock, since hashing does not keep
       key order.
     - serious
     - A 2-bit nesting count in the lock word. The owner is granted at once
       up to four holds, a fifth acquire is an error, and the lock passes on
       after the last release. The hash is part of the interface, and nested
       locks are taken in increasing (bank, lock index) order.
     - ``tsu_bank_tb +test=nesting``, ``tsu_tb +test=nested`` (aliasing keys
       from the hash, random nested locks under a watchdog)
   * - Once a lock's queue is empty, a new owner learns of its grant at
       least 6 cycles (bank ports) or 10 cycles (top ports) after the
       release, so under legal traffic one lock sustains only 200 to 333
       operations per 1,000 cycles. A hot-lock target of 1,000 is then out
       of reach, and the release-behind-release path cannot be reached from
       the top.
     - serious
     - The hot-lock figure counts operations started on the lock per 1,000
       cycles while requests for it wait in the bank. The specification
       also gives the handoff bound after that, 1000 / (10 + h).
     - ``tsu_bank_tb +test=hot_lock``, ``tsu_tb +test=hot_lock``,
       ``tsu_bank_tb +test=release_behind_release``
   * - Engines leave reset holding credits while the reset pipeline still
       holds the TSU's ports. A request in the first cycles is lost with its
       credit and its thread waits forever. A power-up reset shorter than
       the pipeline leaves the TSU running from a random state.
     - serious
     - Engines leave reset with no credits, and the TSU returns D and C
       credits once its own reset has ended. ``rst_n`` is low for at least
       R + 1 = 5 cycles. The engines, traffic manager and dispatcher are
       reset with the TSU.
     - ``tsu_tb +test=reset``, ``tsu_bank_tb +test=reset`` (mid-traffic and
       at 5 cycles from a random state, a request right after the first
       credit, no port moving before)
   * - A malformed request is dropped with no answer. The TSU cannot tell
       its credit class, so it can return the wrong credit, leaving an
       engine with D + 1 lock credits (a bank queue overflows) or none for
       completions, and the sending thread waits forever.
     - serious
     - The opcode's top bit gives the credit class of every code, reserved
       ones included. A malformed request changes nothing and returns its
       credit on its own class. It sets error bit 3, and a malformed
       acquire or configuration access is also answered with kind 5.
     - ``tsu_tb +test=errors``
   * - Engine 0 stops returning grant credits. Its grant blocks the head of
       a bank's only grant FIFO, the FIFO fills, the bank stops for every
       engine, lock credits stop coming back, and the cluster deadlocks if
       engine 0 frees grant buffers only by running threads.
     - serious
     - An engine's grant buffer holds G = 32 + D + C, all that it can be
       owed, and is freed whenever a thread takes its grant, whatever the
       request side is doing. Each bank has separate north and south grant
       FIFOs and ports.
     - ``tsu_tb +test=backpressure`` (grants to other engines keep flowing,
       every owed grant arrives once the credits return),
       ``tsu_bank_tb +test=backpressure``
   * - Packet h waits behind a hot lock while the other 511 contexts
       complete h + 1 to h + 511. The dispatcher hands out h + 512, whose
       completion falls outside the reorder window and is dropped, and the
       drain stops for good once h retires.
     - serious
     - The dispatcher hands out or skips number s only after
       ``dsp_retire_`` has reported s - 512. A completion outside the window
       or onto a filled entry changes nothing, sets its error bit and leaves
       its number in the error sequence register.
     - ``tsu_tb +test=rob`` (the bench's dispatcher keeps the rule and
       asserts it, and an out-of-window completion is flagged while the
       drain goes on)
   * - The first bank outline, 95 x 90 um, gives 5,300 um2 at 62%. After
       1,685 um2 of memory and about 2,970 um2 for 33,000 cells, too little
       is left for the halos and pin access of six memories. Bands 17.5 um
       deep carry the engine wires to the spine on 78% of their tracks
       before any logic.
     - serious
     - Bank about 105 x 95 um, bands about 25 um, die about 285 x 456 um,
       all sized again from the trial synthesis area.
     - Trial floorplan from the first synthesis at 62%, floorplan check on
       the placed bank and on the placed top
   * - Lock 6 writes its half of word 3 on the same edge as a read of lock
       7, the other half, and the read of the unwritten half is trusted.
     - minor
     - Bypasses match on memory and word and carry both halves.
     - ``tsu_bank_tb +test=word_pairs`` (one, two and three cycles apart),
       and the bank pipeline model with the same-edge read
   * - The release figure's ceiling is 1,000 per 1,000 cycles, and measured
       from reset the start-up alone keeps it below.
     - minor
     - The window starts with completed entries waiting in the reorder
       buffer and ``tm_ready`` high, and the workload has no skips.
     - ``tsu_tb +test=workload``
   * - With a spine register added each way the credit loop grows to about
       eleven cycles, and D = 6 gives 6.9 operations a cycle.
     - minor
     - D is at least 7 once a register is added. D stays planned at 8.
     - ``tsu_tb +test=workload`` at the chosen D
   * - An engine leaves reset after the TSU and misses its start-up
       credits, and the grant credits have no defined start value.
     - serious
     - Engines leave reset no later than cycle R. The TSU's grant counters
       are preset to G = 32 + D + C, and engines send no start-up pulses.
     - ``tsu_tb +test=reset``
   * - The dispatcher sends a skip just after reset, while the reorder
       buffer is still in reset. The skip is lost and the buffer waits on
       that number forever.
     - serious
     - A registered ``dsp_skip_ready`` output, low until the reorder buffer
       has left reset.
     - ``tsu_tb +test=reset`` (a skip in the first cycle it is high)
   * - Thread c waits on lock A and sends an acquire for lock B. When
       another thread queues behind c on B, c's one NEXT entry is
       overwritten and A's list runs on into B's. A's later waiters are
       lost, and a waiter of B can be granted A.
     - serious
     - A thread has at most one acquire or configuration access
       outstanding. The engine port keeps a pending bit per thread and
       rejects a second one (kind 5, error bit 7) before it reaches a bank.
     - ``tsu_tb +test=errors``
   * - A thread releases a lock it does not own, gets an error answer and
       then acquires. It takes the error as the acquire's answer and runs
       without the lock. Repeated bad releases, which need no waiting, can
       also owe an engine more answers than its grant buffer holds.
     - serious
     - Only waited requests (acquire and configuration) are answered.
       Release, completion and reserved-opcode errors go to the error status
       alone. Rejections have their own kind and hold their credit until
       answered.
     - ``tsu_tb +test=errors``
   * - A window of 1,000 cycles that starts with 512 completed entries
       waiting drains one a cycle while completions arrive at only one every
       two cycles, so the release figure passes at half the target rate.
     - serious
     - Both workload figures are measured over one window of at least
       50,000 cycles. A backlog of at most 512 entries then moves the
       release figure by no more than about 10 per 1,000 cycles.
     - ``tsu_tb +test=workload``

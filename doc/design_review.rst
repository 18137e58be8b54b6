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

The 1.2 GHz grade
-----------------

The specification's section on the 1.2 GHz grade was read by a reviewer
who had no part in it, with only the requirements and the 1.05 GHz grade's
figures beside it. The section then rested on the first trial build, the
1.05 GHz flow with the grade's constraints, and the reading ran beside the
first changes to the top's hold stages. Each fault is kept below with its
fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 38 8 32 22

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - With the 5% derates turned against it, the flat clock spread of
       the trial build is 136.5 ps, over the 120 ps limit, where release
       1.2 read 118.9 ps. The mid-arrival skew rose from 59.4 to 76.2 ps
       without a reason given.
     - serious
     - The cause was the tree stage's clock wire estimate on M5, which read
       the top's register tree 45 ps and the banks' pins 34 ps slower than
       the routed tree on M7, so the two levels came out 40 ps apart. The
       grade's top estimates its clock wires on M7. The limit stays judged
       on mid arrivals, and the derated reading is given beside it.
     - ``make flat-timing GRADE=1200``, runs ``grade-1200-m7-clock`` and
       the release 1.3 run
   * - No flat timing of the trial build is given, and flat setup at
       833 ps on the release 1.2 layouts (-33.3 ps) is worse than either
       level's own reading, on a path that the level budgets do not bound.
     - serious
     - Every grade build is timed flat, and the flat worst path is named
       (``tm_ready`` into the reorder buffer's skid gates). The gap to the
       top's own reading was the two levels' clock offset of the previous
       row and closes with it.
     - ``make flat-timing GRADE=1200``
   * - The NEXT memory path's breakdown adds up to 278 ps of slack, not the
       45.6 ps given, and it rests on a typical-only view without saying so.
     - moderate
     - The breakdown counted nine gates at 270 ps where the path has
       fourteen at 510 ps. Corrected, and marked as an estimate.
     - bank sign-off ``timing/func/SS/setup.rpt``
   * - The hold margins rest on the release 1.2 layout alone and sit about
       1 ps above its drops, so a growth of the gap with the tree would
       leave engine inputs short.
     - moderate
     - The gap was measured on the grade's builds too. It varies from build
       to build and between classes, and the margins were set from the
       largest drop over three layouts. The last build still dropped more
       than its margin at input ports and memory pins, and met hold at
       sign-off by 1.7 ps. This is written down as a weakness.
     - ``make hold-gap GRADE=1200`` (Top hold gap by class), top sign-off
       hold
   * - The drop scaling takes the whole 9.7 mV up by 14%, though the 5 mW
       of each register file stays, and the trial figure of 10.4 mV is
       unexplained against the cells' 6.8 mV. The proposed straps are not
       measured.
     - moderate
     - The scaling takes only the Liberty share up, about 8%, to 10.5 mV.
       The trial's drop run counted the banks at zero, since the bank's own
       run was not on the same GDS, and was set aside. With the straps at
       1.08 um and the banks at 71.8 mW, the register files read 8.8 and
       7.0 mV and the cells 5.7 and 6.0 mV in the ``grade-1200-straps``
       build, and 8.8, 7.0, 5.7 and 5.8 mV in the release 1.3 run.
     - ``make ir-cells GRADE=1200`` on the release 1.3 run
   * - The banks' own nodes, open at 2.58% and 2.79% at 1.05 GHz, are not
       mentioned, and rise with the grade's power.
     - moderate
     - Listed as the grade's open drop item (``tsu_top_1200:ir``), with the
       same cause and the grade's figures.
     - top sign-off ``ir``
   * - The bank keeps its 55% and 60% split because both sides are said to
       shrink in proportion, though the spine crossing is wire and does not
       scale. Only the input side is shown, and the credit input's 278 ps
       inside contradicts the statement that every bank input goes straight
       into a register.
     - moderate
     - The split is kept on the measured slack of both sides and of the
       return crossing (143 ps). The statement on the bank's pins now names
       the grant credits and the request valids, which do not go straight
       into a register.
     - top and bank sign-off, ``make setup-classes GRADE=1200``
   * - The inside column of the grade's budget table is net of the 30 ps of
       uncertainty, where the 1.05 GHz table's includes it.
     - minor
     - The column now counts as at 1.05 GHz, and the text gives the net
       shares.
     - none needed
   * - The grade's hand-off lacks the fast-corner insertion and skew and an
       insertion report at the engine ports.
     - minor
     - Both are given for the grade, and ``make insertion-report
       GRADE=1200`` writes its own report.
     - release 1.3 run
   * - The 1.05 GHz clock section still gives the release 1.0 figures (82
       and 145 ps skew, 311 ps at the fast corner).
     - minor
     - Brought up to release 1.2's figures.
     - none needed

The functional ECO of release 1.4
---------------------------------

The specification's section on the functional ECO and the changed rows of
the interface were read by a reviewer who had no part in them, with the
requirements beside them and the trial builds' sign-off figures (setup
+36.0 ps and hold +1.8 ps at the 1.2 GHz top). The reviewer worked the clear
and an error in one cycle, two errors in one cycle, reset in mid-traffic,
scan shift through the chains that take the new flops, hold on the new paths
at 1.2 GHz and the write-one-to-clear race of register 4. Each fault is kept
below with its fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 38 8 32 22

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - The hold margin of the new paths replaced the constraints' 8 ps of
       uncertainty at their clock pins instead of adding to it, so the
       paths kept only 5 ps over it, and 1.05 GHz's 12 ps was not derived.
     - serious
     - The margin is now repair's own hold margin over the constraints'
       uncertainty, and the start's other clock pins get the negative
       uncertainty in place of theirs. It is the largest drop among
       endpoints within 40 ps of hold of the new pins' classes on the
       released tree (10 ps at 1.2 GHz from 8.7 ps, 12 ps at 1.05 GHz above
       6.1 ps).
     - release 1.4 sign-off slack, ``make eco-own-checks`` flat timing
   * - The margin sat on whole registers: ``err_parity[b]`` took both the
       start's relief and the margin, old fan-in paths were padded, and pins
       rewired to reused start cells were missed. Repair could also size or
       remove start cells unseen.
     - serious
     - The margin is on the 58 rewired pins that the cone analysis names and
       on every register pin that a new cell drives. The other data pins of
       those registers are left out of hold repair, and start cells are
       don't-touch during repair, with a goal of no resized cell. Start paths
       that a rerouted neighbour slows are judged by sign-off and flat timing
       only, as the specification says.
     - release 1.4 sign-off ``frozen``, ``goals`` and ``slack``
   * - The frozen exceptions were written from the result, so any removal
       approved itself, and the goals' bounds were guesses.
     - serious
     - ``make eco-frozen-list`` refuses a removed start cell outside the
       analysed old cones and rewired scan links, and a new clock sink that
       is no new register. The bounds are derived from the cones, and the
       change from the first bounds is given.
     - ``make eco-frozen-list``, sign-off ``frozen`` and ``goals``
   * - The scan text gave no exact lengths, missed that every flop behind a
       new one loads inverted data, and the own scan check traces chains
       anew, so it would pass a wrong stitch.
     - moderate
     - The lengths before and after and the polarity are given for each
       chain, with the need for new patterns at each grade. ``make
       eco-chain-compare`` checks every chain against the start's, in order,
       and each new register's place, beside a self-test.
     - ``make eco-chain-compare`` and its self-test
   * - Register 3 may hold a number that belongs to no error still shown,
       when software clears only some of bits 4 to 6.
     - moderate
     - The rule is the requirement's. The interface gives software's
       sequence (read register 1, read register 3, write back the bits read)
       and what it can still lose, and what register 3 reads while armed.
     - ``error_capture``
   * - The reorder buffer paragraph said "since the last clear", against
       the rule that needs all of bits 4 to 6 clear.
     - moderate
     - Brought in line with the rule.
     - none needed
   * - Several errors in one cycle were ordered by write port, which could
       tie between two completions on one port.
     - moderate
     - A write port takes one completion a cycle, the lowest engine's, so
       the errors of one cycle are on different ports. The interface says so.
     - ``error_capture``, ``rob``
   * - Where an access meets an error was given only for reads, and the
       same-edge setting of status bit 2 and register 4, their independent
       clears and the ignored bits 15 to 8 were not stated.
     - moderate
     - A bullet of its own covers reads and writes with the conditions under
       which nothing waits, and the register text gives the rest.
     - ``error_capture``
   * - The specification's ECO section had no verification of its own.
     - moderate
     - A subsection lists the bench's cases, the proofs and the own checks.
     - release 1.4 runs
   * - The 200 added cells were counted on 42 rewired inputs, where there
       are 58, and long nets along the spine were not counted.
     - minor
     - Recounted on 58 pins. The new registers stand beside their
       neighbours ``err_parity[b]``, which lie about 20 to 70 um from the
       read multiplexer of ``u_cfg`` (1.05 GHz trial build), and repair
       buffers those nets where they need it, inside the bound.
     - sign-off ``goals``
   * - The start digests would not match a rebuild, since GDS and databases
       carry time stamps.
     - minor
     - No fix needed: the flow writes them byte for byte the same, as the
       release 1.3 rebuild showed, and CI's ECO step checks the digests on
       every run.
     - CI ``eco tsu_top``, release 1.4 runs
   * - Clock gating of the new registers was not stated.
     - minor
     - Synthesis infers no clock gate, so they have none. The equivalence
       proofs cover the clocking.
     - sign-off ``equiv``
   * - "It changes tsu_cfg only" read as if the bench did not change.
     - minor
     - Reworded.
     - none needed
   * - Software could not tell the releases apart.
     - minor
     - A read of address 4 tells them apart, and the change for software
       that never clears bits 4 to 6 is stated.
     - ``config``

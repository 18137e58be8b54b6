Parity error injection
======================

No sequence of requests can make a parity error in a bank, because every
word that it writes carries even parity and the lock table is cleared after
reset. Before this change no run drove the bank's ``err_parity`` pin or
error status bit 2, and two mutants that remove them survived the mutant
check (bank mutant 104 and top mutant 6, see the record Mutant survivors at
both levels). The RTL is frozen and the bench may not reach inside the
design, so we corrupt a memory through the register file's simulation
model, which is the macro's model at both levels.

The hook
--------

The model reads its faults from a small bench package, ``tsu_fault_pkg``
(``tb/tsu_fault_pkg.sv``). Its hook is compiled only where
``TSU_FAULT_INJECTION`` is defined, which the bench part of both
``designs/*.json`` and both ``tb/*.f`` lists do. The sign-off's design
check (as its command line shows), the scan shift and reset checks and the
results runs on the final netlists compile the model without the define,
so they see the model as it was. Synthesis and equivalence do not read it.
The results runs on the netlists compile the package anyway, because the
benches name it (five file lists in ``scripts/results.mk``).

A bench arms one fault with ``tsu_fault_pkg::arm(scope, memory, row,
bit)``. The next read of that row by a model whose instance path holds both
strings inverts the stored bit, and the read returns the inverted row. The
fault then disarms itself and counts in ``faults_injected``. We match on
path strings because the final bank netlist keeps the memories as escaped
names (``\u_lock_pipe.u_next_memory.u_macro``), which the simulator prints
in the same dotted form as the RTL's hierarchy. Every package variable has
an initial value, because the gate-level runs fill uninitialised bench
variables at random.

The cases
---------

Both ``errors`` runs end with the same three faults, each on a lock that
is free when its case starts. No run was added at either level.

.. list-table:: Faults in the errors runs
   :header-rows: 1

   * - Fault
     - Stored bit inverted
     - Checked
   * - NEXT entry of the first of two waiters, read by the owner's release
       (handoff)
     - parity bit (9) of the first waiter's entry in ``u_next_memory``
     - the handoff grants the first waiter, the second becomes the head
       and is granted at the next release
   * - lock word of a free lock, read by an acquire
     - one tail bit of the lock's half (bit 25 at the bank, 22 to 30 at
       random at the top)
     - the acquire is granted (at nine cycles at the top), a waiter queues
       and is granted, and the bank gives no second pulse
   * - lock word of a held lock, read by its owner's release
     - parity bit (31) of the lock's half
     - the lock is freed, and a later acquire by another context is
       granted at once

The bank bench expects one ``err_parity`` pulse within eight cycles of the
faulty operation's ``req_deq``, and fails on any other pulse, so the three
faults must give exactly three pulses. The top bench reads the error status
after each fault, expects 0x04, writes 0xFF to clear it and reads zero
again. Both fail if an armed fault was never read. The interface
specification did not say what happens to the operation that meets a
parity error, so its section on configuration registers now states what
the RTL does: the operation goes ahead on the data as read, and a lock word
that it changes is written back with fresh parity, so the fault is
reported once. The cases above test exactly that.

Results
-------

.. table:: Mutant check before and after, 30 drawn over all modules and 20 in control logic

   =====  ===============================  ========  ========  ===========
   Level  Run                              All       Control   Survivors
   =====  ===============================  ========  ========  ===========
   bank   before (backpressure record)     30 of 30  19 of 20  104
   bank   after                            30 of 30  20 of 20  none
   top    before (backpressure record)     28 of 30  19 of 20  6, 7, 99
   top    after                            29 of 30  19 of 20  7, 99
   =====  ===============================  ========  ========  ===========

The runs after were::

  signoff run signoff/tsu_bank.toml --only lock,design,bench,mutants --out build/h_tb/so_bank -j 4
  PASS  bench        14 of 14 items passed, 51 s
  PASS  mutants      2 of 2 items passed, 65 s

  signoff run signoff/tsu_top.toml --only lock,design,bench,mutants --out build/h_tb/so_top -j 4
  PASS  bench        13 of 13 items passed, 123 s
  PASS  mutants      2 of 2 items passed, 650 s
          note: survivor 7 (all): ... u_bank_5.u_grant_south.count
          note: survivor 99 (control): ... u_bank_3.u_lock_pipe.u_lock_memory_1.read_enable

Mutant 104 was caught by the bank's ``errors`` run (``err_parity missing 9
cycles after its operation``, then ``3 injected, 2 err_parity pulses``),
and mutant 6 by the top's (``configuration answer kind 3 tag 0000,
expected tag 0004`` at each of the three status reads). The benches' runs
took 3.2 s of simulation at the bank and 18.8 s at the top, against 40 s.
Coverage did not move (``--only coverage``): 189 of 189 lines and 95 of 95
branches at the bank, and 476 of 476 and 220 of 220 at the top.

The bank bench passed on the netlists with the hook in place
(``--only gatesim``, 22 of 22 items in 188 s: each of the 11 runs on the synthesized
and the final netlist, from three random starts and from all ones). The
final netlist names the NEXT memory ``\u_u_lock_pipe.u_next_memory.u_macro``
in the flattened copy that the check simulates, and the ``errors`` run still
printed ``3 injected, 3 err_parity pulses`` from all eight starts. The top
bench passed as well (20 of 20 items, 682 s). At the top the banks are
simulated as their RTL inside the top netlist, and the ``errors`` run
printed its ``3 injected`` summary from all eight starts.

Every run of both benches also passed four-state in the simulator, from
the ``tb/*.f`` lists (11 at the bank and 10 at the top). In the ``errors``
runs they printed::

  SUMMARY parity faults: 3 injected, 3 err_parity pulses
  SUMMARY parity faults: 3 injected, each read back from error status bit 2 and cleared

The results runs, which compile the model without the define, passed on
the RTL and on the final netlists (``make results-rtl`` and
``make results-netlist`` with ``RESULTS_BUILD=build/h_tb/results``, 0 of 31
rows missed each), and ``make results-selftest`` still failed every bad
copy on its expected rows.

The check fails on a bad input
------------------------------

Scratch copies in our build folder, not committed, showed that the new
cases fail. The bank bench built without the define, so that the model
injects nothing, failed its ``errors`` run with::

  ERROR cycle 4409 (errors): err_parity missing 9 cycles after its operation
  ERROR cycle 4424 (errors): the fault in the NEXT entry was not read by its operation

A copy of the bank bench that expects no pulse from the faulty operations
failed with ``err_parity pulse with no such error issued`` at cycles 4403,
4469 and 4578. The top bench from a file list without the define failed
with::

  ERROR cycle 3174: the fault in the NEXT entry was not read by its operation
  ERROR cycle 3220: engine 15 thread 31: configuration answer kind 3 tag 0000, expected tag 0004

Not run
-------

The whole sign-off of either level was not run with these changes. The
project's own scan shift and reset checks were not run either. They compile
the model without the define, so the model that they see is unchanged.

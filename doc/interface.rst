Arugula-TSU interface
=====================

The TSU sits between sixteen engines, the dispatcher and the traffic manager
of one cluster. Every engine thread asks for a lock by key, waits for its
grant, releases it, and finally completes its packet by sequence number. This
page gives what is seen at the ports of both levels, fully enough to verify
from. Sizes that follow from the queue depth are written with D (lock-class
credits and bank queue depth, 10) and C (completion-class credits, 2).

All ports are synchronous to ``clk`` and sampled on its rising edge. A
"cycle n" below is the n-th rising edge after the named event. An output in
cycle n is loaded into its port register at edge n, and the other side
samples it at edge n + 1.

Top ports (``tsu_top``)
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - core clock, 1.05 GHz, rooted with the engines' clock
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronous
   * - ``eng_req_valid``
     - in
     - 16
     - engine e sends one request word, only against a credit of its class
   * - ``eng_req_data``
     - in
     - 16 x 96
     - request word of engine e in bits 96e+95 to 96e
   * - ``eng_lock_credit``
     - out
     - 16
     - returns one lock-class credit to engine e
   * - ``eng_cpl_credit``
     - out
     - 16
     - returns one completion-class credit to engine e
   * - ``eng_gnt_valid``
     - out
     - 16
     - one grant word to engine e, sent only against a grant credit
   * - ``eng_gnt_data``
     - out
     - 16 x 24
     - grant word of engine e in bits 24e+23 to 24e
   * - ``eng_gnt_credit``
     - in
     - 16
     - engine e has freed one grant buffer
   * - ``tm_valid``
     - out
     - 1
     - an ordered packet is offered to the traffic manager
   * - ``tm_data``
     - out
     - 64
     - sequence number (bits 63 to 48) and descriptor (bits 47 to 0)
   * - ``tm_ready``
     - in
     - 1
     - the traffic manager takes the packet in this cycle
   * - ``dsp_skip_valid``
     - in
     - 1
     - the dispatcher retires a sequence number that no engine will complete
   * - ``dsp_skip_seq``
     - in
     - 16
     - the skipped sequence number
   * - ``dsp_skip_ready``
     - out
     - 1
     - high when a skip can be taken; low while the TSU is in reset
   * - ``dsp_retire_valid``
     - out
     - 1
     - a sequence number has left the reorder buffer
   * - ``dsp_retire_seq``
     - out
     - 16
     - the retired sequence number
   * - ``test_mode``
     - in
     - 1
     - held low in function, high in scan shift
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, held low in function
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs, which follow the last flop of each chain and are
       meaningful in shift only

A transfer on ``tm_`` takes place in a cycle where ``tm_valid`` and
``tm_ready`` are both high. ``tm_valid`` and ``tm_data`` hold until it does.
A skip is taken in a cycle where ``dsp_skip_valid`` and ``dsp_skip_ready``
are both high.

Request word
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 95 to 93
     - opcode
   * - 92 to 69
     - reserved, must be zero
   * - 68 to 64
     - thread
   * - 63 to 48
     - sequence number of the thread's packet
   * - 47 to 0
     - key (lock class), descriptor (complete) or register access (configuration)

The opcode's top bit names the credit class of every code.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Class
     - Request
     - Answer
   * - 000
     - lock
     - acquire
     - grant or error
   * - 001
     - lock
     - release
     - none
   * - 010, 011
     - lock
     - reserved
     - none
   * - 100
     - completion
     - complete
     - none
   * - 101
     - completion
     - configuration write
     - acknowledge or error
   * - 110
     - completion
     - configuration read
     - data or error
   * - 111
     - completion
     - reserved
     - none

A configuration access carries the register address in key bits 39 to 32
and the write data in key bits 15 to 0. Its other key bits are ignored.

A request is malformed when its opcode is reserved or its reserved bits are
not zero. It changes no state and sets bit 3 of the error status. A
malformed acquire or configuration access is answered with kind 5, because
its thread waits for an answer. Any other malformed request is not answered.
Either way its credit returns on the class that the opcode's top bit names.

A thread waits on an acquire and on a configuration access. It has at most
one of them outstanding, counted from the cycle its request enters the port
register to the cycle its answer enters the grant port register, both
included. A second waited request from the same thread in that interval is
rejected at the port (kind 5 below) and never reaches a bank or the
configuration registers.

Grant word
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 23 to 21
     - kind
   * - 20 to 16
     - thread
   * - 15 to 0
     - tag

.. list-table::
   :header-rows: 1

   * - Kind
     - Meaning
     - Tag
   * - 0
     - lock granted
     - sequence number of the granted acquire
   * - 1
     - error: the acquire or configuration access failed and changed nothing
     - sequence number of the request
   * - 2
     - configuration write done
     - sequence number of the request
   * - 3
     - configuration read data
     - register value
   * - 5
     - rejected at the port: malformed, or a second waited request
     - sequence number of the request

Kinds 4, 6 and 7 are never sent.

Credits
-------

Each engine holds three counts, and every one starts at zero when the engine
is reset.

* Lock-class credits. The TSU returns D of them after its reset. A lock-class
  request holds its credit until it leaves its bank queue, or, if it is
  rejected or malformed and answered, until its answer leaves the grant port
  register. A malformed request that is not answered returns its credit as
  soon as the port has dropped it.
* Completion-class credits. The TSU returns C of them after its reset. A
  completion is held until it is written into the reorder buffer, a
  configuration access until its answer leaves the grant port register.
* Grant credits, held by the TSU for each engine. The TSU's count starts at
  G = 32 + D + C (44) when the TSU is reset. The engine never sends a pulse
  to fill it, and pulses ``eng_gnt_credit`` only to return a buffer that a
  thread has emptied.

A credit line carries at most one credit a cycle. When several banks dequeue
requests of one engine in the same cycle, their credits leave on later
cycles, one a cycle.

Key hash
--------

The hash is part of the interface, so that software can order nested locks.
With the key split into k0 = key[12:0], k1 = key[25:13], k2 = key[38:26] and
k3 = {4'b0000, key[47:39]}, the hash is h = k0 ^ k1 ^ k2 ^ k3. The bank is
h[2:0] and the lock index h[12:3]. Two keys map to one lock exactly when their
hashes are equal. For example, keys 0x000000000000 and 0x000000002001 differ
in bit 0 and bit 13, so both hash to zero and share lock 0 of bank 0.

Locks
-----

A lock is identified by (bank, lock index). Its owner is a context, engine
times 32 plus thread. It counts up to four holds by its owner.

.. list-table::
   :header-rows: 1

   * - Request
     - Lock state
     - Outcome
   * - acquire by c
     - free
     - c owns it with one hold, grant to c
   * - acquire by c
     - owned by c, fewer than four holds
     - one more hold, grant to c
   * - acquire by c
     - owned by c, four holds
     - error to c, no change
   * - acquire by c
     - owned by another context
     - c joins the tail of the lock's waiters, no answer yet
   * - release by c
     - owned by c, more than one hold
     - one hold fewer
   * - release by c
     - owned by c, one hold, waiters
     - the head waiter w owns it with one hold, grant to w with w's tag
   * - release by c
     - owned by c, one hold, no waiters
     - the lock is free
   * - release by c
     - free, or owned by another context
     - no change, release error in the error status

Waiters are served in the order in which their acquires were issued in the
bank. A grant of kind 0 carries the sequence number of the acquire that it
answers, so the engine can match it to its packet.

Reorder buffer
--------------

The reorder buffer holds 512 entries indexed by sequence number modulo 512.
Its head starts at the sequence base (register 0, zero after reset). A
complete request with sequence number s and descriptor d writes entry s if
(s - head) modulo 65536 is below 512 and the entry is empty. The entry at the
head drains as soon as it is filled: a completed entry is offered on ``tm_``
with ``tm_data`` = {s, d}, a skipped one is not offered. Each entry that
drains, completed or skipped, is reported on ``dsp_retire_`` from the edge
at which its entry is freed, and the head moves on by one. A completed entry
moves into an output queue of three packets in front of ``tm_``, so when its
number is reported at most two earlier packets are still to be transferred
ahead of it. A skipped entry drains even while the output queue is full.
Numbers are always reported in sequence order, and the buffer drains at most
one entry a cycle.

A completion or a skip outside the window, or onto a filled entry, changes
nothing. It sets its bit in the error status, and register 3 keeps its
sequence number when it is the first such error since error status bits 4 to
6 were last all clear (from release 1.4, see below).

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Reset
     - Contents
   * - 0
     - sequence base
     - read, write
     - 0
     - sequence number at the head of the reorder buffer
   * - 1
     - error status
     - read, write one to clear
     - 0
     - sticky error bits, below
   * - 2
     - bank status
     - read
     - 0
     - bit b is ``init_done`` of bank b
   * - 3
     - error sequence
     - read
     - 0
     - sequence number of the first completion or skip in error since error
       status bits 4 to 6 were last all clear (from release 1.4; up to release
       1.3 it held the last one)
   * - 4
     - parity banks
     - read, write one to clear
     - 0
     - bit b is set by a parity error in bank b, and bits 15 to 8 read 0 (from
       release 1.4)

A write of the sequence base is taken only while the reorder buffer holds no
entry and no completion or skip is on its way into it, and is answered with
an error otherwise. Because a completion needs several cycles to cross the
die, the write waits four cycles before it is decided, and no other
configuration access is taken meanwhile, so its answer leaves four cycles
later than another access's. A completion that enters its port register, or
a skip that is taken, no later than cycle w + 5 blocks a write of the
sequence base that entered in cycle w, unless its entry has already drained
when the write is decided in cycle w + 9. A completion or skip that comes
later does not block the write, and meets the new window if the write is
taken. These cycles hold when the write waits behind no other configuration
access. A write to a read-only register, or an access to an address above
4 (above 3 before release 1.4), is answered with an error and changes nothing.

.. list-table::
   :header-rows: 1

   * - Bit
     - Error
   * - 0
     - release of a free lock, or by a context that does not own it
   * - 1
     - invalid lock operation reached a bank (the top never sends one)
   * - 2
     - parity error in a lock word or a waiter entry
   * - 3
     - malformed request: reserved opcode, or reserved bits not zero
   * - 4
     - completion outside the window
   * - 5
     - completion onto a filled entry
   * - 6
     - skip outside the window or onto a filled entry
   * - 7
     - waited request rejected because the thread already had one outstanding

From release 1.4, register 3 is armed while error status bits 4 to 6 are all
clear, and reset leaves it at 0 and armed. At an edge where the reorder buffer
reports an error and bits 4 to 6 are clear once that cycle's write-one-to-clear
is taken, register 3 takes the error's number. Later errors still set their
status bits but leave register 3 alone until software clears bits 4 to 6. For
example, a completion of 0x0812 outside the window and then a skip of 0x0a40
outside it leave 0x0812 in register 3 with bits 4 and 6 set, and a write of
0x0050 to register 1 arms register 3 for the next error. While armed,
register 3 keeps the number it last took (0 after reset), so its value
belongs to an error only while one of bits 4 to 6 is set.

Software should read register 1, then register 3, and clear bits 4 to 6 by
writing back the bits it read. An error that arrives between the read and the
clear keeps its status bit, and register 3 then still holds the earlier
number and is not armed until that bit is cleared too, so the second error's
number is not kept. Writing 0x0070 instead re-arms register 3 at once but
loses the status of such an error. Register 4 is cleared the same way, by
writing back the bits read, and its bits are cleared apart from error status
bit 2. A parity error sets bit 2 and the bank's bit of register 4 at the same
edge. Write data bits 15 to 8 of register 4 are ignored.

Software can tell the releases apart by a read of address 4, which is
answered with data from release 1.4 and with an error before. Software that
never clears bits 4 to 6 sees register 3 keep the first error's number from
release 1.4 on, where it followed the last error before.

A parity error does not stop the operation that meets it. The bank carries
out the acquire or release on the lock word and the waiter entry as they
were read, answers it as that data says, and pulses ``err_parity``, which
sets bit 2 and, from release 1.4, the bank's bit of register 4. When the
operation changes its lock word, the word is written back with fresh parity
over the fields as read, so the fault is reported once. A lock word that the
operation leaves unchanged (a fifth hold or a bad release) keeps its fault
and is reported again at its next read. For example, when the parity bit of
the first waiter's NEXT entry is inverted, the release still hands the lock
to the first waiter, and the second waiter becomes the new head. A tail bit
inverted in a free lock's word is written back by the acquire with fresh
parity, and does no harm because the next enqueue sets the tail. A fault in
a field that the operation uses, such as the next context of a NEXT entry,
acts on the lock as it was read, and only a reset clears the lock table
again.

Requests that meet
------------------

* Several requests for one lock reach a bank in one cycle. The bank's
  round-robin arbiter sets their order, which is free. Each takes effect
  exactly as if it had been alone, after those before it. Requests of
  different engines that wait together in one bank's queues also start in
  the arbiter's order, whatever cycles they arrived in. Requests of one
  engine to one bank keep their order.
* Requests for the two locks of one memory word in consecutive cycles. Each
  lock behaves as if the other did not exist.
* Requests of one engine to different banks have no order among them.
* Grants for one engine from several banks and configuration answers in one
  cycle. The order in which they leave is free.
* Configuration accesses of one engine take effect in the order in which
  they entered. The order of different engines' accesses that meet is free,
  so of two writes of the sequence base to an empty buffer both are taken
  and either value may stay.
* Two completions for one sequence number. The first to reach the reorder
  buffer is stored and the second is a duplicate (bit 5), or outside the
  window (bit 4) if the first has drained by then. When both arrive in one
  cycle, the one from the lower-numbered engine is first.
* A skip and a completion for one sequence number in one cycle. The skip is
  taken and the completion is a duplicate.
* Errors of several completions, or of a skip and completions, in one cycle.
  Each reorder buffer write port (sequence number bits 1 to 0) takes one
  completion a cycle, the lowest engine's, so the errors of one cycle are on
  different ports. Register 3 takes the skip's number, else the number on the
  lowest write port, if it is armed (from release 1.4).
* A write-one-to-clear of register 1 or 4 in the cycle in which an error
  sets the same bit leaves the bit set.
* An error and a write that clears error status bits 4 to 6 in one cycle. The
  clear is taken first, so the error is the first of the next round and
  register 3 takes its number (from release 1.4).
* A read of register 1, 3 or 4 in the cycle in which an error reaches the
  registers. It returns the register as it will be after that cycle, so
  register 3 gives the new number only if it takes it (from release 1.4,
  before which register 3 always gave the new number).
* Where an access meets an error at the ports (reads and writes alike, so a
  clear meets the error in the same way). The error of a completion or skip
  that enters its port register in cycle n meets a configuration access that
  enters in cycle n + 1. The release, invalid or parity error (bits 0 to 2)
  of a lock request that enters in cycle n meets an access that enters in
  cycle n + 3. The malformed and second-request errors (bits 3 and 7) of a
  request that enters in cycle n meet an access that enters in cycle n - 1
  when the request came from engines 0 to 7, and in cycle n - 4 when it came
  from engines 8 to 15. This holds when the completion waits behind no other
  completion on its write port, the access behind no other engine's
  configuration access and no write of the sequence base, and the lock
  request behind no other request of its bank.
* A waiter entry is indexed by context. A context cannot be in two waiter
  lists, because a thread has at most one acquire outstanding.

Reset
-----

``rst_n`` reaches every bank and every region of the top through R = 4
register stages, so all logic leaves reset in the same cycle. It must be low
for at least R + 1 = 5 cycles. Reset loses every lock, waiter, completion and
credit, so the engines, the traffic manager and the dispatcher are reset with
the TSU.

Counting from the first rising edge at which ``rst_n`` is sampled high as
cycle 0, the TSU leaves reset in cycle R. Until then every output but
``scan_out`` is low. Counting instead from the first edge at which ``rst_n``
is sampled low as cycle 0, these outputs may still change until cycle R and
are low from then on. In cycles R + 1 to R + D the TSU pulses
``eng_lock_credit`` once a cycle to every engine, and in cycles R + 1 to
R + C ``eng_cpl_credit``. ``dsp_skip_ready`` rises in cycle R + 1. A request
may therefore be sent in the cycle after the first credit arrives. No port
accepts a transfer while the logic behind it is in reset, since no credit is
out and ``dsp_skip_ready`` is low.

Each bank then clears its lock table, one row of its four lock memories a
cycle (128 cycles), and raises ``init_done``. Lock requests that arrive
during the clear wait in the bank's queues.

Duties of the other side
------------------------

* An engine leaves reset no later than cycle R, so that it sees its first
  credits.
* An engine's grant buffer holds G = 32 + D + C grants, and it frees a buffer
  whenever a thread takes its grant, whatever its request side is doing.
* A thread that holds several locks takes them in increasing order of
  (bank, lock index).
* A thread has at most one acquire or configuration access outstanding.
* The dispatcher issues or skips sequence number s only after
  ``dsp_retire_`` has reported s - 512, or, after a write of the sequence
  base B, at once for B to B + 511. It skips only numbers that no engine
  will complete.
* Request words keep their reserved bits at zero.

Latency
-------

An uncontended acquire is granted nine cycles after its request enters the
engine's port register, for every engine and every bank. The steps are given
in the specification.

Bank ports (``tsu_bank``)
-------------------------

The request lane of engine e is bits 33e+32 to 33e of ``req_data`` and holds
{op 2, thread 5, lock 10, tag 16}. The lane is broadcast to all banks, and
``req_valid`` bit e is private to this bank. A bank grant is {engine 4, kind
3, thread 5, tag 16}, where the low 24 bits are the engine's grant word.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - clock, reset from the top's reset pipeline
   * - ``req_valid``
     - in
     - 16
     - a request for this bank on lane e
   * - ``req_data``
     - in
     - 16 x 33
     - request lanes
   * - ``req_deq``
     - out
     - 16
     - a request of engine e has left its queue (its lock credit is free)
   * - ``gnt_n_valid``, ``gnt_n_data``
     - out
     - 1, 28
     - grant to an engine 0 to 7
   * - ``gnt_n_credit``
     - in
     - 1
     - the north grant merge has freed one ingress entry of this bank
   * - ``gnt_s_valid``, ``gnt_s_data``
     - out
     - 1, 28
     - grant to an engine 8 to 15
   * - ``gnt_s_credit``
     - in
     - 1
     - the south grant merge has freed one ingress entry of this bank
   * - ``init_done``
     - out
     - 1
     - the lock table has been cleared since reset
   * - ``err_release``, ``err_invalid``, ``err_parity``
     - out
     - 1 each
     - one-cycle pulse for each such error (error status bits 0 to 2)
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - the bank's two scan chains

Lane opcodes are 0 acquire, 1 release, and 2 and 3 invalid. An invalid
operation changes no state, sends no grant and pulses ``err_invalid``. The
bank may send a grant to an end only against a credit, and holds four
credits for each end when it leaves reset. A request on lane e is sent only
while engine e has a free entry in this bank's queue, which the top ensures
through the engine's lock-class credits.

The bank registers ``rst_n`` through two stages of its own, so its reset
must be at least three cycles long at the bank's pin. It raises
``init_done`` on the 130th rising edge counted from the first one that
samples ``rst_n`` high, that edge included (two reset stages and 128 clear
cycles), and starts no operation before. Uncontended, a
request whose valid is at the pin before edge t leaves its queue with a
``req_deq`` pulse after edge t+2, and its grant, or its ``err_`` pulse,
appears after edge t+5. ``req_deq`` pulses in issue order, at most one bit a
cycle. The arbiter gives engine 0 first priority after reset and then
rotates its priority past each winner.

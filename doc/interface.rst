=====================
kalix-vwb interface
=====================

kalix-vwb buffers the speculative tile stores of one matrix unit as versions, tagged by epoch, until the core
commits the epoch. Meanwhile it forwards buffered data to the core's load probes, answers the core's store
checks, and drains committed lines to L2. This document states what is seen at the pins of ``kalix_vwb`` and at
the ports of the bank partition ``vwb_bank``, fully enough to write a self-checking testbench and a reference
model from it. Sizes and codes are those of the package ``vwb_pkg``.

Conventions
===========

- Edge n is a rising edge of ``clk``. Cycle n is the interval that follows edge n. A signal "in cycle n" is
  sampled at edge n+1.
- A transfer on a valid/ready pair happens in a cycle in which both are high. Every ready output is a flop.
- Probes have no ready. A probe is "sent" in a cycle in which ``prN_valid`` is high.
- Addresses are line addresses (64-byte lines, 34 bits) except ``prN_addr``, which is a byte address.
- Byte k of a line is bits ``8k+7:8k`` of ``st_data`` and ``dr_data``.
- Distances between 3-bit sequence numbers are taken mod 8, written ``(a - b) mod 8``.

Top-level ports
===============

Input and output delays are the external share of the period at the pins, counted from the mean clock arrival at
the port registers, and apply in the functional mode. Minimum delays are 0 for every timed port.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 9 10 53

   * - port
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 1.1 GHz (period 0.909 ns; 1.0 GHz in release 1.3).
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - Core-domain reset, active low, asserted asynchronously (section Resets).
   * - ``st_valid``, ``st_ready``
     - in, out
     - 1, 1
     - clk
     - 0.40 ns
     - Tile store handshake from the matrix unit (west).
   * - ``st_addr``
     - in
     - 34
     - clk
     - 0.40 ns
     - Line address of the store.
   * - ``st_epoch``
     - in
     - 2
     - clk
     - 0.40 ns
     - Epoch code of the store (section Epochs).
   * - ``st_data``
     - in
     - 512
     - clk
     - 0.40 ns
     - The full line.
   * - ``rp_valid``, ``rp_ready``
     - out, in
     - 1, 1
     - clk
     - 0.40 ns
     - Replay handshake to the matrix unit.
   * - ``rp_epoch``
     - out
     - 2
     - clk
     - 0.40 ns
     - Epoch code from which the matrix unit replays. Stable while ``rp_valid`` is high.
   * - ``pr0_valid``, ``pr1_valid``
     - in
     - 1
     - clk
     - 0.45 ns
     - Load probe sent (south, core LSU). No ready.
   * - ``pr0_addr``, ``pr1_addr``
     - in
     - 40
     - clk
     - 0.45 ns
     - Byte address. Bits 39:6 are the line, bits 5:4 the 16-byte chunk, bits 3:0 are ignored.
   * - ``pr0_epoch``, ``pr1_epoch``
     - in
     - 2
     - clk
     - 0.45 ns
     - Epoch code of the probe.
   * - ``pr0_status``, ``pr1_status``
     - out
     - 2
     - clk
     - 0.45 ns
     - Answer, exactly ``PROBE_LATENCY`` = 7 cycles after the probe (section Probes).
   * - ``pr0_data``, ``pr1_data``
     - out
     - 128
     - clk
     - 0.45 ns
     - Forwarded chunk with FORWARD, 0 otherwise.
   * - ``sc_valid``, ``sc_ready``
     - in, out
     - 1, 1
     - clk
     - 0.45 ns
     - Store check handshake.
   * - ``sc_addr``
     - in
     - 34
     - clk
     - 0.45 ns
     - Line address of the core store.
   * - ``sc_epoch``
     - in
     - 2
     - clk
     - 0.45 ns
     - Epoch code of the core store.
   * - ``sc_conflict``, ``sc_wait``
     - out
     - 1, 1
     - clk
     - 0.45 ns
     - Result, exactly ``CHECK_LATENCY`` = 7 cycles after the check's transfer, 0 in other cycles.
   * - ``ec_valid``, ``ec_ready``
     - in, out
     - 1, 1
     - clk
     - 0.45 ns
     - Epoch commit handshake.
   * - ``ec_epoch``
     - in
     - 2
     - clk
     - 0.45 ns
     - Epoch code to commit.
   * - ``dr_valid``, ``dr_ready``
     - out, in
     - 1, 1
     - clk
     - 0.55 ns
     - Drain handshake to L2 (east).
   * - ``dr_addr``
     - out
     - 34
     - clk
     - 0.55 ns
     - Line address of the drained line.
   * - ``dr_data``
     - out
     - 512
     - clk
     - 0.55 ns
     - The drained line.
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - Ring clock, 250 MHz, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - 1
     - async
     -
     - Ring-domain reset, active low, asserted asynchronously.
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring_clk
     - 2.0 ns
     - Ring bytes from the previous node (north).
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring_clk
     - 2.0 ns
     - Ring bytes to the next node.
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - static
     - Scan shift enable and test mode. Both 0 in the functional mode and 1 in the shift mode.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 132, 132
     - both
     - 5.0 ns
     - ``SCAN_CHAINS`` = 132 chains (section Scan). Timed in the shift mode only.

Epochs
======

The matrix unit tags each store with a 2-bit epoch code. A core operation (probe or check) tagged e is ordered
after the matrix unit's stores of older epochs and before its stores of epoch e. At most three uncommitted epochs
hold stores, and a fourth code means "after the youngest". The epoch manager turns each code into a 3-bit
sequence number when the request enters the top, and the banks compare sequence numbers only.

The buffer orders requests by their acceptance and never waits for a store that has not arrived. The order above
therefore holds only if the core sends an operation tagged e after the matrix unit's stores of every older epoch
have been accepted, and, after a replay from E, after the replayed stores of epochs E to e-1. A store of an older
epoch accepted later is not seen by an operation accepted before it, nor by a check accepted in the same cycle.
In particular a check may then give 0 and 0, and the older line will overwrite the core's store in L2 when it
drains. Keeping to this order is an integration rule (the integration notes, section Core), and the buffer does
not detect a breach.

Epoch state
-----------

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - name
     - after reset
     - meaning
   * - O
     - 0
     - Sequence number of the oldest uncommitted epoch.
   * - S
     - 7
     - Sequence number of the last accepted store. ``(S - O) mod 8`` lies in {6, 7, 0, 1, 2}, and in
       {3, 4, 5} only while the store that set it waits beyond the window. A store discarded during a rollback
       leaves S unchanged.
   * - E
     - none
     - Sequence number of the epoch being rolled back, from a conflict until the replay handshake.

Stores
------

A store with code c, accepted in cycle n, decodes with S and O as they stand in cycle n:

- ``d = (c - S[1:0]) mod 4`` and ``seq = S + d``. S becomes seq.
- With ``d >= 1`` the store opens epoch seq. Epochs between S and seq stay empty.
- The store is late when its epoch is already committed, that is when ``(O - seq) mod 8`` is 1 or 2, whatever d
  is. A late store is marked committed (section Held stores).
- The window holds stores up to epoch O+2. A store with ``(seq - O) mod 8`` in {3, 4, 5} is accepted but is
  beyond the window, and waits in the skid buffer until commits bring seq within O+2.
- From a conflict until the replay handshake every accepted store is discarded (section Rollback and replay).

The matrix unit must not advance by more than three epochs between two consecutive stores, since a 2-bit code
cannot tell d from d+4.

Held stores
-----------

A store is held while it is in the skid buffer or in a store-bus register. The ingress compares probes and checks
with every held store, except that a check leaves out the store accepted in its own cycle, and keeps two marks
with each.

- Committed. Set at decode for a late store, and when the commit of the store's epoch is processed while it is
  held. The mark goes with the store to its bank, which enters it as a committed version. A store marked
  committed is older than every core operation, so a probe of its line gets WAIT while it is held, a check of its
  line never conflicts with it and gets ``sc_wait``, no rollback squashes it, and it drains like any committed
  version.
- Beyond the window. Set at decode for a store beyond O+2, and cleared when commits bring the store within O+2.
  Only then does the store leave the skid buffer. Until then it is younger than every core operation, so no
  probe sees it, every check of its line conflicts with it, and every rollback squashes it.

No store is accepted behind a store that waits beyond the window. ``st_ready`` is low from the cycle after that
store's transfer, and is high again in the cycle after it has left the skid buffer or been squashed. Every
accepted store therefore decodes with ``(S - O) mod 8`` in {6, 7, 0, 1, 2}, and its seq lies between O-2 and
O+5. A store marked committed is sent to its bank with the sequence number of the last epoch committed at the
top when it leaves the skid buffer.

While the ports are open, no bank is crowded (section Line writes and WAIT), no store waits beyond the window and
no rollback is in progress, ``st_ready`` stays low for at most ``2(W + 1) + 3`` = 33 cycles in a row, where W = 14
is the write bound of section Line writes and WAIT. The bound follows from the queue credits:

- ``st_ready`` is then low only while the skid buffer holds two stores, and it is high again in the cycle after
  the store at the head has been sent to its bank. The head is sent as soon as its bank has a queue credit,
  because below the crowded level no store waits for an entry credit.
- Let cycle h be the first cycle in which the head waits. Its bank's four queue credits are held by lines sent in
  four different cycles before h, so the oldest of them was sent by cycle h-4 and is allocated by edge h. Every
  line queued ahead of it would hold a credit too, so it is the first in its bank's queue if it is still queued.
- Its two writes are granted by cycle ``h - 1 + 2(W + 1)``, and its credit comes back four cycles after the
  second, so the head is sent by cycle ``h + 2(W + 1) + 3``. Credits that the bank still owes from an earlier
  rollback can delay that pulse, but only behind a credit that frees the head sooner.
- The second store is loaded behind the waiting head at edge h+1 at the earliest, so ``st_ready`` is low at most
  from cycle h+1 through the cycle in which the head is sent.

Core operations
---------------

A probe or check with code c, accepted in cycle n, decodes to ``seq = O + ((c - O[1:0]) mod 4)`` with O as it
stands in cycle n. The four values are O, O+1 and O+2 (open or not yet opened epochs) and O+3 (after the
youngest). An operation accepted before a commit is processed decodes with O as it stood before that commit
(section Commits).

Commits
-------

``ec_ready`` is a flop. It is high in every cycle in which all of the following hold, and low in every other:

- the ports are open (section Resets);
- ``(S - O) mod 8`` is not 6, so the matrix unit has sent a store of epoch O-1 or later;
- no earlier commit is still waiting to be processed.

A commit with code c, accepted in cycle a, decodes like a core operation. It is processed at edge a+8, after the
result of every check accepted up to cycle a. ``ec_ready`` is low until that edge and high again from it when the
other conditions hold. The outcome is the first that applies:

- If seq differs from O, the commit is ignored and ``ERR_COMMIT_ORDER`` is set.
- Otherwise, if a rollback of seq or an older epoch is in progress in any of cycles a to a+7, the commit is
  dropped and ``ERR_COMMIT_ROLLED_BACK`` is set. The replay handshake cycle counts as in progress, so a rollback
  that starts and ends within these cycles still drops the commit, and so does the conflict of a check of the
  same epoch accepted up to cycle a.
- Otherwise epoch O is committed and O becomes O+1 at edge a+8. Operations and stores accepted from cycle a+8
  decode with the new O. Held stores of the committed epoch are marked committed.

Between sending ``ec(e)`` and seeing ``ec_ready`` high again the core sends no operation whose code would stand
for e+4 (the code of e), because it still decodes as e until the commit is processed.

A commit does not wait for the stores of its epoch. Stores of that epoch that arrive later are late stores. The
epoch closes when the first store of a later epoch is accepted.

The commit reaches the banks at edge a+10, after the table compare of every probe and check accepted up to
cycle a+7. Until then a bank still holds the versions of the committed epoch as uncommitted, with
their old sequence number.

Relative age
------------

For an uncommitted version of sequence number v and a core operation of sequence number p:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - relation
     - condition
     - note
   * - version older than the operation
     - ``(p - v) mod 8`` in {1, 2, 3, 4}
     - Distance 4 occurs only between a commit's acceptance and its arrival at the banks.
   * - version of the same or a younger epoch
     - ``(v - p) mod 8`` in {0, 1, 2}
     -

Committed versions are older than every core operation and never conflict. No other distance occurs.

Probes
======

A probe sent in cycle m is answered on ``prN_status`` and ``prN_data`` in cycle m+7. In a cycle without an answer
both outputs are 0 (MISS and 0), also while the ports are closed.

The line is ``pr_addr[39:6]``, the chunk ``pr_addr[5:4]`` and the half ``pr_addr[5]``. The bank is
``bank_of(line)``: bit i of the bank is the XOR of line bits i, i+3, i+6 and so on up to bit 33. The tag is
``line[33:3]``.

.. list-table:: Probe status codes
   :header-rows: 1
   :widths: 14 8 78

   * - status
     - code
     - meaning
   * - MISS
     - 2'b00
     - No buffered version is older than the probe. The core reads L2.
   * - FORWARD
     - 2'b01
     - ``prN_data`` holds bytes 16·chunk to 16·chunk+15 of the selected version. Byte 16·chunk+j is bits
       ``8j+7:8j`` of ``prN_data``.
   * - WAIT
     - 2'b10
     - An older version exists but its data is not yet readable. The core sends the probe again later.
   * - RETRY
     - 2'b11
     - The probe was not served. The core sends it again.

The answer is the first that applies:

1. RETRY if any of these holds:

   - the ports were closed in cycle m, apart from their last closed cycle at an opening (section Resets), or are
     closed in cycle m+7;
   - probe 0 is sent in the same cycle to the same bank (probe 1 retries, whatever probe 0's answer);
   - the bank has served a probe in each of cycles m-4 to m-1, so the fifth consecutive probe retries. A cycle in
     which no probe to the bank is served, because none is sent or each gets RETRY for any reason (closed ports, a
     rollback, the run limit), ends the run. Probe 1's RETRY behind probe 0 to the same bank does not;
   - a rollback of E is in progress in cycle m (from the cycle in which ``sc_conflict`` shows the conflict through
     the handshake cycle) and ``(p - E) mod 8`` is in {0, 1, 2, 3}.

2. WAIT if a store of the same line is held in the ingress and is older than the probe (marked committed, or
   within the window and older by the table above).
3. Otherwise the bank selects the youngest valid version of the line that is older than the probe. None gives
   MISS. If the selected version's half is written, FORWARD. If not, WAIT.

Every probe answered while the ports are closed gets RETRY with ``prN_data`` 0. A probe of E or younger
sent in the six cycles before the conflict shows on ``sc_conflict`` may get either RETRY or its normal answer.

Store checks
============

A check transferred in cycle m gives ``sc_conflict`` and ``sc_wait`` in cycle m+7. ``sc_ready`` is low while the
ports are closed and from the cycle in which ``sc_conflict`` shows a conflict through the replay handshake cycle,
and high in every other cycle. A check is ordered before every store accepted in its own cycle (section Requests
that meet).

- ``sc_conflict`` is 1 if an uncommitted version of the line of the same or a younger epoch than the check exists
  in the bank's table or is held in the ingress (a held store beyond the window counts).
- ``sc_wait`` is 1 if a version of the line older than the check exists in the table (draining versions
  included until the bank gets ``dr_done``) or is held in the ingress (stores marked committed count, stores
  beyond the window never). The core must hold its store and check again later, because the older version will
  otherwise overwrite the store in L2 when it drains.

Both can be 1 together. A conflict starts a rollback of the check's sequence number c unless a rollback of c or an
older epoch is in progress, that is unless ``(c - E) mod 8`` is in {0, 1, 2, 3}. A conflict of an older epoch starts
a new rollback of c, which replaces the one in progress.

Rollback and replay
===================

A rollback of E starts in the cycle in which ``sc_conflict`` shows the conflict:

- Every uncommitted store of E or younger is squashed wherever it is: skid buffer, store bus, bank input
  register, bank queue and table. Held stores beyond the window count as younger than E. Each bank frees those
  versions, a suffix of its table.
- Until the replay handshake, every store accepted at the west port is discarded, ``sc_ready`` is low, probes of
  E or younger get RETRY, and a commit of E is dropped. Commits of older epochs are processed normally.
- ``rp_valid`` rises with ``rp_epoch = E[1:0]`` once every bank has reported the rollback done, no squashed store
  is left, and no check accepted before it lacks its result. A later conflict of an older epoch can therefore no
  longer change E. ``rp_valid`` rises 5 to 7 cycles after the conflict that started the rollback, or the last one
  that replaced it, shows on ``sc_conflict``, and then stays high, with ``rp_epoch`` stable, until ``rp_ready``.
- ``rp_valid`` does not wait for the banks to return the credits of what the rollback freed (section Bank
  timing). Replayed stores may wait in the skid buffer for them.
- In the handshake cycle S becomes E-1, so the first replayed store of E opens E again. The rollback ends after
  the handshake cycle.
- ``sc_ready`` rises in the first cycle after the handshake cycle, which is also the first cycle whose stores are
  kept again. A check transferred in that cycle is ordered before every replayed store, since a check never sees
  a store accepted in its own cycle.

The matrix unit withdraws any store of its old stream still pending at the handshake and replays from epoch E.
Stores of epochs older than E cannot arrive after the conflict, because the conflicting version was already
accepted, so discarding every store is safe.

Drain
=====

Each bank drains its committed versions in table order, once both halves are written. The top chooses among the
banks that offer a line in round-robin order and sends the line to L2 with ``dr_addr = {tag, low bits}``, where the
low bits are ``bank XOR bank_of({tag, 3'b000})``. Lines of one bank reach L2 in table order. Lines of different
banks may reach L2 in any order.

The top takes a line from one bank at most once in six cycles. The east port therefore carries one line per
cycle only while at least six banks offer lines.

A draining version stays valid, and can be forwarded and seen by checks, until L2 has accepted its line.
``dr_valid`` follows the valid/ready rules, except that a core reset drops it (section Resets).

Requests that meet
==================

A store "accepted in cycle n" below is the transfer at ``st_``. Windows count the cycles in which the other
request is sent or transferred.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - requests
     - outcome
   * - store and probe of one line
     - The store is seen by every probe sent in cycle n+2 or later and by none sent in cycle n-1 or earlier. In
       cycles n and n+1 the order is free. Seen means the store takes part in the WAIT and selection rules,
       wherever it is.
   * - store and check of one line
     - A check transferred in cycle n or earlier does not see the store, because a check is ordered before every
       store accepted in its own cycle. For a check transferred in cycle n+1 the order is free, and every check
       transferred in cycle n+2 or later sees it.
   * - check and commit
     - A commit is processed after the result of every check accepted up to its own cycle. A conflict among
       them on the commit's epoch or an older one drops the commit (section Commits).
   * - commit and stores in flight
     - The commit does not wait. Stores of the committed epoch that are held or arrive later enter as committed.
   * - commit and probes or checks
     - Operations accepted up to the commit's cycle see the epoch as uncommitted, those accepted later see it as
       older, whether or not the commit has reached the banks.
   * - rollback and stores
     - Stores of E or younger are squashed wherever they are. Stores accepted from the conflict cycle through the
       handshake are discarded. Stores of older epochs are kept.
   * - rollback and probes
     - Probes of E or younger get RETRY from the conflict cycle through the handshake. Those sent in the six
       cycles before may get either answer. Probes of older epochs are unaffected.
   * - rollback and checks
     - No check is accepted from the conflict cycle through the handshake. Checks accepted before the conflict
       cycle compare with the versions as they stood before the rollback. Their results still come, and their
       conflicts only start a rollback of an older epoch. A check transferred in the first cycle after the
       handshake is ordered before every replayed store.
   * - rollback and commits
     - A commit of E is dropped with ``ERR_COMMIT_ROLLED_BACK`` if the rollback is in progress in any cycle from
       the commit's acceptance to its processing. Commits of older epochs are processed.
   * - rollback and drains
     - Unaffected. Committed versions are never rolled back.
   * - probe and a draining line
     - The version is forwarded as long as it is valid. A line accepted by L2 in cycle n is seen by every probe and
       check sent in cycle n-1 or earlier, by none sent in cycle n+8 or later, and by either in between. It was the
       line's oldest version, so a probe that no longer sees it gets MISS only if no other version qualifies, and
       L2 then holds the line.
   * - probe and a freed version
     - A version freed (drained or squashed) between a probe's compare and its SRAM read is left out of that
       probe's selection. The probe answers as if the version had been freed before.
   * - two probes to one bank
     - In the same cycle, probe 1 gets RETRY. In consecutive cycles, a bank takes at most four, then one RETRY.
   * - probes, writes and drains at a bank's SRAM
     - Probe reads come first, then line writes (two cycles a line), then drain reads (two cycles a line). A
       probe answered MISS or WAIT needs no read. Latency of probes never changes. WAIT ends once the half is
       written, which the run limit guarantees within a bounded time. This is the order of releases up to 1.2.
       Release 1.3 bounds the drain reads too (section ECO 1: drain reads ahead of line writes).
   * - window full
     - A store beyond O+2 waits in the skid buffer until commits make room, and no store is accepted behind
       it. It counts as younger than every core operation meanwhile.
   * - sequence numbers wrapping
     - Sequence numbers are taken mod 8. Every distance used above lies within the ranges given, so a wrap is not
       visible at the pins.

Protocol errors
===============

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - error
     - outcome
   * - commit of an epoch that is not the oldest
     - Ignored, ``ERR_COMMIT_ORDER`` set.
   * - commit of an epoch being rolled back
     - Dropped, ``ERR_COMMIT_ROLLED_BACK`` set. The core commits the epoch again after the replay.
   * - core operation tagged e sent before the matrix unit's stores of older epochs are accepted
     - Answered over the stores accepted so far. Not detected.
   * - core operation with the code of an epoch it already committed
     - Decodes as "after the youngest".
   * - store more than three epochs after the previous store
     - Decodes as d mod 4. Not detected.
   * - valid/ready handshake withdrawn by the neighbour
     - Not defined.

The error flags stay set until cleared through the ``ERRORS`` register or by a core reset.

Resets
======

Each clock domain has its own reset pin, synchronized by two flops in the top. Past the synchronizer all resets
are synchronous. A port never accepts a transfer while the logic behind it is in reset.

Core domain
-----------

Let edge r be the first ``clk`` edge at which the synchronized reset request is 1. This is the second or third
edge after ``rst_n`` falls.

- From edge r+1 the ports are closed: ``st_ready``, ``sc_ready``, ``ec_ready``, ``dr_valid`` and ``rp_valid`` are
  0 and every probe answer is RETRY. These outputs change only at ``clk`` edges.
- At edge r+2 the core logic resets. The reset reaches every bank through registers of equal depth.
- A core reset loses every version, held store, probe, check, commit, rollback and line in the egress. O returns
  to 0, S to 7, and the error flags, counters and ``SCRATCH`` to 0.
- A check transferred before the close whose result cycle falls after edge r+1 gives 0 and 0.
- A line shown on ``dr_valid`` and not yet accepted is withdrawn, and so is a pending ``rp_valid``.
- The ports open when the synchronized request is 0, the core logic is out of reset and every bank reports
  ``reset_done``. ``st_ready``, ``sc_ready`` and ``ec_ready`` rise at the 17th ``clk`` edge after ``rst_n`` rises, or
  the 18th when the synchronizer takes a third edge. A transfer in the first cycle after the opening is served.
- Probes are served from the cycle before the ready outputs rise at the opening. Earlier probes get RETRY.
- A core reset alone does not disturb the ring. Frames for other nodes pass unchanged. Frames for this node are
  answered with error while the ports are closed. Within 3 ring cycles of the closing or the opening either
  answer may be given. No access is answered while the core logic is in reset. An access that meets the reset
  waits through it and is then answered with error, because the ports are still closed, unless the ring side
  has already answered it with error for want of an acknowledge in time (section Register ring).

Ring domain
-----------

- Let edge r be the first ``ring_clk`` edge at which the synchronized ring reset request is 1. From edge r+1
  ``ring_out_valid`` is 0, and at edge r+2 the ring logic resets.
- Bytes that enter while the ring domain is in reset are dropped. After the release ``ring_out_valid`` stays 0
  until the first byte that entered after the release leaves, 8 ring cycles later.
- A ring reset alone does not touch the buffer, the core domain or the core-domain registers. An access in
  flight is abandoned. A write in flight may or may not take effect.

Register ring
=============

The ring carries 4-byte frames on ``ring_clk``. A frame is four bytes on consecutive cycles with
``ring_in_valid`` high. A new frame starts at the first valid byte after a cycle without one or after the fourth
byte of a frame. Every byte leaves on ``ring_out_valid`` and ``ring_out_data`` exactly ``RING_DELAY`` = 8 ring
cycles after it entered, with ``ring_out_valid`` high.

.. list-table:: Frame format
   :header-rows: 1
   :widths: 10 30 60

   * - byte
     - request
     - answer from this node
   * - 0
     - node id
     - unchanged
   * - 1
     - bit 7 write, bit 6 response (0), bits 5:0 register address
     - bit 6 set, the rest unchanged
   * - 2
     - write data (any value for a read)
     - read data, or the written value for a write; with error status the request's byte 2 unchanged
   * - 3
     - status, 0x00
     - 0x00 done, 0x01 error

A frame passes unchanged unless byte 0 equals ``RING_NODE_ID`` (0x5A) and byte 1 has bit 6 clear. Such a frame
leaves as the answer. The answer is an error when the core domain is in reset or not yet open, the address is not
in the register table, a write goes to a read-only register, or the core domain has not acknowledged the access
by the time byte 2 must leave. A write answered with error for the last reason may or may not have taken effect.
A write answered with error for any other reason has no effect.
A frame cut short (valid low before its fourth byte) passes unchanged, and an access it started still completes.

The access crosses into the core domain by a four-phase request and acknowledge with two-flop synchronizers. A read
starts when byte 1 has entered, a write when byte 2 has entered. Every access finishes in time when frames for this
node are at least 8 ring cycles apart. Closer frames for this node may be answered with error. The core domain
does not need ``ring_clk``. With ``ring_clk`` stopped the buffer works, and ring accesses wait for it.

.. list-table:: Registers (core domain, 8 bits)
   :header-rows: 1
   :widths: 8 14 10 68

   * - addr
     - name
     - access
     - content
   * - 0x00
     - ``ID``
     - RO
     - 0xB7.
   * - 0x01
     - ``CONFIG``
     - RO
     - ``VERSIONS`` (32).
   * - 0x02
     - ``EPOCH``
     - RO
     - Bit 7 is 0, bit 6 rollback in progress, bits 5:4 O[1:0], bits 3:2 S[1:0], bits 1:0 open epochs. Open
       epochs is ``(S - O) mod 8 + 1`` when that distance is 0, 1 or 2, else 0.
   * - 0x03
     - ``ERRORS``
     - RW1C
     - Bit 0 ``ERR_COMMIT_ORDER``, bit 1 ``ERR_COMMIT_ROLLED_BACK``. Writing 1 to a bit clears it. A flag set in
       the cycle in which a write clears it stays set.
   * - 0x04
     - ``STORES``
     - RO
     - Stores transferred at the west port, discarded ones included, mod 256.
   * - 0x05
     - ``DRAINS``
     - RO
     - Lines accepted by L2, mod 256.
   * - 0x06
     - ``PROBES``
     - RO
     - Probes answered FORWARD, WAIT or MISS, mod 256.
   * - 0x07
     - ``CHECKS``
     - RO
     - Checks transferred, mod 256.
   * - 0x08
     - ``CONFLICTS``
     - RO
     - Check results with ``sc_conflict`` 1, mod 256.
   * - 0x09
     - ``RETRIES``
     - RO
     - Probes answered RETRY while the core logic is out of reset, mod 256.
   * - 0x0F
     - ``SCRATCH``
     - RW
     - Any value, 0x00 after a core reset.

Counters count while the core logic is out of reset. A read returns the value in the core cycle in which the
access is performed.

Scan
====

In the shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns. Chains hold at most 400 flops,
and no chain leaves a partition or mixes clock domains. Bank b uses ``scan_in`` and ``scan_out`` bits ``b*14`` to
``b*14+13`` (``BANK_CHAINS`` = 14). The top's own chains are the last ``TOP_CHAINS`` = 20 bits, 112 to 131, and bit
131 is the ring domain's chain. With ``test_mode`` high every clock gate is open. The flops of the two reset
synchronizers are in no chain. The ring handshake synchronizers' flops are, and their first stages sample the other
clock's domain, so test patterns mask them.

Bank ports
==========

Every bank input is captured in the bank's input register and every bank output leaves from a register, so no
path crosses the bank combinationally. Budgets count from the mean clock arrival at the bank's registers and give
the least and the most time that the top takes; the specification derives them in section Partition port budgets.
The same budgets hold for every placed and mirrored copy, and the scan ports keep 0.5 ns. All bank ports except
the scan ports are on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 14 54

   * - port
     - dir
     - width
     - budget
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - Gated core clock from the bank's clock gate in the top.
   * - ``rst_n``
     - in
     - 1
     - in 0.02 to 0.655 ns
     - Synchronous reset from the top's reset pipeline, active low. The bank registers it once, so its logic
       resets one edge after the edge that samples ``rst_n`` low. ``reset_done`` falls at that first edge.
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 14, 14
     - shift mode
     - The bank's ``BANK_CHAINS`` chains.
   * - ``st_valid``
     - in
     - 1
     - in 0.02 to 0.655 ns
     - A store for this bank, one cycle per line.
   * - ``st_tag``, ``st_seq``
     - in
     - 31, 3
     - in 0.02 to 0.655 ns
     - Tag (line[33:3]) and sequence number. A store marked committed is sent with a sequence number one or two
       behind O, which the bank's arrival rule takes as committed.
   * - ``st_data``
     - in
     - 512
     - in 0.02 to 0.655 ns
     - The line.
   * - ``st_credit``
     - out
     - 1
     - out -0.025 to 0.62 ns
     - One-cycle pulse per store-queue line freed (written to the SRAM or squashed) and per store squashed on
       arrival.
   * - ``st_free``
     - out
     - 1
     - out -0.025 to 0.62 ns
     - One-cycle pulse per version entry freed (drained or squashed) and per store squashed on arrival. A store
       squashed on arrival therefore returns both credits.
   * - ``pr_valid``
     - in
     - 1
     - in 0.02 to 0.655 ns
     - A probe for this bank, already past the top's RETRY decisions.
   * - ``pr_tag``, ``pr_chunk``, ``pr_seq``
     - in
     - 31, 2, 3
     - in 0.02 to 0.655 ns
     - Tag, chunk and sequence number of the probe.
   * - ``pr_status``, ``pr_data``
     - out
     - 2, 128
     - out -0.025 to 0.62 ns
     - MISS, FORWARD or WAIT and the chunk. MISS and 0 without a probe.
   * - ``sc_valid``, ``sc_tag``, ``sc_seq``
     - in
     - 1, 31, 3
     - in 0.02 to 0.655 ns
     - A check for this bank.
   * - ``sc_conflict``, ``sc_wait``
     - out
     - 1, 1
     - out -0.025 to 0.62 ns
     - The check's table result. 0 without a check.
   * - ``ep_commit_valid``, ``ep_commit_seq``
     - in
     - 1, 3
     - in 0.02 to 0.655 ns
     - Commit broadcast, the same cycle at every bank.
   * - ``ep_rollback_valid``, ``ep_rollback_seq``
     - in
     - 1, 3
     - in 0.02 to 0.655 ns
     - Rollback broadcast, the same cycle at every bank.
   * - ``ep_rollback_done``
     - out
     - 1
     - out -0.025 to 0.62 ns
     - One pulse per rollback, right after the edge that applies it (section Bank timing).
   * - ``dr_valid``, ``dr_tag``, ``dr_data``
     - out
     - 1, 31, 512
     - out -0.025 to 0.62 ns
     - The bank's next line to drain, from its head drain register.
   * - ``dr_ready``
     - in
     - 1
     - in 0.02 to 0.655 ns
     - Take pulse from the drain arbiter.
   * - ``dr_done``
     - in
     - 1
     - in 0.02 to 0.655 ns
     - L2 has accepted this bank's oldest taken line.
   * - ``busy``
     - out
     - 1
     - out -0.025 to 0.62 ns
     - The bank would change state without a new input. Keeps its clock gate open.
   * - ``reset_done``
     - out
     - 1
     - out -0.025 to 0.62 ns
     - 0 from reset until the bank is idle and empty after it, then 1.

Bank timing
-----------

Let edge k be the edge that loads a request into the bank's input register.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - request
     - behaviour
   * - store
     - Allocated at edge k+1 at the table's tail (valid, tag, seq, written bits 0). The data enters the store
       queue. The version is committed on arrival when ``(last_committed - seq) mod 8`` is in {0, 1, 2, 3}. The
       top sends a store only while it holds a queue credit and an entry credit. Its counters start at
       ``QUEUE_LINES`` = 4 and ``VERSIONS`` = 32.
   * - probe
     - Hit vector at edge k+1 from the table after edge k. Youngest-older select and SRAM address at edge k+2, with
       slots freed or reallocated since the compare masked. SRAM data, chunk select and ``pr_status`` and
       ``pr_data`` registered at edge k+3. A half's written bit is set one edge after its SRAM write, so a probe
       can still get WAIT in the cycle after the second write.
   * - check
     - ``sc_conflict`` and ``sc_wait`` registered at edge k+3, from the table after edge k. The result is not
       checked again, so a version freed between the compare and the result (drained or squashed) still counts,
       for ``sc_wait`` as for ``sc_conflict``.
   * - commit
     - At edge k+1 the uncommitted versions with seq equal to the commit's become committed, and
       ``last_committed`` takes the commit's seq. A store allocated at the same edge with that seq is committed
       too. ``last_committed`` is 7 after reset.
   * - rollback
     - At edge k+1 the suffix of uncommitted versions of the same or a younger epoch is freed, their queue lines
       are dropped, and a store allocated at that edge with such a seq is squashed. ``ep_rollback_done`` is set at
       the same edge k+1, so the top sees it at edge k+2, one edge after the rollback is applied. The
       ``st_credit`` and ``st_free`` pulses for what was freed follow one a cycle, the last up to about
       ``VERSIONS`` cycles later, and the top does not wait for them before ``rp_valid``.
   * - drain take
     - ``dr_ready`` is a one-cycle pulse, only in a cycle in which ``dr_valid`` is high. The top captures
       ``dr_tag`` and ``dr_data`` at the edge that ends that cycle. The bank shows its next line, or ``dr_valid``
       low, from the second cycle after the take. The bank needs only that no two takes come in consecutive
       cycles. The top takes a bank at most once in six cycles, because the take and the bank's ``dr_valid``
       each pass a register beside the bank and one at the arbiter.
   * - dr_done
     - One pulse per line accepted by L2, in the order taken. The bank frees its oldest draining version.
   * - credits
     - Several credits or frees owed in one cycle are returned one per cycle.

The bank drains its oldest committed version that is not yet draining, once both halves are written, into one of
two drain registers with two SRAM reads. Its single SRAM port serves probe reads first, then line writes (words
2i and 2i+1 of slot i), then drain reads. A line's word 2i is written first and word 2i+1 in a later cycle, so
bytes 0 to 31 of a version can be forwarded at least one cycle before bytes 32 to 63. Releases up to 1.2 use this
order, and release 1.3 lets a drain read that has waited go ahead of line writes (section ECO 1: drain reads ahead
of line writes).

``busy`` is high while the bank has queue or SRAM work pending, committed versions not yet read for drain, a
drain read in progress, credit or free pulses owed, a rollback in progress, or a probe or check in its pipeline.
Versions waiting for a commit, drain registers waiting for a take and taken lines waiting for ``dr_done`` do not
count, because each of these ends with a transfer that opens the gate.

ECO 1: drain reads ahead of line writes
=======================================

Releases up to 1.2 serve a bank's SRAM port in the order of section Bank timing. Under a stream of conflicts into
one bank this order lets a committed line wait for its drain reads without bound, because every rollback frees
entries for new stores and their writes go ahead of the drain (DR-26 of the design review). Release 1.3 lets a
line that has waited long enough go ahead of the writes. Everything else in this document holds for both.

The rule
--------

The bank keeps a wait count for the line in its fill register:

- The count is cleared at the edge at which a line enters the fill register (``drain_start``), and by a
  core-domain reset of the bank.
- It rises by one at every edge that ends a cycle in which the fill register requests an SRAM read and is not
  granted the port. It stops at ``DRAIN_PATIENCE`` = 8.
- While the count is ``DRAIN_PATIENCE`` (``drain_urgent``), the fill register's read request goes ahead of line
  writes. Probe reads still come first.

In release 1.3 the port therefore serves, in this order:

1. a probe read
2. a drain read of a line whose count is ``DRAIN_PATIENCE``
3. a line write
4. any other drain read

The port still serves a request in every cycle in which there is one, and probes are untouched. In the arbiter,
``write_request && !(drain_request && drain_urgent)`` takes the place of ``write_request``, for the SRAM address
select as well as for the grants, and ``drain_urgent`` is decoded from the count's flops. The count belongs to the
line and is not cleared between its two reads, so a line that became urgent on its first read is urgent on its
second.

Drain wait in the bank
----------------------

A line waits in every cycle in which its fill register requests a read and is not granted. The count rises at
each of these until it reaches ``DRAIN_PATIENCE``, so a line waits at most 8 cycles before it is urgent, whatever
the writes and probes do. Once it is urgent only a probe read takes the port from it. The top sends a bank probes
in at most ``RETRY_RUN`` = 4 consecutive cycles, and a probe's read comes two cycles after the probe reaches the
bank, so probe reads fill at most four consecutive cycles and an urgent read waits at most ``RETRY_RUN`` cycles.
Three cases at the edges of this count need a look:

- In the cycle after the first read is granted, the fill register requests the second half. A new run of probes
  can start in that cycle, so the second read can wait its own ``RETRY_RUN`` cycles.
- In the cycle after the second read is granted, the fill register captures the data and requests nothing. The
  count stands still, and the next line starts from 0.
- A complete line in the fill register behind an offered line that has not been taken requests nothing, so it is
  not counted. The next committed line meanwhile waits for the take, which the pin figure below covers.

Checks, commits and rollbacks do not use the port, and a rollback only removes queued writes, so the bounds hold
for every stream of stores, probes, checks, commits and rollbacks that the interface allows.

.. list-table::
   :header-rows: 1
   :widths: 34 26 16 24

   * - wait in the bank
     - release 1.2
     - release 1.3
     - derivation
   * - one drain read, consecutive cycles
     - no bound with rollbacks, 315 without
     - 12
     - ``DRAIN_PATIENCE + RETRY_RUN``
   * - both drain reads of a line, cycles
     - no bound with rollbacks
     - 16
     - ``DRAIN_PATIENCE + 2 x RETRY_RUN``

Both bounds are reached when eight queued writes, four probe reads, the first drain read, four probe reads and
the second drain read follow each other.

Drain wait at the pins
----------------------

A testbench sees a line's drain only at the pins. The figure ``drain_wait`` of a line counts the cycles from the
later of two events to the cycle in which the line is transferred on the drain port:

- the acceptance of the commit of the line's epoch on ``ec_valid`` and ``ec_ready`` (cycle a)
- the drain-port transfer of the previous line of the same bank in table order (cycle p)

The figure applies while L2 holds ``dr_ready`` high, no other bank offers a line, no core reset comes, and the
commit is processed rather than dropped. The line's halves must be written when the commit reaches the bank,
which holds for a store whose cycle s (section Line writes and WAIT) lies at least 172 cycles before the commit
while no bank is crowded. Stores, probes, checks, other commits and rollbacks may run freely.

Every register on the way is counted below for the line alone, with the commit accepted in cycle a. The reads
are granted at once.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - edge
     - register
     - place
   * - a+1 to a+7
     - commit pipeline, ``CHECK_LATENCY`` = 7 cycles
     - epoch manager
   * - a+8
     - commit processed, ``ep_commit_valid``
     - epoch manager
   * - a+9
     - bank input register
     - bank
   * - a+10
     - version committed, so ``drain_start`` is high in cycle a+10
     - bank table
   * - a+11
     - fill register takes the line and requests the low half
     - bank drain registers
   * - a+12
     - low half read, the high half requested
     - SRAM
   * - a+13
     - high half read, low half captured
     - SRAM, fill register
   * - a+14
     - high half captured, the line handed over in cycle a+14
     - fill register
   * - a+15
     - offered register, the bank's ``dr_valid``
     - bank drain registers
   * - a+16
     - offer register beside the bank
     - spine
   * - a+17
     - offer register at the arbiter, take decided in cycle a+17
     - drain arbiter
   * - a+18
     - take register at the arbiter
     - drain arbiter
   * - a+19
     - take register beside the bank, the bank's ``dr_ready``
     - spine
   * - a+20
     - capture register of the bank's half of the spine
     - column or east end
   * - a+21
     - egress output register and ``dr_valid``, transfer in cycle a+21
     - east pins

A quiet line is therefore transferred 21 cycles after its commit. The bench shows the same. In the trace of
``+test=probes`` (case DR-10, a commit to an idle bank with L2 ready) the commit is accepted in cycle 5979 and the
line is transferred in cycle 6000.

Waits add to this in three places:

- The drain reads add at most the 16 cycles of the bank bound, so the line is transferred by cycle a+37.
- If the previous line is taken later, the line waits for the fill register or the offered register. The previous
  line's take reaches the bank in cycle p-2 and its hand-over to the offered register was at least five cycles
  before that. The line enters the fill register at the later of that hand-over and cycle a+10, and it is
  transferred by the later of cycle a+37 and cycle p+20.
- The top takes the bank again at the earliest six cycles after the previous take, so a line that was ready and
  waiting is transferred in cycle p+6.

Writes and probes do not reach the take path, the egress holds five lines and drains one per cycle with
``dr_ready`` high, and no other bank competes for a take. The figure is therefore at most 37.

With other banks offering, the arbiter's round robin can take each of up to six other banks ahead of the line, one
take a cycle, so the line reaches the pins up to six cycles later: at most 43 cycles with every bank offering
(DR-27).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2
     - release 1.3
   * - ``drain_wait``, quiet line
     - 21
     - 21
   * - ``drain_wait``, bound
     - no bound with rollbacks
     - 37

The testbench's ``+test=drain_bound`` prints ``FIGURE drain_wait N`` with N the largest figure it measured and
fails unless N is at most 37.

Line writes and WAIT
--------------------

A queued write now waits for urgent drain reads too. While the write waits, probe reads hold the port for at most
``RETRY_RUN`` consecutive cycles, and in a cycle without a probe read the port goes to the write unless the fill
register is urgent. An urgent line takes the port for two reads. After its second read the next line enters the
fill register at the earliest two cycles later with its count at 0, and it needs eight waits to become urgent,
while the write gets the port at the latest in the fifth cycle after the second read. The longest wait of a write
is therefore four probe reads, the first drain read, four probe reads, the second drain read and four probe
reads, ``3 x RETRY_RUN + 2`` cycles.

WAIT for a version lasts until its half is written. When a store is allocated at edge k+1, at most
``QUEUE_LINES - 1`` = 3 lines are ahead of it in the bank's queue, because the top holds a queue credit for every
line that is queued or on its way. Its second half is the eighth write at most. The queue requests the port in
every cycle in which it holds a line, so each write is granted within W + 1 cycles of the grant before it, where
W is the write bound, and the eighth by cycle k + 8(W + 1). The written bit follows the write by one edge, and a
probe's select follows its input register by one edge, so every probe that enters the bank's input register at
edge k + 8(W + 1) + 1 or later finds the half written. The first half is written one write earlier.

At the pins we define ``forward_wait`` of a store as the number of cycles from cycle s to the sending of the last
probe answered WAIT because the store's second half was not written. Cycle s is the store's acceptance, or for a
store accepted beyond the window the cycle in which the commit that brings it within O+2 is processed, because
such a store waits in the ingress for that commit without bound (DR-28). From cycle s on, the store stands where
an accepted store stands. Such a probe is of the
store's line and second half, of a later epoch than the store, and no other version of the line lies between
them. The figure applies while the store is kept, the ports are open, and no bank is crowded. A bank is crowded
when it holds ``VERSIONS`` - 6 or more versions, counting those whose entries have not yet been returned, and
below that no store waits for an entry credit. Probes may run at the retry-run limit.

- At its acceptance at most four lines of the store's bank hold queue credits, and at most one more waits ahead
  of it in the skid buffer. The store's second half is the twelfth write at most.
- A store sent to its bank in cycle i is allocated at edge i+4. The four credited lines were sent in different
  cycles up to cycle s, so the oldest of them is queued by cycle s+1.
- A credit comes back four cycles after a line's last write, and the line it lets in is allocated four cycles
  later. The queue can run dry in that time only if the six writes of the lines still ahead took at most seven
  cycles, far below their bound, so the worst case has no gap.
- If the store ahead in the skid buffer goes to another bank, it leaves once that bank's oldest line is written,
  by cycle s + 2(W + 1) + 4, and the store then has at most ten writes to go in a queue that started by cycle
  s+1. This ends earlier than the case above.
- The twelfth write is therefore granted by cycle s + 12(W + 1). A probe sent in cycle m enters the bank's input
  register at edge m+2, so every probe sent from cycle s + 12(W + 1) - 1 on finds the half written.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - bound
     - release 1.2
     - release 1.3
     - derivation
   * - W, cycles a queued write waits for the port
     - 4
     - 14
     - ``3 x RETRY_RUN + 2``
   * - cycles after allocation in which a probe can get WAIT
     - 40
     - 120
     - 8(W + 1)
   * - ``forward_wait``
     - 58
     - 178
     - 12(W + 1) - 2

``+test=drain_bound`` also prints ``FIGURE forward_wait N`` with N the largest figure it measured, and fails
unless N is at most 178. The 172 cycles in the drain figure's condition above follow from the same count, since
the written bit of the twelfth write is set by edge s + 182 and the commit reaches the bank at edge a+10.

What stays the same
-------------------

- The port serves one request in every cycle in which there is one, as before, so it does as many reads and
  writes per cycle and only their order changes. Under the sustained workload a bank sees two line writes, two
  drain reads and two probe reads in eight cycles, and the port stays busy about three cycles in four. One line in
  and one out per cycle, two probes and one check per cycle are therefore kept. A write held back by urgent reads
  is covered by the bank's four queue lines, which hold 32 cycles of its share of the store stream.
- Probe reads keep the first place, and the probe pipeline does not depend on the port's other requests. Every
  probe still passes the same seven registers, so its latency stays ``PROBE_LATENCY`` = 7 cycles with a spread of
  0. Only the time for which a probe can get WAIT grows, as given above.
- The take rate of once in six cycles per bank, the egress and the credits are unchanged.

The bench's ``+test=workload`` on the patched RTL gives the figures of release 1.2: 1000 stores, 998 drains, 2000
probes and 1000 checks per 1000 cycles, a probe latency of 7 cycles and a spread of 0. The quiet line of
``+test=probes`` above is transferred in the same cycle as with release 1.2's RTL.

Reset
-----

A core-domain reset of the bank clears the count with the rest of the bank, also when the count stands at
``DRAIN_PATIENCE``. The fill register is empty after the reset, so the first line to drain starts from 0 and sees
the released order until it has waited ``DRAIN_PATIENCE`` cycles.

Clock gating
============

The top has one clock gate for each bank, beside the bank's clock pin. Its enable is high while the bank's
transfer hold counter is non-zero, ``busy`` is high, an epoch broadcast is in flight, the core reset or its
pipeline is active, or not every bank reports ``reset_done``. Every transfer to a bank (store, probe, check, drain
take, ``dr_done``) loads that bank's counter with the bank's pipeline depth, at least 6 cycles. Every commit or
rollback loads all eight. ``test_mode`` forces every gate open. In every other cycle the enable is low, so the
bank clocks of an idle buffer stop once the ports are open and the last hold counter has run out. The idle power
target rests on this. Gating is not visible at the pins, except in power.

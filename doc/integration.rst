==================
Integration notes
==================

kalix-vwb sits between the matrix unit (west), the core's load-store unit (south), L2 (east) and the register
ring (north) of one matrix coprocessor. These notes list what each neighbour must do for the buffer to keep its
ordering promises, and what the chip team gets at hand-off. The signal-level rules are in the interface
specification, and the figures quoted here come from it.

Core
====

- Tag every probe and check with the epoch code of its place in program order. Send an operation tagged e only
  after the matrix unit's stores of every older epoch have been accepted at the west port, and at least two cycles
  after the last of them, since a store accepted in cycle n is seen from cycle n+2 on. After a replay from epoch
  E, this means the replayed stores of epochs E to e-1.
- The buffer orders requests by their acceptance and does not wait for a store that has not arrived. An older
  tile store accepted after a check is not seen by it, and it will overwrite the core's store in L2 when it
  drains. The buffer does not detect this, so the rule above is the core's to keep.
- Send ``ec(e)`` only for the oldest open epoch, and only in a cycle after the last probe and check tagged e. Until
  ``ec_ready`` is high again, send no operation with the code of e, since that code still means e until the
  commit is processed.
- Expect each probe's answer exactly 7 cycles after it was sent. Resend a probe answered RETRY or WAIT. A MISS means
  the line is to be read from L2.
- Avoid sending both probes to one bank in one cycle, and more than four consecutive probes to one bank, since the
  extra ones get RETRY.
- Hold a core store while its check returns ``sc_wait``, and check again later. The store may go to the cache or
  L2 only after a check with ``sc_conflict`` and ``sc_wait`` both 0.
- On ``sc_conflict`` for epoch e, discard the core's own work of epoch e and younger. A commit of e accepted in
  the 7 cycles before ``sc_conflict`` shows the conflict, or from then through the replay handshake, is dropped
  and flagged, so commit e again after the handshake.
- After a core-domain reset, restart the epoch numbering at code 0 together with the matrix unit.

Matrix unit
===========

- Send stores in epoch order, one full line per transfer, and advance by at most three epochs between two
  consecutive stores. A store that would open a fourth uncommitted epoch is accepted and waits in the buffer until
  the core commits. No store is accepted behind it: ``st_ready`` stays low until the waiting store moves on.
- Keep ``st_valid`` and the store stable until ``st_ready``, except across a core reset, which closes the port
  without a transfer.
- On ``rp_valid``, stop the old stream. Every store accepted from the conflict up to and including the handshake
  cycle is discarded by the buffer, so withdraw any old store still pending, raise ``rp_ready``, and after the
  handshake replay every store from epoch ``rp_epoch`` on.
- ``rp_epoch`` is final once ``rp_valid`` is high. A later conflict of an older epoch can only change it before
  then.

L2
==

- Accept drained lines on ``dr_valid`` and ``dr_ready``. ``dr_addr`` is a line address.
- Make a line accepted on the drain port visible to every core read that reaches L2 after the acceptance. The
  buffer stops forwarding a line only after L2 has accepted it, so a core read after a MISS finds the line in L2.
- Lines of one address always come from one bank and in order. Lines of different addresses may come in any
  order.
- ``dr_valid`` can fall without a transfer when the buffer's core domain is reset.

Ring master
===========

- Send frames of four bytes on consecutive ``ring_clk`` cycles: node id, command, data, status 0x00. This node's
  id is 0x5A. Every byte comes back 8 ring cycles later, answered if the frame was for this node.
- Leave at least 8 ring cycles between the starts of two frames for this node, so that every access finishes in
  time. A closer frame may be answered with error status 0x01.
- Read status 0x01 as "not done", for example while the core domain is in reset. A write answered 0x01 may or may
  not have taken effect, so read it back.

Clocks and resets at the pins
=============================

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - pin
     - edge
     - requirement
   * - ``clk``
     - south
     - 1.0 GHz in the functional mode, 10 ns in the shift mode. Must run while ``rst_n`` is low.
   * - ``ring_clk``
     - north
     - 250 MHz, asynchronous to ``clk``, 10 ns in the shift mode. Must run while ``ring_rst_n`` is low.
   * - ``rst_n``
     - south
     - Active low, may fall and rise at any time. Hold it low for at least 4 ``clk`` cycles.
   * - ``ring_rst_n``
     - north
     - Active low, may fall and rise at any time. Hold it low for at least 4 ``ring_clk`` cycles.

Each reset is synchronized inside, and the handshake outputs of its domain change only at clock edges. The core
ports open some cycles after ``rst_n`` rises, once every bank has finished its reset. Probes get RETRY until then.
Port budgets at the pins are 0.40 ns west, 0.45 ns south, 0.55 ns east and 2.0 ns on the ring, counted from the
mean clock arrival at the port registers.

Scan
====

- ``scan_en`` and ``test_mode`` are 0 in the functional mode and 1 in the shift mode. With ``test_mode`` high every
  clock gate is open.
- ``scan_in`` and ``scan_out`` carry 132 chains of at most 400 flops each. Bits ``14b`` to ``14b+13`` belong to
  bank b, and bits 112 to 131 to the top, bit 131 being the ring domain's chain. Chains on the ring domain shift
  with ``ring_clk`` and the others with ``clk``.
- Reset synchronizer flops are not in any chain.

Hand-off views
==============

Make builds the views of each level under ``build/<level>/views/``, where the level is ``vwb_bank`` or
``kalix_vwb``, as the last step of that level's layout. ``make signoff`` rebuilds both levels from a clean
checkout.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - content
   * - GDS
     - The merged layout of the level, the bank's placed eight times in the top's.
   * - LEF
     - The bank's abstract with its port-edge pins on M3 and M5 and supply pins on M6, and the top's with its
       edge pins.
   * - Liberty
     - Timing views of each level at the SS, TT and FF corners. Figures through the SRAM rest on its
       typical-only abstract and are estimates.
   * - netlist
     - The final Verilog netlist of each level, scan stitched.
   * - SPEF
     - Extracted parasitics of each level's routed database.
   * - SDC
     - Constraints by mode (functional and shift), with the bank's port budgets and the top's pin budgets.

The top's views treat the bank as a hard macro. Flat timing across both levels uses the top's netlist and SPEF
with each bank's netlist and SPEF.

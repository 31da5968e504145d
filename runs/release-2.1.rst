Release 2.1
===========

Release 2.1 is release 2.0 with two RTL mends (issue 26), implemented by a new layout run of both levels at
1.1 GHz (``clk`` 0.909 ns at SS). It is commit a33f360, built from a clean clone with an empty build/ by one
``make signoff THREADS=6`` on 15 cores: both levels from RTL to GDS, the sign-off command on ``vwb_bank`` and then
``kalix_vwb`` with ``--record``, the hand-off views and every project check on the same databases. The bank of
this build is run bank-62 and the top run top-68 in the run table. Both levels gave SIGNOFF PASS (bank 28 checks, top 29), so the mended design is signed off at 1.1 GHz. The project checks ran on the same databases and passed (section Project checks), and ``make signoff`` exited 0 after 162 minutes, slowed by other runs beside it.

The two faults
--------------

A rollback could repeat without end. A check accepted in cycle n compared with the store accepted in the same
cycle, because the store enters the skid buffer at the edge that registers the check's lookup. After a rollback
``sc_ready`` first rises in the cycle after the handshake, which is also the first cycle whose stores are kept, so
a core that held its check of the rolled-back epoch met the matrix unit's first replayed store of the line there
and conflicted again, every 13 cycles. The skid entries now carry a flag for the store loaded at the last edge,
and the check's ingress compare leaves that store out (commit 9964ad5). The bench case
``held_check_meets_replay`` (rollback run) drives the issue's cycles in four variants. On the RTL before the mend
it failed:

.. code-block:: text

    ERROR cycle 2397: held check, L of O replayed first: check accepted in the cycle after handshake 2389 gave sc_conflict 1 (rollback 2)
    ERROR cycle 2432: held check, L of O replayed first: livelock, 4 rollbacks in a row
    BENCH FAIL 10 errors in test rollback

A core reset during a ring read reloaded the answer while the ring side could be taking it. The reset cleared
``ring_ack`` with the request still high, and the responder then loaded ``ring_rdata`` and ``ring_error`` with
the reset state's values in every reset cycle, on a crossing declared as held under the acknowledge. ``ring_ack``
is now the answered flag: the core reset does not clear it, it falls only after the request, and no access is
answered while the core logic is in reset. Three assertions in the responder check the crossing's reason. The
first form of the answer assertion compared with the value before the first edge and fired at time 0 in every
gate-level run of the bank's sign-off from a random start (run bank-58), so the assertions now look forward only
(commit 3d058c3). The bench case ``ring_read_over_core_reset`` (ring run) lowers ``rst_n`` 5, 7 and 9 ns after the
request rose. On the RTL before the mend the assertions fired; the answer at the pins was whole in zero-delay
simulation, so only the assertions show the reload:

.. code-block:: text

    [3193000] %Error: vwb_ring_regs.sv:156: Assertion failed in kalix_vwb_tb.dut.u_ring_regs.ack_held: ring acknowledge fell while the request was high

Layout runs
-----------

The bank's RTL is unchanged, and every bank build of this work equals release 2.0's bank figure for figure.

- Run top-60 (commit 3d058c3) overflowed one global-route edge at bank 2's north-west corner, where the column's
  nets turn into the bank's first ``st_data`` pins beside the spine crossing's response registers (139%, 242 cells
  in 7 x 7 um). Its detailed route took 45 minutes to close, and the ECO's route left 47 violations there and then
  rose past 600 in its first fault round. It was stopped, and so was a release build of the same inputs.
- Placement blockages over the column's corners on the south port edge (8 x 6.75 um) stopped the placement check
  on the fixed end caps and taps under them (runs top-61 and top-62), and are now soft.
- With the soft keep-outs (run top-63) global routing peaked at 121%, the detailed route closed in 10 minutes and
  the ECO closed with no violation. The sign-off then failed setup at SS by 6.3 ps on ``pr1_addr[16]`` to
  ``u_probe_xbar.select_stage[14]``, where the flow read -3.6 ps, and passed every other check. Keep-outs at all
  four corners (run top-64) missed by 24.9 ps in the flow.
- The failing input drove 27.4 fF of bare wire from the south pin to its first reader, 100 um north in the spine
  (225.6 ps of slew at the pin). The column's foot is a fence that the legalizer keeps other cells out of, so no
  repair could place a cell near the pin. The ECO now puts the slew buffer 2 um inside the pin of each south input
  short of setup whose readers stand 40 um or more away, as a member of the fence. Without the fence the buffers
  went 119 um away (run top-65). With it, and an ECO setup margin of 3 ps, the ECO on top-63's route ended at
  +3.6 ps (run top-66), inside the 2.7 ps gap between flow and sign-off that top-63 showed, so the margin is now
  8 ps (run top-67: +19.4 ps setup, +8.2 ps hold at FF in the flow).

.. code-block:: text

    eco: pr0_addr[15], setup slack 3.6 ps, readers up to 108.8 um from its pin, gets a buffer at the pin
    eco: pr1_addr[39], setup slack 0.1 ps, readers up to 109.8 um from its pin, gets a buffer at the pin
    eco: pr1_addr[16], setup slack -3.6 ps, readers up to 109.6 um from its pin, gets a buffer at the pin
    PASS  slack        36 of 36 items passed, 1360 s
    SIGNOFF PASS vwb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kalix_vwb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The build of commit a33f360 repeated top-63 stage for stage up to the route (global route 121% at the column's
west corner, detailed route clean) and top-67's ECO.

Worst paths
-----------

- Bank: as in release 2.0 (``rst_n`` to ``reset_done`` +54.2 ps setup, a queue shift path +3.9 ps hold at FF).
- Top, setup at SS: ``pr0_addr[32]`` to ``u_probe_xbar.select_stage[12]``, +15.7 ps, the south probe address
  class, now over a buffered pin wire on the three inputs that the ECO found short.
- Top, hold at FF: ``u_drain_arb.slot_data[123]`` to ``u_drain_arb.slot_data[572]``, +8.5 ps, padded by the ECO
  to its 8 ps margin.

Release 2.0 against release 2.1
-------------------------------

The bank is release 2.0's bank, figure for figure, so only the top is compared.

=======================================  ==========================  ==========================
figure (sign-off)                        top 2.0                     top 2.1
=======================================  ==========================  ==========================
setup slack SS / TT / FF                 +19.0 / +110.3 / +145.5 ps  +15.7 / +109.5 / +148.0 ps
hold slack SS / TT / FF                  +16.8 / +10.5 / +5.1 ps     +22.0 / +13.4 / +8.5 ps
synthesized / placed cells               20,826 / 39,133             20,811 / 39,266
cell area                                6,278.8 um2                 6,395.8 um2
SLVT cells of the top's own              5,511 (14.08%)              7,365 (18.76%)
SLVT over the design                     3.35%                       4.35%
full-load power (TT)                     138.8 mW                    139.6 mW
static IR drop                           1.16%                       1.16%
=======================================  ==========================  ==========================

The top gained 133 placed cells and 117 um2, and 1,854 more of its cells are SLVT: the route stage's repair on
the new placement met the south input class with more SLVT than release 2.0's did.

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - release 2.1
   * - check-scan-bank, check-scan-top
     - 14 chains of the bank and 132 of the design (197 to 386 flops), each shifts a pattern in exactly its length
   * - check-xprop-bank, check-xprop-top
     - no unknown output after reset (300 and 400 idle cycles)
   * - check-flat-timing
     - func setup +15.7 ps SS, hold +16.7 ps SS and +3.9 ps FF; shift setup +351.7 ps SS, hold +10.0 ps FF
   * - check-port-budgets
     - every copy within: inputs 25.6 to 558.5 ps, outputs 2.4 to 511.0 ps
   * - check-slvt
     - 4.35% (bank 0.45%, top 18.76%)
   * - check-utilization
     - bank 52.7%, channels 7.56 um, die 1.543:1
   * - check-idle-power
     - 8.19% of full load (7.440 of 90.876 mW standard-cell power)

The input-earliest budget end is thinner than in release 2.0 (bank 4 ``st_data[484]``, 5.6 ps over its 20 ps
minimum, against 17.3 ps). Function figures are those of the bench as it stands at a33f360, whose two new cases
are described above: 1000 stores, 998 drains, 2000 probes and 1000 checks per 1000 cycles, probe latency 7
cycles with spread 0, ``drain_wait`` 36 and ``forward_wait`` 93. Mutants: the bank catches 28 of 30 and 20 of 20
control mutants, the top 29 of 30 and 17 of 20 (survivors 5, 93, 96 and 104, as in release 2.0). Not run on these
databases: ``--release``, the delay-cell and leakage census.

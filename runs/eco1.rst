ECO 1: drain reads ahead of line writes
=======================================

ECO 1 removes the one functional weakness of release 1.2 (DR-26): under a stream of conflicts into one bank, a
committed line waited for its drain reads without bound, because line writes outrank drain reads at the bank's
SRAM port and each rollback frees entries for new stores. It is a functional ECO of the signed-off bank: the
released RTL, testbench, constraints, flow and design descriptions stay as they are, make still rebuilds release
1.2's databases from them, and everything the ECO changes lives in eco/, in its own make targets
(``eco/eco1.mk``), configurations (``signoff/*_eco1.toml``, ``designs/*_eco1.json``) and this record.

The change
----------

The rule is specified in the interface specification, section ECO 1: drain reads ahead of line writes. The bank
counts the cycles in which the line in its fill register asks for the SRAM and loses it (cleared when a line
enters the fill register, stopping at ``DRAIN_PATIENCE`` = 8), and while the count stands at 8 the drain read goes
ahead of line writes. Probe reads keep the first place. The RTL patch (eco/eco1/rtl.patch) adds the count and its
decode to ``vwb_bank_drain``, a gated write request to ``vwb_bank_port``, the wire between them in ``vwb_bank``
and ``DRAIN_PATIENCE`` to the package: four registers and 19 lines.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - bound (specification, section ECO 1)
     - release 1.2
     - release 1.3
   * - one drain read in the bank, consecutive cycles
     - none with rollbacks (315 without)
     - 12
   * - both drain reads of a line in the bank
     - none with rollbacks
     - 16
   * - ``drain_wait`` at the pins
     - none with rollbacks
     - 37
   * - a queued write waits for the port
     - 4
     - 14
   * - ``forward_wait`` at the pins (WAIT answers after a store)
     - 58
     - 178

The bank pipeline model checks the rule with rollbacks allowed while the waits are counted
(``bank_pipeline_rollback_waits``, 5,422,392 states, 182 s at 8 threads): every wait stays within its bound, and
with ``FIX_DRAIN_PRIORITY`` off ``make model-cases`` ends in a counterexample (a drain read that waits 13 cycles,
355,841 states, 7 s).

Layout change
-------------

The stage (eco/bank_eco.tcl, make eco1-layout) starts from release 1.2's routed bank as make rebuilds it
(``build/vwb_bank/layout/9_final.odb``; its DEF is byte for byte release 1.2's). The patched RTL is synthesized
again with the bank's own script and settings (15,455 cells against 15,410). A target netlist
(eco/target_netlist.py) puts that netlist into the routed bank's scan terms: every register keeps its scan flop
and its place in its chain, and the four new registers become scan flops chained after
``u_drain.fill_read[0]``, which sits beside them. The router's netlist change (tools/README.rst) then gives the
registers, the SRAM and the ports of the routed bank the signals of the target and keeps every cell that still
serves. It connected the new flops to the nearby clock leaf ``clknet_leaf_60_clk`` and to the buffered scan
enable. Every start cell is fixed, fill gives way only within 4 um of a new cell, and only new cells are sized
or buffered. The new cells came at the smallest sizes and the path from the drain registers to the SRAM address
missed by 129 ps on global routes; sizing the new cells and two slew buffers brought it to +44.6 ps there. The
incremental route and fill left no router violation, and the bank's own final stage, GDS and view scripts ran
on the result.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - change against release 1.2's routed bank
     - count
   * - cells added (25 from the netlist change, 2 slew buffers)
     - 27
   * - cells removed (``rebuffer295``, an inverter of the released arbitration)
     - 1
   * - start cells resized or moved
     - 0
   * - nets whose pins changed (flow) / nets rerouted (sign-off's frozen check)
     - 40 / 48
   * - fill cells taken out / placed again
     - 172 / 64

The new registers' chain is 389 flops long (chains 385 to 389 in the bank); ``make eco1-own-checks`` shifts a
pattern through all 14 chains of the bank and all 132 of the design in exactly their lengths.

Review
------

The specification and the patch were given to a reviewer who had no part in the change, with the cases the
change must survive: rollbacks in every cycle while a line waits, both drain registers full, the top's take once
in six cycles, probes at the retry-run limit, a line write held while a probe waits on it, and a core-domain
reset while the override is active with an access in the first cycle after it. The RTL patch had been written
from the specification before the review and was not changed by it. Every case held on the patched RTL; its
bank-level stress runs (70 runs of 200,000 cycles) reached exactly 12, 16 and 14 cycles, the bounds of the
specification. The review added three rows to the review table:

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - row
     - finding
     - resolution
   * - DR-27
     - The drain figure of 37 holds with no other bank offering; with every bank offering the round robin can
       put six takes ahead of the line (43).
     - The specification and integration notes give 43 for that case. No bench test drains several banks under
       the conflict stream (open).
   * - DR-28
     - ``forward_wait`` counted from the store's acceptance has no bound for a store accepted beyond the window
       (353 cycles seen).
     - The figure counts from the commit that brings such a store within the window; ``+test=drain_bound``
       counts from acceptance, never less.
   * - DR-29
     - The mutant whose count stops at 9 (a survivor of the mutation check before the new test) passes every
       release test.
     - ``+test=drain_bound`` fails on it (``drain_wait`` 108).

The new test
------------

``+test=drain_bound`` (eco/eco1/tb.patch, 10,198 cycles, 0.63 s of CPU) visits the eight banks in turn, from bank
0 to bank 7, and runs two phases in each:

- a conflict stream for 7 rounds, with probes four in a row and one cycle free and stores as fast as credits
  allow, where an epoch is committed once a probe has seen its lines written
- 16 committed lines that fill the bank, followed by six stores after the commit

Every line of a bank is drained before the next bank starts, so no other bank offers a line and the bound of 37
applies. The test ends in bank 5 with 7 more rounds and a core reset 16 cycles after a commit, while that line's
second read is pending with its count at 8, and a store, a check, a commit and two probes in the first cycle
after it. The streams make 65 rollbacks (34 of O+2, 25 of O+1, 6 of O). The test measures ``drain_wait`` for all
443 lines drained and ``forward_wait`` for 51 stores.

A line measured above 29 cycles (the quiet 21 and ``DRAIN_PATIENCE``) lost the port in more than 8 cycles, so its
count reached 8. The test fails unless every bank shows such a line, and prints its counts for each bank. The
counts below are from the patched RTL, and bank 5 also holds the lines of the reset phase.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - bank
     - lines measured
     - above 21 cycles
     - above 29 cycles
     - longest, patched / released
   * - 0
     - 51
     - 7
     - 6
     - 36 / 224
   * - 1
     - 51
     - 7
     - 5
     - 36 / 238
   * - 2
     - 51
     - 9
     - 6
     - 36 / 224
   * - 3
     - 51
     - 8
     - 7
     - 36 / 238
   * - 4
     - 51
     - 7
     - 5
     - 36 / 224
   * - 5
     - 86
     - 17
     - 13
     - 36 / 254
   * - 6
     - 51
     - 7
     - 6
     - 36 / 224
   * - 7
     - 51
     - 8
     - 6
     - 36 / 298

The sign-off's mutation check places a mutant in one bank instance. It drew the count's constant, which the test
catches, and ``u_bank2.u_drain.read_urgent`` stuck at 0, which survived while the stream stayed in bank 5, because
bank 2 never held a committed line under conflicts. The stream and the fill now visit every bank. This also
catches stuck at 1 and the removed clear in a bank other than 5, which only the fill of bank 5 caught before.

On the released RTL the test fails in every bank::

    ERROR cycle 254: drain_wait of line 18000000f (serial 1) is 108 cycles, bound 37 (commit in cycle 145, previous line in cycle -1)
    ERROR cycle 509: drain_wait of line 180000071 (serial 14) is 224 cycles, bound 37 (commit in cycle 284, previous line in cycle 283)
    ERROR cycle 654: drain_wait of line 1800000cc (serial 25) is 89 cycles, bound 37 (commit in cycle 564, previous line in cycle 563)
    FIGURE drain_wait 298
    FIGURE forward_wait 29
    BENCH FAIL 61 errors in test drain_bound

On the patched RTL it passes with ``drain_wait`` 36 and ``forward_wait`` 93, and the eleven earlier runs pass
unchanged (12 runs, 8.3 s of CPU). Mutants of the new logic, each built and run by hand, in every bank
unless a bank is named:

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - mutant
     - result
     - failing figure
   * - the count stops at 9 (constant bit 0 inverted)
     - caught
     - ``drain_wait`` 298
   * - ``read_urgent`` stuck at 0 (the released order)
     - caught
     - ``drain_wait`` 298
   * - ``read_urgent`` stuck at 1
     - caught
     - ``forward_wait`` 181, first drain after reset 25 cycles, no line above 29 cycles in any bank
   * - clear at ``drain_start`` removed
     - caught
     - ``forward_wait`` 181, no line of bank 7 above 29 cycles
   * - ``DRAIN_PATIENCE`` = 16
     - caught
     - ``drain_wait`` 45
   * - ``read_urgent`` stuck at 0 in bank 2
     - caught
     - ``drain_wait`` 224
   * - ``read_urgent`` stuck at 1 in bank 2
     - caught
     - ``forward_wait`` 181, no line of bank 2 above 29 cycles
   * - clear at ``drain_start`` removed in bank 2
     - caught
     - ``forward_wait`` 181
   * - increment without ``!read_grant``
     - survives
     - one drain one cycle earlier, within every bound
   * - the count's reset removed
     - survives
     - none: ``drain_start`` clears it before any read

The mutants in bank 2 alone were made in a scratch copy of the patched RTL, keyed on the instance path, because
the eight banks share one module. With the test of bank 5 alone, stuck at 0 in bank 2 passed (``drain_wait`` 36).
The two survivors are listed as weaknesses: the first changes only the cycle of a drain inside every specified
bound, which the bench does not fix to the cycle, and the second is equivalent at the pins.

Before and after
----------------

Release 1.2 is bank-47 and top-49; ECO 1 is release 1.3's build (bank-50 and top-51, commit 0c8f873), whose
every figure equals the dev runs bank-48, bank-49 and top-50 to the last digit; ``drain_wait`` and
``forward_wait`` are those of the test that walks all banks (commit a362539). Worst paths and thin figures are in
runs/release-1.3.rst.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure (sign-off unless named)
     - release 1.2
     - ECO 1
   * - bank setup SS / TT / FF (ps)
     - +67.6 / +118.0 / +145.4
     - +67.4 / +118.6 / +144.6
   * - bank hold SS / TT / FF (ps)
     - +7.7 / +7.8 / +4.6
     - +7.6 / +8.4 / +4.3
   * - top setup SS (ps), hold SS / FF (ps)
     - +45.7, +18.5 / +5.7
     - +45.7, +18.5 / +5.7
   * - flat func setup SS, hold SS / FF (ps)
     - +45.7, +15.8 / +4.6
     - +45.7, +15.8 / +4.6
   * - flat shift setup SS, hold FF (ps)
     - +446.8, +6.5
     - +446.8, +6.5
   * - port budgets, inputs / outputs taken (ps)
     - 25.5 to 593.2 / -10.7 to 557.0
     - 25.5 to 593.2 / -10.7 to 557.0
   * - idle power (check-idle-power)
     - 8.21%
     - 8.20%
   * - IR drop bank / top
     - 0.35% / 1.06%
     - 0.35% / 1.06%
   * - bank utilization (check-utilization)
     - 52.6%
     - 52.7%
   * - SLVT share (check-slvt)
     - 1.27%
     - 1.29%
   * - bank placed cells, cell area
     - 18,201, 2,962.6 um2
     - 18,227, 2,965.8 um2
   * - ``drain_wait`` / ``forward_wait`` (``+test=drain_bound``)
     - 298 / 29 (fails)
     - 36 / 93

The bank's hold at FF narrowed from +4.6 to +4.3 ps on an input path (``st_data[104]`` to ``st_data_q[104]``),
not on the shift path that limited release 1.2 (still +4.6). The sign-off times the bank's inputs from a reference
register near the mean clock arrival; the four new flops moved the mean by 0.02 ps and the choice from
``u_drain.dr_data[216]`` (108.0 ps at FF) to ``u_drain.fill_tag[20]`` (107.2 ps), so every input's hold reads
0.8 ps less. No wire or cell on that path changed. The input-earliest budget end (5.5 ps) and the top's hold
(+5.7 ps at FF) are unchanged.

Estimates from the extraction rules, and the budgets' reference in flat timing
==============================================================================

Run top-21 repeated run top-20 from synthesis to ``9_final`` with the estimates of every stage taken from the
kit's extraction rules (``ESTIMATE_HOOK`` in the tool settings), and with the budgets' reference of the
constraints counted from the top's own registers. Flat timing was read with the bank of run bank-16, whose
netlist and parasitics were written from its ``9_final.def`` (``build/top_dev/flat``).

Estimates
---------

The tree now reads the same latency after placement, on global routes and once extracted, and global route
finds no hold miss before its repair. Placement's repair, on the same estimates, buffered less: the placed
top has about 4,000 cells fewer than in run top-20, and only 0.9% of the cells are SLVT after the tree.

.. code-block:: text

    stage 6_cts slow: setup WNS 17.3 ps, TNS 0.0 ps, hold WNS 17.9 ps, TNS 0.0 ps; latency 397.5 ps, registers -11.6 to 11.7 ps from the mean
    route: at global route before repair, setup WNS -14.2 ps (slow), hold WNS 3.7 ps (slow), -3.0 ps (fast)
    stage 7_global_route slow: setup WNS 80.7 ps, TNS 0.0 ps, hold WNS 26.2 ps, TNS 0.0 ps; latency 384.9 ps, registers -5.4 to 18.5 ps from the mean
    stage 9_final slow: setup WNS 70.2 ps, TNS 0.0 ps, hold WNS 34.9 ps, TNS 0.0 ps; latency 385.3 ps, registers -5.4 to 20.3 ps from the mean

The final limits report found five pins over the slew limit of 320 ps, none on the test trees:
``u_drain_arb.west_data[146]$_DFFE_PP_/SI`` at 390 ps, fed by a ``BUFx2`` port buffer over 223 um from its
scan input, and four logic pins at 322 ps. No stage after the tree repairs slew, and both nets had looked
sound on the estimates. Run top-22 repairs slew with a margin of 20%.

Budgets' reference in flat timing
---------------------------------

The last flat timing before this work read hold -6.6 ps at FF from ``st_epoch[0]`` to
``u_ingress.entry_seq[3]``, a path that the top alone passed. The input budgets count from the register nearest
the mean clock arrival, which ``at_mean_arrival`` finds among the registers that a session sees. The top's own
session sees its 7,471 registers, while flat timing also sees the 43,176 of the banks, which are clocked earlier
on average (on layout top-17 at FF, the banks' flops at 258 to 266 ps against 271 ps for the top's registers).
The flat reference fell on a bank flop, and every input arrived earlier there than in the top's own timing.

The constraints now count the budgets from the top's own registers in every session, the port registers of
the interface specification. Where the banks' registers are visible, ``top_mean_arrival`` leaves them out
and ranks the rest as ``at_mean_arrival`` does; the top's own session still calls ``at_mean_arrival``.

=================================================  ==================  ==================  ==================
``st_epoch[0]`` to ``u_ingress.entry_seq[3]``, FF  top alone           flat, old budgets   flat, new budgets
=================================================  ==================  ==================  ==================
Layout of top-17, sign-off's parasitics            +38.9 ps            +30.0 ps            +39.2 ps
Layout of top-21, flow's parasitics                n.r.                +46.7 ps            +55.6 ps
Layout of top-23, flow's parasitics                +42.3 ps            +26.4 ps            +39.1 ps
Worst input of the core clock, top-23              +22.3 ps            +11.0 ps            +23.7 ps
=================================================  ==================  ==================  ==================

.. code-block:: text

    flat, old budgets: reference u_bank6/u_match.pr_data[117]$_DFF_P_/CLK
    flat, new budgets: reference u_drain_arb.slot_data[884]$_DFFE_PP_/CLK
    flat, top-17 with bank-16: worst input hold +16.5 ps (old budgets), +23.4 ps (new)

Flat hold of layout top-17 is still -5.3 ps at FF, on ``u_bank2/u_drain.dr_data[3]`` to
``u_drain_arb.east_data[3]``, which the top alone passes by +33.4 ps. In the top's own timing the clock reaches
the bank pin at 143.5 ps (early, FF), and the bank's fast view gives 160.8 ps from there to ``dr_data[3]``. The
flat netlist takes 95.7 ps from the pin to the flop's clock, 33.2 ps to QN and 4.0 ps through an inverter. The
view is about 25 ps late for hold on this output, and its slew makes the next top cell 10 ps slower than in flat
timing. The top cannot mend that; it goes to the bank's views. The worst flat hold at FF is -0.2 ps on layout
top-21, and +3.3 ps on layout top-23, on drain data from bank 6 (``u_bank6/u_drain.dr_data[349]`` to
``u_drain_arb.east_data[349]``), with either budget.

Not checked here: the sign-off's own run of these constraints (``sdc`` and ``clocks`` items) on a layout of
the new flow; the shift mode in flat timing.

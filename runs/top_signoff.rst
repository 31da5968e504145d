Sign-off of the top
===================

The top's sign-off was first run with ``signoff run signoff/kalix_vwb.toml -j 8 --only ...`` on the layout
of the RTL of commit 2cf51c2 (``build/kalix_vwb/signoff-main``), leaving out drc, bench, coverage and mutants.
The bank's whole run was not on hand then. The fixes below went into the final layout of 18:30, on which a
whole run of the top started at 18:33 (``build/signoff/kalix_vwb``), after the bank's whole run of 18:25
(FAIL on gatesim alone).

First run
---------

Verdict: ``SIGNOFF FAIL``, 15 checks passed. Timing, power and the layout pass::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 66.883 ps (at most 60), u_probe_xbar.probe_data[216]$_DFF_P_/CLK; 10 of 7471 pins over
    FAIL  lvs          6 of 7 items passed
            fail wells: 1408 n-wells reach no tap (fill every row): 270.972,180.63 um, ...

=====================================  ===========================
Figure                                 first run
=====================================  ===========================
Setup slack SS / TT / FF (func)        +45.0 / +166.8 / +216.5 ps
Hold slack SS / TT / FF                +26.5 / +16.3 / +10.5 ps
Clock latency, skew, port skew         432 ps, 33.8 ps, 17.2 ps
Clock slew at TT                       66.9 ps (limit 60)
Power                                  30.2 mW (clock 5.2 mW)
IR drop                                0.91% (6.3 mV, limit 1.6%)
Die, utilisation                       112,958 um2, 70.4%
Placed cells, cell area                51,675, 6,942 um2
Wire length                            1,402 mm
=====================================  ===========================

The flow's fault, and its fix:

- ``lvs:wells``: the check counts as taps only the tap cells that the top's database uses. The top used
  ``TAPCELL_ASAP7_75t_L`` and the banks ``TAPCELL_ASAP7_75t_R``, so every well inside the banks looked untied.
  The top now uses the banks' tap, and ``--only lvs`` passes (7 of 7, ``build/kalix_vwb/signoff-lvs``).
- ``clocks:slew``: the tree aimed at 60 ps at SS on estimated wires, and the routed leaves of the column's
  foot reached 77 ps at SS. Evening out the routed tree took both its rounds back. The tree now
  aims at 45 ps.

Not the layout's to fix. Before the whole run, the configuration took ``test_mode = 0`` under
``[[inserted]]``, an ``[[allow]]`` for the unread address bits, qualified crossings for the ring bundles and
the missing port entries, and the bench its reset cases:

- ``equiv`` and ``rtl`` (6,131 and 6,127 registers): the layout ties the SE pin of the 889 inferred clock
  gates to ``test_mode`` for scan, and ``[[inserted]]`` holds only ``scan_en``. With ``test_mode = 0`` held as
  well, both pass (``build/kalix_vwb/signoff/fix``).
- ``structure:unread_input``: ``pr0_addr[3:0]`` and ``pr1_addr[3:0]`` are read by nothing.
- ``crossings:synchroniser/u_ring_slave.*``: logic ahead of ``u_ring_regs.error_clear[0..1]`` and
  ``ring_error`` combines the ring address bundle before the clk register.
- ``gatesim``: ``test=epochs`` (cycle 2329, ``st_ready`` low with one store beyond the window) and
  ``test=resets`` (seed 2) fail on the synthesized netlist as on the final one.
- ``sdc``: no ``[[timing.port]]`` gives the scan ports' func budgets, any port's shift budgets, or the
  driver of the clocks, resets and test controls.
- ``levels``, ``goals`` and ``record``: the bank's whole run, the bench's figures and a row in
  ``runs/signoff.csv`` are missing.

Final layout
------------

The final layout takes both fixes: ``--only lvs`` passed 7 of 7 on the GDS with the banks' taps, and the
extracted tree reaches 46.4 ps at SS at most. Its own figures are in the route record (setup +37.7 ps at SS,
hold +9.1 ps at FF, no router violation).

The whole run of 18:33 had not ended when this was written. Its drc had read 90 of the die's 236 windows,
and besides the rules that stock blocks break it had marked:

===================  ======  =========================================================
Rule                 Count   Where
===================  ======  =========================================================
GCUT.AUX.1           192     cell edges near the crossing, where flipped cells (S, FN)
                             stand beside others, e.g. x = 229.23 um, y = 99.2 um
M4.W.5               156     short M4 edges in the spine, e.g. x = 168.36 um
M3.A.1, M2.A.1       16, 14  small M2 and M3 pieces in the spine, e.g. y = 134.66 um
M3.W.1, M6.W.5       12, 6
V1.M2.EN.2, M5.W.5   5, 2
===================  ======  =========================================================

These were not diagnosed. They go in ``signoff/pending`` until the whole run's list is read.

Not run by us: bench, coverage and mutants (the whole run of 18:33 has them), and drc to the end.

Whole run
---------

The whole run, ``signoff run signoff/kalix_vwb.toml -j 8`` (commit 75eff91, layout top-17, 50 minutes of
checks and one hour with drc), gave ``SIGNOFF FAIL`` with 26 checks passed:

.. code-block:: text

    PASS  slack        36 of 36 items passed      (setup +28.4 ps at SS, hold +8.7 ps at FF)
    PASS  clocks       16 of 16 items passed      (skew 29.9 ps, port skew 14.8 ps, slew 30.9 ps at TT)
    PASS  ir           2 of 2 items passed        (1.07%, limit 1.6%)
    PASS  drc          3 of 3 items passed        (236 of 1,176 windows; 209,579 markers in stock rules)
    PASS  lvs, routing, grid, macros, placement, power, equiv, rtl, structure, crossings, sdc, mutants,
          coverage, bench, goals
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 13 pins over; worst u_bank6/test_mode 0.3214 ns (at most 0.3058)
    FAIL  gatesim      22 of 23 items passed
            fail pending/*/test=resets: nothing fails under the pending row: remove the row
    OPEN  levels       the bank's whole run was FAIL (gatesim before the bench's fix, record)
    OPEN  record       runs/signoff.csv has no row for kalix_vwb

The gate-level runs all pass with the bench's fix; only the stale open item failed, and it is removed. The
slew miss on the test_mode and scan-enable nets is listed in signoff/pending. The tree's own slew limit
closed the clocks check that failed in the first run.

Figures: 140,962 cells over both levels, 49,649 placed cells at the top, die 417.528 x 270.540 um
(112,958 um2), utilisation 70.3%, power 126.7 mW with each bank's own 12.17 mW, clock latency 456 ps.

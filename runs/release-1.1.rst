Release 1.1
===========

Release 1.1 is commit 9fa8a7d. It carries the area and power recovery of runs/recovery-1.1.rst on the function,
RTL, interface and outlines of release 1.0. It was built as release 1.0 was: a clean clone with an empty build/,
``make signoff`` (2 h 42 min on 15 cores, the flow's steps at 8 threads, beside development runs and, for its
last hour, the two release runs), then ``signoff run signoff/NAME.toml --release`` at the bank and the top on the
same routed databases. The bank of this build is run bank-43 and the top run top-39 in the run table. Every stage
figure of the flow equals that of the development runs bank-42 and top-38, which ran the same commit's flow at
the same thread count.

``make signoff`` ended with exit status 2. The sign-off command passed at both levels, and every check of the
project passed but the two scan checks. They stopped in the trace, at an ``INVxp33`` that the setup repair had
put in a bank chain: the trace knew no xp inverter, and the bank's synthesis uses them only since this release.
Commit 40f5e52 adds them, and both checks then passed on the release's own netlists (14 and 132 chains shift
the pattern in exactly their length). The fault was in the check and not in the design, but the run did not pass
whole, so the design is not signed off by it.

Bank
----

The bank was synthesized with the xp sizes (15,410 cells, 5,397 registers), laid out on its frozen outline and
pins, and signed off with ``--record``::

    PASS  electrical   13 of 13 items passed, 113 s
    PASS  slack        36 of 36 items passed, 115 s
    PASS  clocks       10 of 10 items passed, 644 s
    PASS  ir           2 of 2 items passed, 953 s
    PASS  drc          3 of 3 items passed, 979 s
    PASS  mutants      2 of 2 items passed, 1030 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vwb_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=====================================  ===========================  ===========================
Figure (sign-off)                      bank-31 (release 1.0)        bank-43 (release 1.1)
=====================================  ===========================  ===========================
Setup slack SS / TT / FF (func)        +83.7 / +131.8 / +152.6 ps   +67.6 / +118.0 / +145.4 ps
Hold slack SS / TT / FF                +4.6 / +5.4 / +4.9 ps        +7.7 / +7.8 / +4.6 ps
Clock latency, skew, port skew         201.7 ps, 26.3 ps, 17.0 ps   204.4 ps, 19.3 ps, 12.9 ps
Clock slew at TT                       43.0 ps (limit 60)           47.7 ps (limit 60)
Power (workload, TT)                   12.06 mW, 7.51 the SRAM's    11.85 mW, 7.51 the SRAM's
Leakage (TT)                           n.a.                         151.0 uW with the SRAM
IR drop                                0.35% (limit 0.4)            0.35% (limit 0.4)
Die, core, utilization                 9,057 um2, 8,650 um2, 55.1%  9,057 um2, 8,650 um2, 52.6%
Placed cells, cell area                18,490, 3,175.8 um2          18,201, 2,962.6 um2
Mutants, control mutants               28 of 30, 20 of 20           28 of 30, 20 of 20
Coverage                               100% of lines and branches   100% of lines and branches
=====================================  ===========================  ===========================

Worst paths at their corner:

- Setup at SS, +67.6 ps: from the input ``st_valid`` to ``st_valid_q``. The input arrives at its budget of 740
  ps after the bank's mean clock, and the delay cell that serves as its port buffer (``HB2xp67``, 68 ps) and one
  AND gate come before the register. The input budget limits it.
- Hold at FF, +4.6 ps: the shift path from ``u_queue.g_line[0].data[430]`` to ``u_queue.g_line[3].data[421]``,
  two neighbours of a chain on different clock leaves. At SS the worst is the input ``st_tag[30]`` to
  ``st_tag_q[30]``, +7.7 ps. The route stage's hold margin of 6 ps and the difference between the flow's and
  the sign-off's extraction limit both.

Top
---

The top was synthesized on the bank's slow view (20,863 cells, 7,471 registers), laid out on the views of
bank-43 and signed off with ``--record``. Its levels check read the bank's passing run::

    PASS  electrical   13 of 13 items passed, 1496 s
    PASS  slack        36 of 36 items passed, 1500 s
    PASS  ir           2 of 2 items passed, 1900 s
    PASS  clocks       16 of 16 items passed, 2492 s
    PASS  routing      6 of 6 items passed, 3044 s
    PASS  drc          3 of 3 items passed, 3656 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS kalix_vwb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

=====================================  ===========================  ===========================
Figure (sign-off)                      top-31 (release 1.0)         top-39 (release 1.1)
=====================================  ===========================  ===========================
Setup slack SS / TT / FF (func)        +44.6 / +176.2 / +221.0 ps   +41.6 / +161.4 / +210.7 ps
Hold slack SS / TT / FF                +32.5 / +18.9 / +12.4 ps     +8.0 / +12.4 / +7.8 ps
Clock latency, skew, port skew         413 ps, 29.7 ps, 12.3 ps     409 ps, 21.5 ps, 11.0 ps
Clock slew at TT                       43.2 ps (limit 60)           39.6 ps (limit 60)
Power (workload, TT)                   129.5 mW, 96.5 the banks'    128.1 mW, 94.8 the banks'
Leakage (TT), the top's own cells      n.a.                         85.6 uW
IR drop                                1.12% (7.8 mV, limit 1.6)    1.15% (8.1 mV, limit 1.6)
Placed cells, cell area                43,191, 6,546 um2            38,071, 6,281 um2
Cells of the design (eight banks)      141,139                      144,002
Mutants, control mutants               29 of 30, 17 of 20           29 of 30, 17 of 20
Coverage                               100% of lines and branches   100% of lines and branches
=====================================  ===========================  ===========================

The banks' 94.8 mW are eight times the bank's 11.85 mW, of which the SRAMs' estimate is 8 x 7.51 = 60.1 mW.
The design's cell count rose although the placed cells fell, because the sign-off counts the bank's synthesized
cells, which the xp sizes raised from 15,058 to 15,410.

Worst paths at their corner:

- Setup at SS, +41.6 ps: from the input ``pr0_addr[29]`` to ``u_probe_xbar.select_stage[2]``. The input
  arrives at the west edge's budget of 450 ps, and the address compare (a full adder and three levels of XOR
  and AND, in SLVT) comes before the crossbar's select register. The input budget and that compare limit it.
- Hold at FF, +7.8 ps: from the input ``st_data[82]`` to ``u_ingress.entry_data[594]``; at SS, +8.0 ps from
  ``st_data[232]`` to ``u_ingress.entry_data[744]``. Each ``st_data`` bit has one delay cell at its pin and
  feeds four entries; the hold repairs now pad only the ends under their margin (10 ps on the flow's
  extraction), so these ends sit at that margin less the difference between the two extractions.

Hand-off and the project's checks
---------------------------------

``make handoff`` wrote every view of both levels into build/handoff/, and its check found the views of each
level in agreement, with every shape of the LEF and the GDS inside the outline::

    handoff: vwb_bank views agree: 1342 pins on M3,M5 at the outline 92.664 x 97.74 um, supply on M6,
      obstructions on M1-M6, LEF and GDS shapes inside the outline, 18202 cells and 153405 with the physical ones
    handoff: kalix_vwb views agree: 1780 pins on M4,M5,M6,M7 at the outline 417.528 x 270.54 um, supply on M9,
      obstructions on M1-M9, LEF and GDS shapes inside the outline, 38079 cells and 1084667 with the physical ones

The project's own checks then ran on the same databases:

=====================================  ================================================================
Check                                  release 1.1
=====================================  ================================================================
check-scan-bank, check-scan-top        FAIL in the trace (see above); with commit 40f5e52 on the same
                                       netlists, 14 and 132 chains shift the pattern in exactly their
                                       length
check-xprop-bank, check-xprop-top      PASS: every control output known after reset (bank from cycle 1
                                       of 8, top from cycle 9 of 16)
check-slvt                             PASS: 1.10% SLVT over the design (bank 0.58%, top 3.10%)
check-utilization                      PASS: bank 52.6% (50 to 54%); channels 7.56 um, aspect 1.54:1
check-flat-timing                      PASS: func +41.6 / +8.0 ps at SS, +210.7 / +4.6 ps at FF (setup /
                                       hold); shift +417.8 / +17.3 ps at SS, +653.6 / +6.6 ps at FF
check-port-budgets                     PASS: inputs 27.6 to 699.4 ps, outputs -24.9 to 589.8 ps
check-idle-power                       PASS: idle 8.91% of full load (7.350 of 82.481 mW standard-cell
                                       power at TT, the SRAMs apart); every bank clock still when idle
=====================================  ================================================================

Release bars
------------

After ``make signoff`` had signed off each level with ``--record``, each ran once more with the release bars,
on the same databases and into a folder of its own (build/release/NAME)::

    signoff run signoff/vwb_bank.toml -j 8 --release --out build/release/vwb_bank
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS vwb_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    signoff run signoff/kalix_vwb.toml -j 8 --release --out build/release/kalix_vwb
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS kalix_vwb: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

They took 19 and 67 minutes, the machine shared with the end of ``make signoff``.

The release bars do not read the project's own checks.

What was not run
----------------

- The lock check inside the clone had no locked limits beside it (N/A); ``signoff lock`` passes in the working
  tree of the same commit.
- The release runs started as soon as each level's ``--record`` run had finished, while ``make signoff`` ran
  the hand-off and the project's checks; they read only the routed databases and runs/signoff.csv, which those
  steps do not change.
- The top's ECO that holds bank inputs to their budget (commit 4fcd85a, run top-40) came after this release
  and is not in its figures.

Notes moved from the README
---------------------------

The README's section on release 1.1, where this record did not already say the same.

What changed since release 1.0 (runs/recovery-1.1.rst, which counts the delay cells of release 1.0 by the
paths they serve and follows each fix):

- Bank: synthesis and layout may use the xp and x1p sizes, the SRAM is clocked two levels up its clock branch
  from the window derived in the specification (section Bank clock tree), each input's port buffer is a delay
  cell, power recovery runs before the hold repair, and the hold repair before the route mends real misses
  only. Utilization 55.1% to 52.6%, delay cells 2,194 to 1,720.
- Top: one delay cell behind each input pin that misses hold, where all its registers share it; delay cells
  barred outside the hold repairs; chains in the order of a walk down the clock tree; hold repairs after the
  tree that pad only the ends under their margin; a buffer beside a driver without a stronger size whose net
  breaks its slew limit once extracted; no rows on the column's north and south edges, so that every shape of
  the LEF and the GDS lies inside the outline. Delay cells 8,528 to 1,572.
- check-idle-power reads the nets between the levels whole, as flat timing does.

Both release runs' record checks found every figure within 2% of runs/signoff.csv. Every target was met on the
release's databases, but its one ``make signoff`` ended with exit status 2 in the scan checks' trace, so the
design was not signed off by it.

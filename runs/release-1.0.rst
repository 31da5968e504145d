Release 1.0
===========

Release 1.0 is commit 78d9a54. It was built as a new user would build it: a clean clone with an empty build/ on
a freshly installed machine, and the README's one command, ``make signoff``, which took 2 h 04 min on 15 cores
(the flow's steps at 8 threads). That command ended with exit status 2, as it must while an item is open:
check-utilization failed, and every other check passed. ``signoff run signoff/NAME.toml --release`` then ran at
the bank and at the top, one after the other, on the same routed databases. The bank of this run is run bank-31
and the top run top-31 in the run table.

Runs bank-30 and top-30 had built commit 1f65825, whose design, flow and checks are those of 78d9a54, in the
same way; their machine was replaced while the last check (idle power) ran, and their build folder was lost.
bank-31 and top-31 repeat every figure that bank-30 and top-30 gave, since every step runs at a fixed thread
count; the idle ratio below comes from bank-31 and top-31 alone.

Bank
----

The bank was synthesized (15,058 cells, 5,397 registers), laid out on its frozen outline and pins, and signed
off with ``--record``::

    PASS  electrical   13 of 13 items passed, 121 s
    PASS  slack        36 of 36 items passed, 124 s
    PASS  clocks       10 of 10 items passed, 505 s
    PASS  drc          3 of 3 items passed, 897 s
    PASS  ir           2 of 2 items passed, 907 s
    PASS  mutants      2 of 2 items passed, 956 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vwb_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check found no locked limits beside the clone, so it had nothing to compare; ``signoff lock`` passes
in the working tree on the same commit.

=====================================  ===========================
Figure (sign-off)                      bank-31
=====================================  ===========================
Setup slack SS / TT / FF (func)        +83.7 / +131.8 / +152.6 ps
Hold slack SS / TT / FF                +4.6 / +5.4 / +4.9 ps
Clock latency, skew, port skew         201.7 ps, 26.3 ps, 17.0 ps
Clock slew at TT                       43.0 ps (limit 60)
Power (workload, TT)                   12.06 mW, 7.51 of it the SRAM's estimate
IR drop                                0.35% (limit 0.4)
Die, core, utilization                 9,057 um2, 8,650 um2, 55.1%
Placed cells, cell area                18,490, 3,175.8 um2
Delay cells                            1,575 (16 tree, 1,077 global route, 482 ECO)
Mutants, control mutants               28 of 30, 20 of 20
Coverage                               100% of lines and branches
=====================================  ===========================

Top
---

The top was synthesized on the bank's slow view (20,816 cells, 7,471 registers), laid out on the views of
bank-31 and signed off with ``--record``; its levels check read the bank's passing run::

    PASS  electrical   13 of 13 items passed, 1084 s
    PASS  slack        36 of 36 items passed, 1087 s
    PASS  clocks       16 of 16 items passed, 2076 s
    PASS  routing      6 of 6 items passed, 2865 s
    PASS  drc          3 of 3 items passed, 3377 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS kalix_vwb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

=====================================  ===========================  ===========================
Figure (sign-off)                      top-17                       top-31
=====================================  ===========================  ===========================
Setup slack SS / TT / FF (func)        +28.4 / n.a. / n.a. ps       +44.6 / +176.2 / +221.0 ps
Hold slack SS / TT / FF                n.a. / n.a. / +8.7 ps        +32.5 / +18.9 / +12.4 ps
Clock latency, skew, port skew         456 ps                       413 ps, 29.7 ps, 12.3 ps
Clock slew at TT                       n.a.                         43.2 ps (limit 60)
Slew on test_mode and scan_en at SS    321 ps (limit 306)           passes (flow: 200 and 127 ps)
Power (workload, TT)                   n.a.                         129.5 mW, 96.5 of it the banks' views
IR drop                                1.07%                        1.12% (7.8 mV, limit 1.6)
Placed cells, cell area                49,649                       43,191, 6,546 um2
Delay cells                            8,084                        6,381 (1,896 tree, 2,509 route, 1,976 ECO)
Mutants, control mutants               29 of 30, 16 of 20           29 of 30, 17 of 20
Coverage                               99.9% / 99.5%                100% of lines and branches
=====================================  ===========================  ===========================

The top's power counts each bank at its view's 12.06 mW, 96.5 mW for the eight, and of that the SRAMs'
estimate is 8 x 7.51 = 60.1 mW (corrected after the release; the table first gave the 96.5 mW as the SRAMs').

The top's delay cells rose from 4,774 on the views of bank-16 (run top-26) to 6,381 here: the bank now counts
on the top for the hold of its inputs beyond 20 ps, and the top's route stage adds the delay that the bank's
input registers no longer carry. Over the whole design the delay cells fell from 25,348 (8 x 2,158 and 8,084)
to 18,981 (8 x 1,575 and 6,381).

Hand-off and the project's checks
---------------------------------

``make handoff`` wrote every view of both levels into build/handoff/ from these databases, and its check found
the views of each level in agreement (1,342 bank pins on M3 and M5, 1,780 top pins on M4 to M7, supplies on M6
and M9). The project's own checks then ran on the same databases, with the sign-off's extraction:

=====================================  ================================================================
Check                                  release 1.0
=====================================  ================================================================
check-scan-bank, check-scan-top        14 and 132 chains shift a pattern in exactly their length
check-xprop-bank, check-xprop-top      every control output known after reset
check-slvt                             0.45% SLVT over the design (bank 0.27%, top 1.07%)
check-flat-timing                      func +44.6 / +24.2 ps at SS, +221.0 / +7.0 ps at FF (setup /
                                       hold); shift +348.5 / +32.5 ps at SS, +623.5 / +13.1 ps at FF
check-port-budgets                     PASS: inputs 24.5 to 705.8 ps, outputs -18.7 to 645.7 ps
check-idle-power                       PASS: idle 8.83% of full load (7.375 of 83.505 mW standard-cell
                                       power at TT; the SRAMs apart); every bank clock still when idle
check-utilization                      FAIL: bank 55.1% (50 to 54%); channels 7.56 um, aspect 1.54:1
=====================================  ================================================================

The worst output of the budgets is bank 3's ``busy``, which enables the top's clock gate of its bank: 645.7 ps
of 650 here, where the flow's own extraction of the same layout read 651.0 ps (run top-29). The flat figures
differ from those of run top-29 for the same reason (setup +51.1 and hold +7.6 ps there).

Release bars
------------

After ``make signoff``, each level ran once more with the release bars, on the same databases and into a
folder of its own (build/release/NAME), the bank first::

    signoff run signoff/vwb_bank.toml -j 8 --release --out build/release/vwb_bank
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS vwb_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    signoff run signoff/kalix_vwb.toml -j 8 --release --out build/release/kalix_vwb
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS kalix_vwb: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

They took 865 and 3,377 s. The release bars do not read the project's own checks: check-utilization still
fails, so the design is not signed off.

What was not run
----------------

- The lock check inside the clone had no locked limits beside it (N/A); ``signoff lock`` passes in the
  working tree of the same commit.
- The shift mode is timed by the sign-off and by flat timing, and shifted by the scan checks; no test pattern
  was generated beyond the checks' own.

Notes moved from the README
---------------------------

For the before-and-after table of release 1.1 (runs/recovery-1.1.rst), this commit's flow was run again to both
final layouts (``make bank-final bank-views top-final``, runs bank-44 and top-41), which gave the placed cells,
cell area and slack of bank-31 and top-31 again.

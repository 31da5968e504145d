Release 1.2
===========

Release 1.2 is commit 1d12da9. It keeps the function, RTL, interface, testbench, pins and both outlines of
releases 1.0 and 1.1, and changes how the top's layout is repaired: its placement, tree, route and ECO time the
banks' pins against the partition port budgets (runs/budgets-1.2.rst), and the routed stages of both levels
extract with OpenROAD's extractor, whose SPEF equals the sign-off's (runs/extraction-1.2.rst). It was built as
the earlier releases were: a clean clone with an empty build/, ``make signoff`` (3 h 11 min on 15 cores, the
flow's steps at 8 threads), then ``signoff run signoff/NAME.toml --release`` at the bank and the top on the same
routed databases. The bank of this build is run bank-47 and the top run top-49 in the run table.

A first build of commit e137afc (runs bank-46 and top-48) did not pass. Its bank passed the sign-off command with
``--record`` and with ``--release``, but the top's ECO ended with one short on M2 between the input and the output
of the port buffer ``output1344`` (``pr0_data[101]``), which had come back after three rounds of routing the
faulty nets again. That run was stopped in the top's sign-off, which its routing check would have failed. Commit
1d12da9 lets the ECO route faulty nets again until the checker finds none (up to five rounds), and moves the cells
under a fault that comes back at the same place. On that build's database one more round cleared the short, and
so did the move alone. The whole run was then repeated from a clean clone.

``make signoff`` ended with exit status 0: the sign-off command passed at the bank and then at the top with
``--record``, the hand-off check passed, and every check of the project passed. The design is signed off by this
run. It took 3 h 11 min, longer than release 1.1's 2 h 42 min, because the top's ECO needed five rounds of
routing the faulty nets again (about 45 minutes) and the machine was shared with the bank's release run, the
delay-cell census and, for its last 35 minutes, the top's release run.

Bank
----

The bank's flow changed only in its extraction. Its ECO read OpenROAD's extraction of the routed bank (hold
+7.3 ps at SS and +4.6 ps at FF), found no end to mend and changed nothing, so its layout is that of release 1.1
and the sign-off's figures are equal to bank-43's but for the simulator's time. Signed off with ``--record``::

    PASS  slack        36 of 36 items passed, 173 s
    PASS  drc          3 of 3 items passed, 1167 s
    PASS  ir           2 of 2 items passed, 1169 s
    PASS  mutants      2 of 2 items passed, 1232 s
    SIGNOFF PASS vwb_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The figures of release 1.1 (runs/release-1.1.rst, section Bank) therefore stand: setup +67.6 / +118.0 / +145.4 ps
at SS / TT / FF, hold +7.7 / +7.8 / +4.6 ps, IR drop 0.35%, utilization 52.6%, 18,201 placed cells. Its worst
paths are those of release 1.1: setup at SS from ``st_valid`` to ``st_valid_q`` (+67.6 ps, limited by the 740
ps input budget and the delay cell that serves as its port buffer), hold at FF on the shift path from
``u_queue.g_line[0].data[430]`` to ``u_queue.g_line[3].data[421]`` (+4.6 ps, limited by the route stage's hold
margin of 6 ps).

The bank's views now come from OpenROAD's SPEF of the routed bank, and the view step writes the mean clock
arrival at the bank's scan flops beside them: 195.6 ps at SS and 113.7 ps at FF.

Top
---

The top was synthesized on the bank's slow view (20,800 cells, 7,471 registers), laid out on the views of
bank-47 with the budget views in its repairing stages, and signed off with ``--record``. Its ECO pass 1 read
hold +16.2 ps at SS and +1.7 ps at FF and setup +46.7 ps on the extraction, made four slew drivers stronger and
cleared the router's faults in five rounds, the fifth after moving the port buffer ``output1344`` two sites
(the fault of the first build came back at the same place in round 4). Pass 2 found nothing to mend. Its levels
check read the bank's passing run::

    PASS  electrical   13 of 13 items passed, 1454 s
    PASS  slack        36 of 36 items passed, 1460 s
    PASS  ir           2 of 2 items passed, 1937 s
    PASS  clocks       16 of 16 items passed, 2536 s
    PASS  routing      6 of 6 items passed, 2999 s
    PASS  drc          3 of 3 items passed, 3557 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS kalix_vwb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

=====================================  ===========================  ===========================
Figure (sign-off)                      top-39 (release 1.1)         top-49 (release 1.2)
=====================================  ===========================  ===========================
Setup slack SS / TT / FF (func)        +41.6 / +161.4 / +210.7 ps   +45.7 / +165.9 / +211.0 ps
Hold slack SS / TT / FF                +8.0 / +12.4 / +7.8 ps       +18.5 / +10.9 / +5.7 ps
Shift setup SS, hold FF                +413.8 / +7.8 ps             +443.3 / +5.7 ps
Clock latency, skew, port skew         409 ps, 21.5 ps, 11.0 ps     388 ps, 27.8 ps, 16.0 ps
Clock slew at TT                       39.6 ps (limit 60)           39.6 ps (limit 60)
Power (workload, TT)                   128.1 mW, 94.8 the banks'    125.4 mW, 94.8 the banks'
Clock power (TT)                       8.91 mW                      5.84 mW
Leakage (TT), the top's own cells      85.6 uW                      85.5 uW
IR drop                                1.15% (8.1 mV, limit 1.6)    1.06% (7.4 mV, limit 1.6)
Placed cells, cell area                38,071, 6,281 um2            38,260, 6,177 um2
Cells of the design (eight banks)      144,002                      143,939
Mutants, control mutants               29 of 30, 17 of 20           29 of 30, 17 of 20
=====================================  ===========================  ===========================

The top's own synthesis changed a little (20,863 to 20,800 cells), since it reads the bank's slow view, which now
comes from OpenROAD's SPEF of the bank.

Worst paths at their corner:

- Setup at SS, +45.7 ps: from the input ``sc_addr[2]`` to ``u_epoch_mgr.bank_sc_valid[7]``. The input arrives at
  the south edge's budget of 450 ps, and the bank select of the check address (the XOR fold of its line bits)
  comes before the register. The input budget and that fold limit it, as the address compare limited release 1.1
  (``pr0_addr[29]`` is next, at +46.4 ps).
- Hold at FF, +5.7 ps: from the input ``pr1_addr[9]`` to ``u_probe_xbar.request_tag[31]``; at SS, +18.5 ps from
  ``sc_addr[27]`` to ``u_epoch_mgr.lookup_tag[24]``. The ECO pads only ends that miss, and the flow reads this
  input path 4.7 ps tighter than the sign-off (section Flow against sign-off), so it left the end at +1.0 ps on
  its own reading.

Hand-off and the project's checks
---------------------------------

``make handoff`` wrote every view of both levels into build/handoff/, each timing view in a session of its own
corner, and its check found the views of each level in agreement::

    handoff: vwb_bank views agree: 1342 pins on M3,M5 at the outline 92.664 x 97.74 um, supply on M6,
      obstructions on M1-M6, LEF and GDS shapes inside the outline, 18202 cells and 153405 with the physical ones
    handoff: kalix_vwb views agree: 1780 pins on M4,M5,M6,M7 at the outline 417.528 x 270.54 um, supply on M9,
      obstructions on M1-M9, LEF and GDS shapes inside the outline, 38268 cells and 1088587 with the physical ones

The project's own checks then ran on the same databases:

=====================================  ================================================================
Check                                  release 1.2
=====================================  ================================================================
check-scan-bank, check-scan-top        PASS: 14 and 132 chains (197 to 386 flops at the top) shift the
                                       pattern in exactly their length
check-xprop-bank, check-xprop-top      PASS: every control output known after reset (bank from cycle 1
                                       of 8, top from cycle 9 of 16)
check-slvt                             PASS: 1.27% SLVT over the design (bank 0.58%, top 3.87%)
check-utilization                      PASS: bank 52.6% (50 to 54%); channels 7.56 um, aspect 1.543:1
check-flat-timing                      PASS: func +45.7 / +15.8 ps at SS, +211.0 / +4.6 ps at FF (setup /
                                       hold); shift +446.8 / +21.8 ps at SS, +660.4 / +6.5 ps at FF
check-port-budgets                     PASS: inputs 25.5 to 593.2 ps, outputs -10.7 to 557.0 ps
check-idle-power                       PASS: idle 8.21% of full load (6.507 of 79.248 mW standard-cell
                                       power at TT, the SRAMs apart); every bank clock still when idle
=====================================  ================================================================

Release bars
------------

After ``make signoff`` had signed off each level with ``--record``, each ran once more with the release bars, on
the same databases and into a folder of its own (build/release/NAME)::

    signoff run signoff/vwb_bank.toml -j 6 --release --out build/release/vwb_bank
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS vwb_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    signoff run signoff/kalix_vwb.toml -j 8 --release --out build/release/kalix_vwb
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS kalix_vwb: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

They took 19 and 63 minutes, the machine shared with the top's layout and with the end of ``make signoff``. The
release bars do not read the project's own checks.

Flow against sign-off
---------------------

The flow's final stage and the sign-off read the same SPEF of the top, since both extract the final DEF with
OpenROAD's extractor. On the same paths of top-49 (ps; the flow's figures from a session on the final database
with the real views):

====================================================================  ======  ========  ==========
Path                                                                  Flow    Sign-off  Difference
====================================================================  ======  ========  ==========
setup SS, ``sc_addr[2]`` to ``u_epoch_mgr.bank_sc_valid[7]``          47.8    45.7      +2.1
setup SS, ``pr0_addr[29]`` to ``u_probe_xbar.select_stage[4]``        48.5    46.4      +2.1
hold FF, ``pr1_addr[9]`` to ``u_probe_xbar.request_tag[31]``          1.0     5.7       -4.7
hold SS, ``sc_addr[27]`` to ``u_epoch_mgr.lookup_tag[24]``            16.9    18.5      -1.6
hold FF, ``u_ingress.west_data[241]`` to ``u_ingress.bus_data[241]``  6.8     6.9       -0.1
====================================================================  ======  ========  ==========

Between registers the two agree to 0.1 ps. On paths from the top's input ports they differ by up to 4.7 ps,
because the sign-off drives each port with its own driver cell and counts the input delay from its own register
nearest the mean clock. The flow's worst setup figure (+34.0 ps, ``u_bank3/scan_out[1]`` to ``scan_out[43]``) is a
path that only the flow times: it leaves ``scan_en`` free at 1 GHz for the hold repair of the shift paths,
where the sign-off's functional mode holds it at 0. Flat timing of the project's checks reads the sign-off's own
SPEF files.

Thin figures
------------

Every figure of release 1.2 within 5 ps of its limit, and the next ones above:

==========================================  ========  =============  ================================================
Figure                                      Margin    Release 1.1    What sets it
==========================================  ========  =============  ================================================
bank hold at FF (sign-off)                  +4.6 ps   +4.6 ps        shift path ``u_queue.g_line[0].data[430]`` to
                                                                     ``g_line[3].data[421]``; the bank's route stage
                                                                     repairs hold with 6 ps in hand on global routes,
                                                                     and hold at FF fell from +6.2 ps there to +4.6
                                                                     ps extracted (unchanged, the bank's layout is
                                                                     release 1.1's)
flat func hold at FF                        +4.6 ps   +4.6 ps        the same bank path, in every copy (unchanged)
input earliest budget, bank 0               +5.5 ps   +7.6 ps        ``st_data[473]``; the ECO pads only ends that
                                                                     miss the budget view's 20 ps, which reads some
                                                                     5 ps stricter than flat timing (narrowed)
top hold at FF (sign-off)                   +5.7 ps   +7.8 ps        ``pr1_addr[9]`` to ``request_tag[31]``; the ECO
                                                                     pads only real misses, and the flow reads this
                                                                     input path 4.7 ps tighter (narrowed)
flat shift hold at FF                       +6.5 ps   +6.6 ps        a shift path between chain neighbours
==========================================  ========  =============  ================================================

No slew and no IR figure comes near its limit in ps or in share. The worst slews are 305.4 ps against 320 at the
top (``_29423_/A`` at SS) and 212.1 ps in the bank, and the IR drops 0.35% of 0.4% in the bank (the closest to its
share, as in release 1.1) and 1.06% of 1.6% at the top. The thinnest budget end that widened is the output
earliest one, from 0.1 ps (bank 5, ``reset_done``) to 14.3 ps (bank 1, ``dr_data[238]``).

The route stage's hold margin (10 ps at the top, 6 ps at the bank) and the ECO's (real misses only at both
levels, 3 ps of setup at the top) follow from the measurements of runs/extraction-1.2.rst and of the development
runs top-44 and top-45, and were not tuned for this release (specification, section Top repair margins).

What was not run
----------------

- The lock check inside the clone had no locked limits beside it (N/A); ``signoff lock`` passes in the working
  tree of the same commit.
- The release runs started as soon as each level's ``--record`` run had finished, the bank's while the top was
  laid out and the top's while ``make signoff`` ran the hand-off and the project's checks; they read only the
  routed databases and runs/signoff.csv, which those steps do not change. ``make census`` ran in the same way,
  beside the top's sign-off, with the layouts given as made.
- The ECO's move of a cell under a fault that comes back ran once in this build (``output1344``) and once on
  the first build's database, in a session of its own.

Notes moved from the README
---------------------------

The README's section on release 1.2 and its before-and-after table, where this record did not already say the
same.

What changed since release 1.1:

- The top's placement, tree, route and ECO repair to the partition port budgets, through a budget view of the
  bank that the flow makes from the bank's own view and its mean clock arrival, which the bank's view step writes
  (runs/budgets-1.2.rst). The ECO's repair of late bank inputs from a typed-in mean clock of 190 ps is gone.
  Three of the four thinnest ends gained margin (output earliest 0.1 ps in bank 5 became 14.3 ps in bank 1),
  and the input earliest end narrowed from 7.6 to 5.5 ps (bank 0), since the ECO now pads only real misses.
- The routed stages of both levels extract with OpenROAD's extractor from their DEF, as the sign-off does. The
  layout tool's own extractor had read 7.6% more capacitance, and bank 3's ``st_data[267]`` 46 ps late
  (runs/extraction-1.2.rst). On the same files the flow and the sign-off now agree to 0.1 ps between registers.
- The top's ECO pads only real hold misses and keeps 3 ps of setup (margins from that measurement), reads the
  repaired layout once more for slew, and clears router faults until none are left, moving a cell under a fault
  that comes back.

Release 1.1 against release 1.2 (runs bank-43/top-39 against bank-47/top-49; delay cells, clock buffers and
leakage from ``make census`` on the same databases; budget margins are each end's thinnest copy):

=======================================  ====================  ====================  =================  =================
figure                                   bank 1.1              bank 1.2              top 1.1            top 1.2
=======================================  ====================  ====================  =================  =================
setup slack SS / FF (sign-off)           +67.6 / +145.4 ps     +67.6 / +145.4 ps     +41.6 / +210.7 ps  +45.7 / +211.0 ps
hold slack SS / FF (sign-off)            +7.7 / +4.6 ps        +7.7 / +4.6 ps        +8.0 / +7.8 ps     +18.5 / +5.7 ps
budget margin, input latest / earliest                                               40.6 / 7.6 ps      146.8 / 5.5 ps
budget margin, output latest / earliest                                              60.2 / 0.1 ps      93.0 / 14.3 ps
placed cells                             18,201                18,201                38,071             38,260
delay cells                              1,720                 1,720                 1,572              1,721
clock buffers                            256                   256                   1,251              1,878
SLVT cells                               106 (0.58%)           106 (0.58%)           1,180 (3.10%)      1,481 (3.87%)
standard-cell leakage (TT)               21.0 uW               21.0 uW               80.0 uW            82.3 uW
full-load power (TT)                     11.85 mW              11.85 mW              128.1 mW           125.4 mW
idle power over full load                8.91% (whole design)  8.21% (whole design)
static IR drop                           0.35%                 0.35%                 1.15%              1.06%
utilization                              52.6%                 52.6%
=======================================  ====================  ====================  =================  =================

Flat timing of the whole design read func setup +41.6 ps and hold +8.0 ps at SS and hold +4.6 ps at FF in release
1.1, against +45.7, +15.8 and +4.6 ps in release 1.2, and in the shift mode setup +417.8 ps at SS and hold +6.6 ps
at FF, against +446.8 and +6.5 ps. The budget margins are the thinnest copy of each end; every end but the input
earliest gained (runs/budgets-1.2.rst says why that one lost 2.1 ps).

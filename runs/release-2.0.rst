Release 2.0
===========

Release 2.0 is the 1.1 GHz speed grade: release 1.3's function, outline and pins, with ECO 1 in the RTL and
``clk`` at 0.909 ns at SS. It is commit 613446b, built from a clean clone with an empty build/ at
/work/release20b, beside the locked copy that ``signoff lock`` compares, by one ``make signoff THREADS=6`` on 15
cores: both levels from RTL to GDS, the sign-off command on ``vwb_bank`` and then ``kalix_vwb`` with
``--record``, the hand-off views and every project check on the same databases. The bank of this build is run
bank-57 and the top run top-59 in the run table. ``make signoff`` ended with exit status 0 after 70 minutes, so
release 2.0 is signed off at 1.1 GHz. Then ``signoff run signoff/NAME.toml --release`` ran on both levels on the
same databases (section Release bars).

The build before it (commit 0966c46, runs bank-56 and top-58) failed the top's hold at FF by 1.2 ps on
``pr0_addr[5]`` to ``u_probe_xbar.request_chunk[1]``, where the flow read +3.5 ps. The sign-off counts the
top's inputs from a register whose clock arrives 4.7 ps before the reference of the flow's timer at FF, and the
ECO padded hold only to 0 ps. The ECO now pads to 8 ps (commit 613446b). On top-58's database that ECO read
+8.2 ps in the flow and the sign-off's slack check read +19.0 ps setup and +5.1 ps hold, as in the release.
The runs that led here are in runs/grade-1100-closure.rst.

.. code-block:: text

    PASS  slack        36 of 36 items passed, 58 s
    SIGNOFF PASS vwb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  slack        36 of 36 items passed, 620 s
    PASS  drc          3 of 3 items passed, 1941 s
    SIGNOFF PASS kalix_vwb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    power: PASS routed idle ratio 8.54% (the specification's limit 15%)
    budgets: routed PASS every copy within the bank's budgets

Worst paths
-----------

- Bank, setup at SS: ``rst_n`` to ``reset_done``, +54.2 ps. The 655 ps input budget of the reset pin and its
  port delay cell (``HB2xp67``) limit it. No register-to-register path of the bank is worse.
- Bank, hold at FF: ``u_queue.g_line[2].data[351]`` to ``u_queue.g_line[1].data[298]``, +3.9 ps, a shift path
  of the queue. The bank's hold repair pads each path to its margin on the flow's extraction, and this path of
  the new layout ended 0.4 ps under release 1.3's worst.
- Top, setup at SS: ``pr0_addr[39]`` to ``u_probe_xbar.select_stage[14]``, +19.0 ps. The south probe address
  crosses about 107 um of unbuffered port wire and the fold and select, nine SLVT gates, before the 450 ps
  outside delay of the south edge. This class limited release 1.3 at 909 ps (-44.6 ps) and is met here by the
  repair, with the fence of the plan off (runs/grade-1100-closure.rst).
- Top, hold at FF: ``dr_ready`` to ``u_drain_arb.show_copy[34]``, +5.1 ps. The setup repair made the east
  drain-ready fan-out SLVT (an ``AND2x4``, an ``XOR2x1`` and an ``AND2x6``), which speeds its early arrival too,
  and the ECO pads it to its 8 ps margin on the flow's reference.

Thin figures (within 5 ps):

- Bank hold at FF, +3.9 ps on the queue's shift path (release 1.3: +4.3 ps on inputs, +4.6 on this class).
  Narrowed by 0.4 ps, cause above.
- Flat func hold at FF, +3.9 ps (release 1.3: +4.6 ps), the same bank path seen flat. Narrowed by 0.7 ps.
- The top's hold at FF, +5.1 ps (release 1.3: +5.7 ps), just outside the 5 ps band, narrowed by SLVT on the
  drain-ready path.
- The input-earliest budget end widened from 5.5 to 17.3 ps (bank 0, ``st_data[247]``), and no other budget
  end is within 5 ps.

Release 1.3 against release 2.0
-------------------------------

Release 1.3 is timed at its own 1.0 GHz, release 2.0 at 909 ps. Release 1.3's bank figures are those of release
1.2's bank, which ECO 1 changed by 27 cells (runs/eco1.rst); its census figures were taken on release 1.2's
databases. Release 1.3's record has no TT slack. Budget margins are each end's thinnest copy against the
budgets of its own release (740/20/650/-25 ps and 655/20/620/-25 ps).

=======================================  ==========================  ==========================  ==========================  ==========================
figure                                   bank 1.3                    bank 2.0                    top 1.3                     top 2.0
=======================================  ==========================  ==========================  ==========================  ==========================
period                                   1.0 ns                      0.909 ns                    1.0 ns                      0.909 ns
setup slack SS / TT / FF (sign-off)      +67.4 / - / - ps            +54.2 / +108.2 / +135.6 ps  +45.7 / - / - ps            +19.0 / +110.3 / +145.5 ps
hold slack SS / TT / FF (sign-off)       +7.6 / - / +4.3 ps          +6.4 / +5.6 / +3.9 ps       +18.5 / - / +5.7 ps         +16.8 / +10.5 / +5.1 ps
flat func setup SS, hold SS / FF                                                                 +45.7, +15.8 / +4.6 ps      +19.0, +16.7 / +3.9 ps
flat shift setup SS, hold SS / FF                                                                +446.8, - / +6.5 ps         +336.4, +19.5 / +8.6 ps
budget margin, input latest / earliest                                                           146.8 / 5.5 ps              117.5 / 17.3 ps
budget margin, output latest / earliest                                                          93.0 / 14.3 ps              122.9 / 11.7 ps
synthesized / placed cells               15,454 / 18,227             15,486 / 18,143             20,800 / 38,260             20,826 / 39,133
cell area                                2,965.8 um2                 2,969.1 um2                 6,177.0 um2                 6,278.8 um2
SLVT cells                               0.61%                       82 (0.45%)                  1,481 (3.87%)               5,511 (14.08%)
SLVT over the design                                                                             1.29%                       3.35%
delay cells                              1,720                       1,544                       1,721                       1,964
clock buffers                            256                         272                         1,878                       1,901
standard-cell leakage (TT)               21.0 uW                     21.3 uW                     82.3 uW                     142.7 uW
full-load power (TT, sign-off)           11.86 mW                    13.02 mW                    125.4 mW                    138.8 mW
idle power over full load (whole)                                                                8.20%                       8.54%
static IR drop                           0.35%                       0.38%                       1.06%                       1.16%
utilization                              52.7%                       52.7%
=======================================  ==========================  ==========================  ==========================  ==========================

Power follows the clock: the bank's 13.02 mW is 1.098 times release 1.3's, the SRAMs' share (8.24 mW of it in
the bank's sign-off) included. The top's leakage grew 73% with its SLVT cells and the idle share by 0.34
points. IR drop stays inside the grade's shares (0.5% bank, 1.5% top).

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - release 2.0
   * - check-scan-bank, check-scan-top
     - 14 chains of 385 to 386 flops in the bank, 132 of 197 to 386 in the design, each shifts a pattern in
       exactly its length
   * - check-xprop-bank, check-xprop-top
     - no unknown output after reset (300 and 400 idle cycles)
   * - check-flat-timing
     - func setup +19.0 ps SS, hold +16.7 ps SS and +3.9 ps FF; shift setup +336.4 ps SS, hold +8.6 ps FF
   * - check-port-budgets
     - every copy within: inputs 37.3 to 537.5 ps, outputs -13.3 to 497.1 ps
   * - check-idle-power
     - 8.54% of full load (7.669 of 89.761 mW standard-cell power); every bank clock still when idle
   * - check-slvt
     - 3.35% (bank 0.45%, top 14.08%)
   * - check-utilization
     - bank 52.7%, channels 7.56 um, die 1.543:1

Function figures are those of release 1.3's testbench, which is locked: probe latency 7 cycles with spread 0,
1000 stores, 998 drains, 2000 probes and 1000 checks per 1000 cycles, ``drain_wait`` 36 (bound 37) and
``forward_wait`` 93 (bound 178). Mutants: the bank catches 28 of 30 and 20 of 20 control mutants, the top 29 of
30 and 17 of 20 (survivors 5, 93, 96 and 104, the equivalent and power-only ones of release 1.3).

Slack left
----------

The top keeps 19.0 ps at SS, so the grade has about 2% of its period left. The class that limits a faster
grade is the south inputs (probe addresses to the probe select, check addresses to the check registers). Their
port wires of 106 to 109 um are still bare because the flow buffers only wires over 150 um, and buffering them is
worth about 70 ps (DR-35). Next come the bank's reset pin budget (+54.2 ps in the bank) and the east drain
ready. A faster grade would also have to keep hold at FF above 0 on the paths that SLVT made fast, which is
5.1 ps at the top now.

Release bars
------------

``signoff run signoff/vwb_bank.toml --release`` and then ``signoff run signoff/kalix_vwb.toml --release`` ran
one after the other on the same databases, after ``make signoff`` had ended, and both passed (about 9 and 30
minutes). The record check found every figure within its tolerance of the recorded ones::

    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS vwb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS kalix_vwb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not checked: the TT corner of release 1.3 (not recorded then), and the shift mode at TT in flat timing.


Release 1.3
===========

Release 1.3 is commit 0c8f873: release 1.2's design with ECO 1 of the bank (runs/eco1.rst), a functional ECO
that bounds a committed line's wait for its drain reads (DR-26). Release 1.2's RTL, testbench, constraints, flow
scripts and design descriptions are unchanged, so the build rebuilt release 1.2's databases first. It was built
from a clean clone with an empty build/ at /work/release13, beside the locked copy that ``signoff lock``
compares, by one ``make signoff`` (the flow's steps at 8 threads on 15 cores): release 1.2's bank and top from RTL
to GDS, the ECO on the routed bank with its final stage, GDS and views, the top's GDS with the ECO'd bank, the
sign-off command on ``vwb_bank_eco1`` and then ``kalix_vwb_eco1`` with ``--record``, the hand-off views of the
ECO'd design and every project check on the ECO'd databases. Then ``signoff run signoff/NAME.toml --release``
ran on both ECO configurations on the same databases. The bank of this build is run bank-50 and the top run
top-51 in the run table.

``make signoff`` ended with exit status 0 after 3 h 30 min: the sign-off command passed at the bank and then at
the top with ``--record``, the hand-off check passed, and every check of the project passed on the ECO'd
databases. Release 1.3 is signed off by this run. Both levels passed again with ``--release`` on the same databases: the bank
(30 checks, 22.8 min, run alongside the top's record run) and the top (31 checks, 63.6 min, started once its
record run had passed and run alongside the hand-off views and the project's checks); the record check found every
figure within 2% of the recorded ones (28 of 28 at the top)::

    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS kalix_vwb_eco1: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - project check (``make eco1-own-checks``)
     - release 1.3
   * - check-scan-bank, check-scan-top
     - 14 chains of 385 to 389 flops in the bank, 132 of 197 to 389 in the design, each shifts a pattern in
       exactly its length
   * - check-xprop-bank, check-xprop-top
     - no unknown output after reset (300 and 400 idle cycles)
   * - check-flat-timing
     - func setup +45.7 ps SS, hold +15.8 ps SS and +4.6 ps FF; shift setup +446.8 ps SS, hold +6.5 ps FF
   * - check-port-budgets
     - every copy within: inputs 25.5 to 593.2 ps, outputs -10.7 to 557.0 ps
   * - check-idle-power
     - 8.20% of full load (6.507 of 79.357 mW standard-cell power); every bank clock still when idle
   * - check-slvt
     - 1.29% (bank 0.61%, top 3.87%)
   * - check-utilization
     - bank 52.7%, channels 7.56 um, die 1.543:1

Thin figures (within 5 ps) and whether this release widened or narrowed them:

- Bank hold at FF, +4.3 ps on inputs (narrowed from +4.6, cause below; the shift path that limited release 1.2
  stays +4.6 ps).
- Flat func hold at FF, +4.6 ps (unchanged).
- The input-earliest budget end, 25.5 ps against 20 ps at bank 0, 5.5 ps (unchanged).
- No other figure is within 5 ps; the top's hold at FF is +5.7 ps (unchanged) and flat shift hold at FF +6.5 ps
  (unchanged).

Rebuilt start
-------------

The bank's final DEF equals release 1.2's byte for byte (the same flow on the same inputs at the same thread
count). The top's ECO found what release 1.2's found: four slew drivers made stronger, router faults cleared in
five rounds, and in round 4 the same fault at the port buffer ``output1344`` came back, so the ECO's cell move
fired and moved it, as in release 1.2's build. The top then passed with hold +16.9 ps (slow) and +1.0 ps (fast)
and setup +47.8 ps on the flow's extraction with the budget views, as in release 1.2.

Bank
----

The ECO added 27 cells (25 from the netlist change, 2 slew buffers), removed one inverter, moved and resized no
start cell, and left no router violation; the sign-off's frozen check counts 48 nets rerouted. Its figures are
those of the dev runs in runs/eco1.rst, to the last digit. Signed off with ``--record``::

    PASS  frozen       6 of 6 items passed, 162 s
    PASS  bench        15 of 15 items passed, 934 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS vwb_bank_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Worst paths at their corners:

- Setup at SS: ``st_valid`` to ``st_valid_q``, +67.4 ps (+67.6 in release 1.2), limited as in release 1.2 by the
  740 ps input budget and the delay cell that serves as the port buffer.
- Hold at FF: ``st_data[104]`` to ``st_data_q[104]``, +4.3 ps. Release 1.2's worst, the shift path from
  ``u_queue.g_line[0].data[430]`` to ``u_queue.g_line[3].data[421]``, is unchanged at +4.6 ps. The inputs read
  0.8 ps less because the sign-off's reference register for the bank's inputs moved from
  ``u_drain.dr_data[216]`` (108.0 ps at FF) to ``u_drain.fill_tag[20]`` (107.2 ps) when the four new flops moved
  the mean clock arrival by 0.02 ps. No cell or wire of these paths changed.

Top
---

The top's database is release 1.2's (its DEF copied beside the GDS with the ECO'd bank). Its sign-off reads the
ECO'd bank's views and GDS, and its levels check the bank's passing run. Signed off with ``--record``::

    PASS  mutants      2 of 2 items passed, 2978 s
    PASS  routing      6 of 6 items passed, 3430 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS kalix_vwb_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +45.7 ps at SS, hold +18.5 ps at SS and +5.7 ps at FF, IR drop 1.06%: release 1.2's figures, since neither
the top's layout nor the bank's pins and view arcs that it times moved beyond the views' rounding (the mean clock
arrival of the bank's view moved from 195.63 to 195.65 ps at SS). Its worst paths are release 1.2's: setup at SS
from ``sc_addr[2]`` to ``u_epoch_mgr.bank_sc_valid[7]`` (+45.7 ps, limited by the 450 ps input budget of the south
edge and the address compare), hold at FF from ``pr1_addr[9]`` to ``u_probe_xbar.request_tag[31]`` (+5.7 ps, at
the ECO's margin, which pads real misses only).

The mutation check of this build drew ``u_bank2.u_drain.read_urgent`` stuck at 0 and it survived (16 of 20 control
mutants caught, the bar 14), because this commit's ``+test=drain_bound`` drove bank 5 only. Commit a362539 walks
the test over all eight banks; on it the same check catches that mutant (CI of a362539: 17 of 20, survivors 5, 93,
96 and 104, the power-only and equivalent ones of release 1.2). Its bench figures (``forward_wait`` 93 against 83)
are renewed in runs/signoff.csv with ``--only bench --record``.

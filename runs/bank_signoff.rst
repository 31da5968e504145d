Bank sign-off
=============

The routed bank was signed off with ``signoff run signoff/vwb_bank.toml -j 8`` on the layout of run bank-13
(RTL of 15:16, 5,385 flops), and the checks of the layout were run again on each later layout with
``--only`` into ``build/signoff/vwb_bank.layout``. The last of these runs is on bank-16 (RTL of 15:36,
5,397 flops, which the change of ``rtl/vwb_pkg.sv`` at 16:31 leaves as it was), the layout that
``make signoff-bank`` builds now.

Whole run
---------

The whole run took 18 minutes. Every check of the layout passed but one, and the function checks failed
on the testbench's own runs:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 218 s
    PASS  lvs          7 of 7 items passed, 240 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256
    PASS  routing      6 of 6 items passed, 613 s
    PASS  clocks       10 of 10 items passed, 1022 s
    PASS  drc          3 of 3 items passed, 1105 s
            note: 15724 markers lie in 10 rules that stock blocks break too, and are not judged
    FAIL  electrical   12 of 13 items passed, 209 s
            fail port_buffers: 17 ports meet logic with no buffer or pad between: dr_done, ep_commit_valid, ...
    FAIL  bench        0 of 11 items passed, 788 s
            fail run/test=workload: BENCH FAIL 2 errors in test workload, after: ERROR cycle 4: probe 0 shows
            MISS with data 00000000000000000000000000000000 while the ports are closed (reported once a reset)
    FAIL  design       13 of 14 items passed, 85 s
            fail files: 1 named files do not exist: model/vwb_ref.py
    ERROR power        0 of 1 items passed, 797 s
            error run: the workload test=workload fails on the final netlist: BENCH FAIL 2 errors ...
    SIGNOFF FAIL vwb_bank (not signed off): 19 passed; failed: design, bench, coverage, mutants, gatesim,
            power, ir, electrical, record

Its figures: setup slack 151.6 ps at SS, hold slack 3.9 ps at FF (14.8 at SS), clock skew 17.6 ps, port
skew 9.0 ps, clock slew 43.9 ps at TT (limit 60), 15,724 stock DRC markers and no other.

Port buffers
------------

The sign-off wants a buffer or a pad at each port that switches. Most inputs had a hold cell in front of
their register, which counts as a buffer, but 17 ports met a gate or a flop directly. The tree stage now
buffers every such port (see the routing record), and ``electrical`` passes:

.. code-block:: text

    PASS  electrical   13 of 13 items passed, 253 s
            note: neither Liberty nor the SDC limits fanout

Layout checks of the final layout
---------------------------------

Run bank-15 added a pair of M5 straps west of the SRAM against the static drop and a hold margin of 12 ps
on global routes. Its checks failed on one hold path, which the flow read at +0.7 ps:

.. code-block:: text

    FAIL  slack        30 of 36 items passed, 243 s
            fail hold/func/FF: -0.005859 ns (at least 0), scan_in[3] to st_data_q[31]$_DFF_P_/SI;
                 1 of 16496 endpoints miss, by 0.005859 ns in all

The sign-off counts the input's budget from another reference register, 7 ps earlier at FF. Run bank-16
repairs hold on the extracted wires with a margin of 10 ps (stage ``9_eco``, see the routing record). All
17 checks that were run pass:

.. code-block:: text

    PASS  electrical   13 of 13 items passed, 322 s
    PASS  slack        36 of 36 items passed, 324 s
    PASS  routing      6 of 6 items passed, 400 s
    PASS  lvs          7 of 7 items passed, 240 s
    PASS  drc          3 of 3 items passed, 951 s
            note: 16287 markers lie in 10 rules that stock blocks break too, and are not judged
    PASS  clocks       10 of 10 items passed, 953 s
    SIGNOFF PARTIAL vwb_bank (not signed off): 17 passed; not run: lock, design, bench, coverage, mutants,
            gatesim, rtl, crossings, ...

=====================  =============  =============
Sign-off figure        bank-13        bank-16
=====================  =============  =============
Setup slack SS         +151.6 ps      +130.5 ps
Hold slack FF / SS     +3.9 / +14.8   +8.4 / +27.7
Clock skew             17.6 ps        20.7 ps
Port skew (limit 50)   9.0 ps         13.4 ps
Clock slew TT (60)     43.9 ps        42.3 ps
Placed cells           18,228         19,076
Utilization            55.2%          55.8%
DRC markers            0              0
=====================  =============  =============

Whole run on the final layout
-----------------------------

A second whole run, ``signoff run signoff/vwb_bank.toml -j 6`` (commit 34bf989, layout bank-16, bench with
the model cases), gave ``SIGNOFF FAIL`` with 26 checks passed and two failed:

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed      (0.35%, 2.45 mV, limit 0.4%)
    PASS  power        3 of 3 items passed      (12.17 mW, of which the SRAM 7.51 mW)
    PASS  mutants      2 of 2 items passed      (27 of 30, 20 of 20 in control logic)
    PASS  coverage     3 of 3 items passed
    PASS  drc          3 of 3 items passed      (16,287 markers in rules that stock blocks break too)
    FAIL  gatesim      20 of 22 items passed
            fail synth/test=resets: fails from seed2: ... testbench: probe tagged with an epoch whose commit
            is in the commit pipeline
    ERROR record       runs/signoff.csv has no row for vwb_bank

The gate-level failure was the bench's own stimulus: its reset case sent a probe with the code of a commit
still waiting, which the interface forbids the core. After the bench's fix (commit 180e6ea) a run of
``--only gatesim`` passes every run on both netlists from every start. ``record`` needs a whole run with
``--record``, which has not been made yet.

Figures of this run: setup slack +130.5 ps at SS, hold slack +8.4 ps at FF, clock skew 20.7 ps, port skew
13.4 ps, clock slew 42.3 ps at TT, utilisation 55.8%, 19,076 placed cells, die 9,057 um2.

Signed-off run
--------------

After the bench's fix, signoff run signoff/vwb_bank.toml -j 12 --record on commit dcabde9 (the same layout,
bank-16) gave:

.. code-block:: text

    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vwb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Open items of the first run (all settled since)
-----------------------------------------------

- ``bench``, ``coverage``, ``mutants`` and ``gatesim`` fail on the testbench: every run of
  ``kalix_vwb_tb`` reports probe 0 showing MISS while the ports are closed, on the RTL as well as on both
  netlists. They belong to the RTL and the testbench.
- ``design`` fails because ``model/vwb_ref.py``, named in ``designs/vwb_bank.json``, does not exist yet.
- ``power`` and ``ir`` cannot run while the workload fails. Our own estimate of the drop is 0.30% on VDD
  and 0.33% on VSS, against the bank's 0.4%.
- ``record`` needs a row of ``runs/signoff.csv``, written by a run with ``--record``.
- The rtl and crossings checks were not run again on bank-16. Both passed in the whole run, on a netlist
  from the same flow.

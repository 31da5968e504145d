# kalix-vwb

kalix-vwb is the versioned tile-store buffer of one matrix coprocessor in a server CPU. It keeps each 64-byte
line that the matrix unit writes speculatively under an epoch as a new version until the core commits the epoch,
forwards buffered data to the core's load probes, answers its store checks, rolls back an epoch and every younger
one on a conflict, and drains committed lines to L2. It is built in ASAP7 at SS (0.63 V, 100 C) as eight
copies of one hardened bank partition (`vwb_bank`, one fakeram7_64x256 each) around a top-level crossbar
(`kalix_vwb`). Release 1.3 is the signed-off part at 1.0 GHz. The main branch builds the 1.1 GHz speed grade
(`clk` 0.909 ns, release 2.0 when signed off): the same function, outline and pins, with ECO 1 of release 1.3
(drain reads that have waited outrank line writes; interface specification, section ECO 1) folded into the RTL.
Specification: doc/plan.rst (floorplan, clocking, partition budgets), doc/interface.rst (ports, registers,
ordering), doc/design_review.rst (review table); integration notes: doc/integration.rst.

![top level: eight bank copies around the spine and the crossbar column](doc/images/kalix_vwb.png)

## Targets and results

Figures come from release 1.3: one `make signoff` in a clean clone of commit 0c8f873 with an empty build/ (runs
bank-50 and top-51 in runs/runs.csv; runs/release-1.3.rst). It rebuilt release 1.2's databases from RTL to GDS,
applied ECO 1 to the routed bank, ran the sign-off command on both ECO configurations with `--record` (the bank,
then the top), wrote the hand-off views of the ECO'd design and ran the project's own checks (checks/) on the
ECO'd databases. SRAM figures rest on the abstract, typical-only fakeram7_64x256 views and are estimates.

| target (specification) | measured (release 1.3) | where |
|---|---|---|
| 1.0 GHz at SS with 5% OCV, 30 ps uncertainty | bank +67.4 ps setup; top +45.7 ps setup | sign-off, slack |
| hold at SS and FF | bank +7.6 ps (SS), +4.3 ps (FF); top +18.5 ps (SS), +5.7 ps (FF) | sign-off, slack |
| flat timing across both levels, extracted parasitics | func setup +45.7 ps (SS), hold +15.8 ps (SS) and +4.6 ps (FF); shift setup +446.8 ps (SS), hold +6.5 ps (FF) | check-flat-timing |
| partition port budgets for every copy (inputs 20 to 740 ps, outputs -25 to 650 ps) | every copy within: inputs take 25.5 to 593.2 ps, outputs -10.7 to 557.0 ps (thinnest ends: bank 0 `st_data[473]` 5.5 ps over its input minimum, bank 1 `dr_data[238]` 14.3 ps over its output minimum) | check-port-budgets |
| drain of a committed line bounded under every stream (ECO 1) | `drain_wait` 36 cycles (bound 37), `forward_wait` 83 (bound 178) under a conflict stream with probes at the retry-run limit | bench `+test=drain_bound`, sign-off goals |
| probe response 7 cycles, equal for every bank | 7 cycles, spread 0 | bench workload, RTL and both netlists |
| one line in and one out per cycle, two probes and one check per cycle | 1000 stores, 998 drains, 2000 probes, 1000 checks per 1000 cycles (goals 990, 990, 1980, 990) | bench workload |
| idle power at most 15% of full load | 8.20% of full load (typical corner, the nets between the levels whole); every bank clock still when idle | check-idle-power, routed netlists |
| SLVT at most 25% of cells | 1.29% (bank 0.61%, top 3.87%) | check-slvt, final netlists |
| static IR drop within 2% per rail (0.4% bank, 1.6% top) | bank 0.35%; top 1.06% | sign-off, ir |
| scan chains of at most 400 flops, inside one partition | 132 chains of 197 to 389 flops, each within one partition; every chain shifts a pattern in exactly its length | check-scan-bank, check-scan-top |
| 52% partition utilization, channels of at most 12 um | bank 52.7% (band 50 to 54); channels 7.56 um | check-utilization |
| frozen outline: die 112,960 um2, bank 9,057 um2 | die 417.528 x 270.540 um = 112,958 um2 (1.54:1); bank 92.664 x 97.740 um = 9,057 um2 | sign-off, goals |
| size | bank 15,454 synthesized and 18,227 placed cells, top 20,800 and 38,260; 144,291 in all at `VERSIONS` = 32 (plan corrected from 192,000) | sign-off, size |
| ECO 1 on the signed-off bank | 27 cells added, 1 removed, no start cell moved or resized; pins, pin order and outline kept | sign-off, frozen and goals |
| mutants | bank 28 of 30 and 20 of 20 in control; top 29 of 30 and 17 of 20 (commit a362539; the release build's top 16 of 20, see Status) | sign-off, mutants |
| coverage | 100% of lines and branches at both levels, the new logic included; two ring-slave branches excluded with their reason | sign-off, coverage |

## Status

Release 1.3 remains the signed-off part, at 1.0 GHz. Its figures above come from its own commit; the main branch
no longer builds it (see Releases).

The 1.1 GHz speed grade (release 2.0) is in progress and not signed off. Landed so far: the locked limits of
the grade (`clk` 0.909 ns, 5.5 mW per SRAM, static drop 0.5% bank and 1.5% top; `signoff lock` passes), ECO 1
folded into rtl/, the locked testbench with its drain-bound run, the drain bounds as goals of both levels, and
every constraint that stands for one core cycle moved to 909 ps (clock, reset bound, ring crossing, functional
scan budgets). Open: the partition budgets for 909 ps (provisional 655 and 592 ps in the bank's constraints),
the timing gap of release 1.3's databases by class of path, the grade's plan and its review, the layout of both
levels at 0.909 ns, and release 2.0's `make signoff`.

Release 1.3's deviations and known weaknesses, carried into the grade unless it says otherwise:

- The top's frozen table compares its ports, netlist and clock tree with release 1.2's top netlist, not its
  placement and wiring: the sign-off refuses a start DEF equal to the final one ("frozen.start is the final
  layout itself"), and the ECO leaves the top's database as it is, so its DEF is release 1.2's file, copied.
- The release build's mutation check at the top drew `u_bank2.u_drain.read_urgent` stuck at 0, which survived
  because that commit's `+test=drain_bound` drove bank 5 only (16 of 20 control mutants, the bar 14). Commit
  a362539 walks the test over all eight banks and catches it; its bench figures are renewed in runs/signoff.csv.
  Release 1.3's databases are unchanged by it.
- No bench test drains several banks at once under the conflict stream, so the drain figure with every bank offering
  (43 cycles, DR-27) rests on the specification's derivation alone.
- Two mutants of the new logic survive by hand: the count's increment without `!read_grant` moves one drain a
  cycle earlier inside every bound, which the bench does not fix to the cycle, and the count's reset, which
  `drain_start` makes redundant at the pins (runs/eco1.rst).
- The bank's hold at FF reads +4.3 ps (+4.6 in release 1.2) on input paths, because the sign-off's reference
  register for the bank's inputs moved to one 0.8 ps earlier with the four new flops; no path changed.
- The RTL patch was written from the specification before the review, which found no fault in it; the review's
  corrections went into the specification (DR-27, DR-28).
- Carried from release 1.2: two control mutants that change only power (top 96 and 103, numbered 96 and 104
  in the ECO configuration) and four equivalent survivors (bank 17 and 26, 27 in the ECO configuration, top 5 and 93); hold thin at FF (top +5.7 ps, bank shift path +4.6 ps) since the ECO
  pads only real misses; the thinnest budget end, an input's earliest arrival 5.5 ps over its 20 ps at bank 0; the
  budget view's setup check at bank inputs stricter than the budgets (over 100 ps left); the top's tree of 1,878
  buffers; the top ECO's move of a cell under a recurring fault, which fired again on `output1344` in release 1.3's build
  and has run only in release builds; some time
  limits of the bench are its own (a write within 400 cycles, a replay within 64).

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command's function checks (`lock,design,bench,mutants`, and coverage at the top) at both
levels, the bank flow through global placement with its checks and the equivalence of the stitched netlist with
the RTL, the early sign-off of both levels, and the floorplan and scan check. Other targets:

| command | what it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each (with `--record`), the hand-off views and the project's own checks on the same databases |
| `make handoff` | the hand-off views of both levels into build/handoff/ (GDS, LEF, Liberty per corner, netlists, SPEF, SDC) |
| `make bench-run` | every run of the testbench in Verilator (logs in build/tb/) |
| `make model` | the two Murphi models and the reference model's self-test (outside CI; needs rumur) |
| `make model-cases` | each adopted protocol rule switched off in turn, each must give its counterexample |
| `make bank-place`, `make bank-final`, `make bank-views` | bank partition to placement, to GDS, views for the top |
| `make top-place`, `make top-final`, `make top-shift` | top level to placement, to GDS, the final layout timed in the shift mode |
| `make signoff-bank`, `make signoff-top` | rebuild a level from a clean checkout and run the sign-off command |
| `make census` | every delay cell of both final layouts by the class of path it serves, with that path's hold window, and each level's standard-cell leakage (build/census/) |
| `make check-*`, `make check-selftests` | the project's own checks and their self-tests (checks/checks.mk) |

Tools needed: the sign-off command `signoff` (which judges every level; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts' ASAP7 platform ($FLOW_HOME), OpenROAD and its timer `sta`, KLayout, Verilator, Python 3
and, for the models, rumur; [tools/README.rst](tools/README.rst) lists the synthesis, layout, simulation and
equivalence tools, their versions and the step each runs. `make signoff` took 3 h 11 min on 15 cores (release
1.2). build/ holds every result and is not committed; make rebuilds each result from committed files and redoes
a stage only when its inputs' content changes.

## Repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; `vwb_pkg` holds the sizes (`VERSIONS` = 32) |
| tb/ | self-checking top-level testbench; tb/models/ the SRAM's behavioural model |
| model/ | Murphi protocol models and the Python reference model |
| constraints/ | SDC of both levels, by mode, clock and interface |
| eco/ | the scripts of a layout ECO on the routed bank (target netlist, layout change), kept for the next ECO |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, ECO, view and hand-off scripts of both levels; flow/bank/pins.csv holds the bank's frozen pin places |
| tools/ | the make include, synthesis script, hooks and notes of the synthesis, layout, simulation and equivalence tools |
| checks/ | the project's own checks of what the sign-off command does not measure |
| signoff/ | sign-off configurations, locked limits and the list of open items |
| designs/ | design descriptions of both levels for the sign-off command |
| runs/ | the run table (runs.csv), the sign-off figures (signoff.csv) and records of the runs that decided something |
| doc/ | specification, interface, review table, integration notes and the layout pictures |

## Releases

Each release builds in a fresh clone with an empty build/ (the stages' stamps name the flow that built them):

- Release 1.3: commit 0c8f873, runs/release-1.3.rst and runs/eco1.rst; `git checkout 0c8f873 && make signoff` (signed off at 1.0 GHz; its make signoff rebuilds release 1.2's databases and applies ECO 1).
- Release 1.2: commit 1d12da9, runs/release-1.2.rst; `git checkout 1d12da9 && make signoff` (signed off).
- Release 1.1: commit 9fa8a7d, runs/release-1.1.rst; `git checkout 9fa8a7d && make signoff` (exits 2 in the scan checks' trace, a fault of the check fixed by commit 40f5e52).
- Release 1.0: commit 78d9a54, runs/release-1.0.rst; `git checkout 78d9a54 && make signoff` (exits 2: bank utilization 55.1%).

# kalix-vwb

kalix-vwb is the versioned tile-store buffer of one matrix coprocessor in a server CPU. It keeps each 64-byte
line that the matrix unit writes speculatively under an epoch as a new version until the core commits the epoch,
forwards buffered data to the core's load probes, answers its store checks, rolls back an epoch and every younger
one on a conflict, and drains committed lines to L2. It is built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C) as
eight copies of one hardened bank partition (`vwb_bank`, one fakeram7_64x256 each) around a top-level crossbar
(`kalix_vwb`). Specification: doc/plan.rst (floorplan, clocking, partition budgets), doc/interface.rst (ports,
registers, ordering), doc/design_review.rst (review table); integration notes: doc/integration.rst.

![top level: eight bank copies around the spine and the crossbar column](doc/images/kalix_vwb.png)

## Targets and results

Figures come from release 1.2: one `make signoff` in a clean clone of commit 1d12da9 with an empty build/ (runs
bank-47 and top-49 in runs/runs.csv; runs/release-1.2.rst): both levels from RTL to GDS, the sign-off command with
`--record` at the bank and then the top, the hand-off views and the project's own checks (checks/) on the same
routed databases. SRAM figures rest on the abstract, typical-only fakeram7_64x256 views and are estimates.

| target (specification) | measured (release 1.2) | where |
|---|---|---|
| 1.0 GHz at SS with 5% OCV, 30 ps uncertainty | bank +67.6 ps setup; top +45.7 ps setup | sign-off, slack |
| hold at SS and FF | bank +7.7 ps (SS), +4.6 ps (FF); top +18.5 ps (SS), +5.7 ps (FF) | sign-off, slack |
| flat timing across both levels, extracted parasitics | func setup +45.7 ps (SS), hold +15.8 ps (SS) and +4.6 ps (FF); shift setup +446.8 ps (SS), hold +6.5 ps (FF) | check-flat-timing |
| partition port budgets for every copy (inputs 20 to 740 ps, outputs -25 to 650 ps) | every copy within: inputs take 25.5 to 593.2 ps, outputs -10.7 to 557.0 ps (thinnest ends: bank 0 `st_data[473]` 5.5 ps over its input minimum, bank 1 `dr_data[238]` 14.3 ps over its output minimum) | check-port-budgets |
| probe response 7 cycles, equal for every bank | 7 cycles, spread 0 | bench workload, RTL and both netlists |
| one line in and one out per cycle, two probes and one check per cycle | 1000 stores, 998 drains, 2000 probes, 1000 checks per 1000 cycles (goals 990, 990, 1980, 990) | bench workload |
| idle power at most 15% of full load | 8.21% (6.507 of 79.248 mW standard-cell power, typical corner, the nets between the levels whole); every bank clock still when idle | check-idle-power, routed netlists |
| SLVT at most 25% of cells | 1.27% (bank 0.58%, top 3.87%) | check-slvt, final netlists |
| static IR drop within 2% per rail (0.4% bank, 1.6% top) | bank 0.35%; top 1.06% (7.4 mV) | sign-off, ir |
| scan chains of at most 400 flops, inside one partition | 132 chains of 197 to 386 flops, each within one partition; every chain shifts a pattern in exactly its length | check-scan-bank, check-scan-top |
| 52% partition utilization, channels of at most 12 um | bank 52.6% (band 50 to 54); channels 7.56 um | check-utilization |
| frozen outline: die 112,960 um2, bank 9,057 um2 | die 417.528 x 270.540 um = 112,958 um2 (1.54:1); bank 92.664 x 97.740 um = 9,057 um2 | sign-off, goals |
| size | bank 15,410 synthesized and 18,201 placed cells, top 20,800 and 38,260; 143,939 in all at `VERSIONS` = 32 (plan corrected from 192,000) | sign-off, size |
| mutants | bank 28 of 30 and 20 of 20 in control; top 29 of 30 and 17 of 20 | sign-off, mutants |
| coverage | 100% of lines and branches at both levels, two ring-slave branches excluded with their reason | sign-off, coverage |

## Status

Release 1.2 is **signed off**: its one `make signoff` of a clean clone passed whole (exit 0: SIGNOFF PASS at the
bank, then the top with `--record`; the hand-off check; every project check); both levels passed again with
`--release`, the record check finding every figure within 2% of runs/signoff.csv (25 of 25 at the bank, 26 of 26
at the top); every target is met on the same databases. A first build (commit e137afc) failed on one router fault
left at the top; 1d12da9 fixed it and the whole run was repeated. Open items: none (signoff/pending is empty).

Known weaknesses:

- Two control mutants survive that change only power (top 96 and 103: a bank clock gate held open); the bench
  sees only the pins (the sign-off's design check bars references into the design), so check-idle-power holds the
  rule on the routed netlists. Four equivalent survivors no test can observe: bank 17 (a sequence distance of 3,
  which the bench asserts never occurs), bank 26 (`busy` low a cycle under a running hold counter), top 5 (a drain
  register without reset, loading a grant reset already holds low), top 93 (`st_credit` never high without `busy`).
- Hold is thin at FF: the top's worst end is +5.7 ps (+7.8 ps in release 1.1, when the ECO kept 10 ps for the
  difference between the two extractions), as its ECO now pads only real misses, flow and sign-off reading hold
  alike on one SPEF (runs/extraction-1.2.rst). The bank keeps +4.6 ps, as in release 1.1; its route stage still
  pads ends in hand (754 delay cells for 292 ends).
- The thinnest budget end is an input's earliest arrival, 5.5 ps over its 20 ps at bank 0 (7.6 ps in release
  1.1). The ECO pads only ends that miss the budget view's 20 ps, whose hold check at the bank's pin reads about
  5 ps stricter than flat timing, so such an end keeps about that much in flat timing.
- The budget view asks more of the top than the budgets at the bank inputs: its setup check counts the capturing
  clock at the bank's pin with the top tree's early derate, so the latest inputs keep over 100 ps inside their
  740 ps. A load lighter than the bank's 5 fF makes an output earlier than its budget in the view (the
  pessimistic side for hold).
- The top's clock tree has 1,878 buffers (1,251 in release 1.1), built from the placement the budget views gave;
  with the real views on the same placement the tree builder built the same tree (run top-43).
- The ECO's move of a cell under a fault that comes back has run only twice: in release 1.2's own build
  (`output1344`) and on the database of the failed first build.
- Some time limits of the bench are its own (a write within 400 cycles, a replay within 64), and with repeated
  rollbacks a drain read has no bound, because line writes outrank it (DR-26).

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command's function checks (`lock,design,bench,mutants`, and coverage at the top) at both
levels, the bank flow through global placement with its checks and the equivalence of the stitched netlist with
the RTL, the early sign-off of both levels, and the floorplan and scan check. Other targets:

| command | what it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command at the bank and then the top (with `--record`), the hand-off views and the project's own checks |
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
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, ECO, view and hand-off scripts of both levels; flow/bank/pins.csv holds the bank's frozen pin places |
| tools/ | the make include, synthesis script, hooks and notes of the synthesis, layout, simulation and equivalence tools |
| checks/ | the project's own checks of what the sign-off command does not measure |
| signoff/ | sign-off configurations, locked limits and the list of open items |
| designs/ | design descriptions of both levels for the sign-off command |
| runs/ | the run table (runs.csv), the sign-off figures (signoff.csv) and records of the runs that decided something |
| doc/ | specification, interface, review table, integration notes and the layout pictures |

## Releases

Each release builds in a fresh clone with an empty build/ (the stages' stamps name the flow that built them):

- Release 1.2: commit 1d12da9, runs/release-1.2.rst; `git checkout 1d12da9 && make signoff` (signed off).
- Release 1.1: commit 9fa8a7d, runs/release-1.1.rst; `git checkout 9fa8a7d && make signoff` (exits 2 in the scan checks' trace, a fault of the check fixed by commit 40f5e52).
- Release 1.0: commit 78d9a54, runs/release-1.0.rst; `git checkout 78d9a54 && make signoff` (exits 2: bank utilization 55.1%).

# kalix-vwb

kalix-vwb is the versioned tile-store buffer of one matrix coprocessor in a server CPU. It keeps each 64-byte
line that the matrix unit writes speculatively under an epoch as a new version until the core commits the epoch,
forwards buffered data to the core's load probes, answers its store checks, rolls back an epoch and every younger
one on a conflict, and drains committed lines to L2. It is built in ASAP7 at SS (0.63 V, 100 C) as eight
copies of one hardened bank partition (`vwb_bank`, one fakeram7_64x256 each) around a top-level crossbar
(`kalix_vwb`). Release 2.0 is the signed-off part at 1.1 GHz (`clk` 0.909 ns), the speed grade of release 1.3
(signed off at 1.0 GHz): the same function, outline and pins, with ECO 1 of release 1.3 (drain reads that have
waited outrank line writes; interface specification, section ECO 1) folded into the RTL. A database that meets
1.1 GHz also meets 1.0 GHz.
Specification: doc/plan.rst (floorplan, clocking, partition budgets), doc/interface.rst (ports, registers,
ordering), doc/design_review.rst (review table); integration notes: doc/integration.rst.

![top level: eight bank copies around the spine and the crossbar column](doc/images/kalix_vwb.png)

## Targets and results

Figures come from release 2.0: one `make signoff THREADS=6` in a clean clone of commit 613446b with an empty
build/ (runs bank-57 and top-59 in runs/runs.csv; runs/release-2.0.rst). It built both levels from RTL to GDS at
0.909 ns, ran the sign-off command on both with `--record` (the bank, then the top), wrote the hand-off views
and ran the project's own checks (checks/) on the same databases, and exited 0. Both levels then passed with
`--release` on the same databases. SRAM figures rest on the abstract, typical-only fakeram7_64x256 views and
are estimates.

| target (specification) | measured (release 2.0) | where |
|---|---|---|
| 1.1 GHz (0.909 ns) at SS with 5% OCV, 30 ps uncertainty | bank +54.2 ps setup; top +19.0 ps setup | sign-off, slack |
| hold at SS and FF | bank +6.4 ps (SS), +3.9 ps (FF); top +16.8 ps (SS), +5.1 ps (FF) | sign-off, slack |
| flat timing across both levels, extracted parasitics | func setup +19.0 ps (SS), hold +16.7 ps (SS) and +3.9 ps (FF); shift setup +336.4 ps (SS), hold +8.6 ps (FF) | check-flat-timing |
| partition port budgets for every copy (inputs 20 to 655 ps, outputs -25 to 620 ps) | every copy within: inputs take 37.3 to 537.5 ps, outputs -13.3 to 497.1 ps (thinnest ends: bank 0 `st_data[247]` 17.3 ps over its input minimum, bank 6 `dr_data[145]` 11.7 ps over its output minimum) | check-port-budgets |
| drain of a committed line bounded under every stream (ECO 1) | `drain_wait` 36 cycles (bound 37), `forward_wait` 93 (bound 178) | bench `+test=drain_bound`, sign-off goals |
| probe response 7 cycles, equal for every bank | 7 cycles, spread 0 | bench workload, RTL and both netlists |
| one line in and one out per cycle, two probes and one check per cycle | 1000 stores, 998 drains, 2000 probes, 1000 checks per 1000 cycles (goals 990, 990, 1980, 990) | bench workload |
| idle power at most 15% of full load | 8.54% of full load at 0.909 ns (typical corner, the nets between the levels whole); every bank clock still when idle | check-idle-power, routed netlists |
| full-load power, 5.5 mW per SRAM | bank 13.02 mW (8.24 mW of it the SRAM); whole block 138.8 mW | sign-off, power |
| SLVT at most 25% of cells | 3.35% (bank 0.45%, top 14.08%) | check-slvt, final netlists |
| static IR drop within 0.5% bank and 1.5% top | bank 0.38%; top 1.16% | sign-off, ir |
| scan chains of at most 400 flops, inside one partition | 132 chains of 197 to 386 flops, each within one partition; every chain shifts a pattern in exactly its length | check-scan-bank, check-scan-top |
| 52% partition utilization, channels of at most 12 um | bank 52.7% (band 50 to 54); channels 7.56 um | check-utilization |
| frozen outline: die 112,960 um2, bank 9,057 um2 | die 417.528 x 270.540 um = 112,958 um2 (1.54:1); bank 92.664 x 97.740 um = 9,057 um2; the bank's 1,342 pins where flow/bank/pins.csv puts them | sign-off, goals |
| size | bank 15,486 synthesized and 18,143 placed cells, top 20,826 and 39,133; 184,277 placed in all at `VERSIONS` = 32 (plan corrected from 192,000) | sign-off, size |
| mutants | bank 28 of 30 and 20 of 20 in control; top 29 of 30 and 17 of 20 (survivors bank 17 and 27, top 5, 93, 96 and 104, see Status) | sign-off, mutants |
| coverage | 100% of lines and branches at both levels; two ring-slave branches excluded with their reason | sign-off, coverage |

## Status

Release 2.0 (commit 613446b) is signed off at 1.1 GHz by its `make signoff` (exit 0) and passed both levels'
`--release` runs (runs/release-2.0.rst). The figures above are its figures.

Issue 27 (the interface specification and the integration notes) has landed: three false statements are
corrected and thirteen missing rules added, documents only.

Issue 26 (a rollback that repeats forever, and the ring answer reloaded during a core reset) is open. Its RTL
mends, the two new bench cases (each fails on the RTL before the mend and passes after it) and the documents'
rules have landed on main, and every bench run, coverage and the mutant bars pass on them. The layout of the
mended RTL is not yet signed off, so main's `make signoff` builds a design that no release has signed off:

- Run top-60 routed clean but its ECO's detailed route did not close at bank 2's corner of the column.
- With soft keep-outs at the column's south corners (run top-63) the top routed and its ECO closed with no
  violation, but the sign-off failed setup at SS by 6.3 ps on `pr1_addr[16]` to
  `u_probe_xbar.select_stage[14]` (the flow read -3.6 ps), and passed every other check. Keep-outs at all four
  corners (run top-64) missed by 24.9 ps in the flow.
- The ECO now buffers a south input short of setup at its pin, inside the column foot's fence, and keeps 8 ps of
  setup. Run on top-63's routed database alone (run top-67) it read +19.4 ps setup and +8.2 ps hold at FF with
  no router violation. No sign-off of a whole build with it is recorded at this commit.

Open items and known weaknesses:

- Hold at FF is thin inside the bank: +3.9 ps on a shift path of the queue, alone and in flat timing (release
  1.3: +4.3 and +4.6 ps). The top's hold at FF is +5.1 ps (release 1.3: +5.7), on the east drain-ready path that
  the setup repair made SLVT.
- The flow's timer counts the top's inputs from a reference 4.7 ps later at FF than the sign-off's register,
  so the top's ECO pads hold to 8 ps rather than to the sign-off's own reference (run top-58).
- The south port wires under 150 um are bare. The repair met the class at +19.0 ps with SLVT, and the fence of
  the plan was tried and is off (DR-32, DR-35). Buffering these wires is the next lever for a faster grade.
- The top's SLVT share rose from 3.87% to 14.08% and its standard-cell leakage from 82.3 to 142.7 uW, within the
  25% cap and the idle limit (8.54% of full load).
- The build folders of runs bank-55, top-53, top-56 and top-57 were lost with their machine, so their figures
  come from the stage logs read while they ran. Release 1.3's record has no TT slack, so the before-and-after
  table of release 2.0 leaves it out.
- Carried from release 1.3, with the testbench locked and so not worked in the grade: no bench test drains
  several banks at once under the conflict stream, so the drain figure with every bank offering (43 cycles,
  DR-27) rests on the specification's derivation alone; two hand mutants of the drain count survive (the
  increment without `!read_grant`, and the count's reset, runs/eco1.rst).
- Carried from release 1.2: two control mutants that change only power (top 96 and 104) and four equivalent
  survivors (bank 17 and 27, top 5 and 93); the budget view's setup check at bank inputs is stricter than the budgets; the top's
  tree has 1,901 buffers; the top ECO's cell move under a recurring router fault has run only in release builds;
  some time limits of the bench are its own (a write within 400 cycles, a replay within 64).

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
equivalence tools, their versions and the step each runs. `make signoff` took 70 minutes on 15 cores at 6
threads (release 2.0). build/ holds every result and is not committed; make rebuilds each result from committed files and redoes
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

- Release 2.0: commit 613446b, runs/release-2.0.rst; `git checkout 613446b && make signoff THREADS=6` (signed off at 1.1 GHz, 0.909 ns).
- Release 1.3: commit 0c8f873, runs/release-1.3.rst and runs/eco1.rst; `git checkout 0c8f873 && make signoff` (signed off at 1.0 GHz; its make signoff rebuilds release 1.2's databases and applies ECO 1).
- Release 1.2: commit 1d12da9, runs/release-1.2.rst; `git checkout 1d12da9 && make signoff` (signed off).
- Release 1.1: commit 9fa8a7d, runs/release-1.1.rst; `git checkout 9fa8a7d && make signoff` (exits 2 in the scan checks' trace, a fault of the check fixed by commit 40f5e52).
- Release 1.0: commit 78d9a54, runs/release-1.0.rst; `git checkout 78d9a54 && make signoff` (exits 2: bank utilization 55.1%).

# kalix-vwb

kalix-vwb is the versioned tile-store buffer of one matrix coprocessor in a server CPU. It keeps each 64-byte
line that the matrix unit writes speculatively under an epoch as a new version until the core commits the epoch,
forwards buffered data to the core's load probes, answers its store checks, rolls back an epoch and every younger
one on a conflict, and drains committed lines to L2. It is built in ASAP7 at SS (0.63 V, 100 C) as eight
copies of one hardened bank partition (`vwb_bank`, one fakeram7_64x256 each) around a top-level crossbar
(`kalix_vwb`). Release 2.1 is the signed-off part at 1.1 GHz (`clk` 0.909 ns): release 2.0, the speed grade of
release 1.3 with ECO 1 (drain reads that have waited outrank line writes; interface specification, section ECO 1)
in the RTL, with two RTL mends laid out anew. A check is ordered before every store accepted in its own cycle, so
a rollback always leads to progress, and the ring answer holds through a core reset. The outline and pins are
release 2.0's. A database that meets 1.1 GHz also meets 1.0 GHz.
Specification: doc/plan.rst (floorplan, clocking, partition budgets), doc/interface.rst (ports, registers,
ordering), doc/design_review.rst (review table); integration notes: doc/integration.rst.

![top level: eight bank copies around the spine and the crossbar column](doc/images/kalix_vwb.png)

## Targets and results

Figures come from release 2.1: one `make signoff THREADS=6` in a clean clone of commit a33f360 with an empty
build/ (runs bank-62 and top-68 in runs/runs.csv; runs/release-2.1.rst). It built both levels from RTL to GDS at
0.909 ns, ran the sign-off command on both with `--record` (the bank, then the top), wrote the hand-off views
and ran the project's own checks (checks/) on the same databases, and exited 0 after 162 minutes beside other runs. `--release` was not run on
these databases. SRAM figures rest on the abstract, typical-only fakeram7_64x256 views and
are estimates.

| target (specification) | measured (release 2.1) | where |
|---|---|---|
| 1.1 GHz (0.909 ns) at SS with 5% OCV, 30 ps uncertainty | bank +54.2 ps setup; top +15.7 ps setup | sign-off, slack |
| hold at SS and FF | bank +6.4 ps (SS), +3.9 ps (FF); top +22.0 ps (SS), +8.5 ps (FF) | sign-off, slack |
| flat timing across both levels, extracted parasitics | func setup +15.7 ps (SS), hold +16.7 ps (SS) and +3.9 ps (FF); shift setup +351.7 ps (SS), hold +10.0 ps (FF) | check-flat-timing |
| partition port budgets for every copy (inputs 20 to 655 ps, outputs -25 to 620 ps) | every copy within: inputs take 25.6 to 558.5 ps, outputs 2.4 to 511.0 ps (thinnest ends: bank 4 `st_data[484]` 5.6 ps over its input minimum, bank 1 `dr_tag[23]` 27.4 ps over its output minimum) | check-port-budgets |
| drain of a committed line bounded under every stream (ECO 1) | `drain_wait` 36 cycles (bound 37), `forward_wait` 93 (bound 178) | bench `+test=drain_bound`, sign-off goals |
| probe response 7 cycles, equal for every bank | 7 cycles, spread 0 | bench workload, RTL and both netlists |
| one line in and one out per cycle, two probes and one check per cycle | 1000 stores, 998 drains, 2000 probes, 1000 checks per 1000 cycles (goals 990, 990, 1980, 990) | bench workload |
| idle power at most 15% of full load | 8.19% of full load at 0.909 ns (7.440 of 90.876 mW standard-cell power, typical corner, the nets between the levels whole) | check-idle-power, routed netlists |
| full-load power, 5.5 mW per SRAM | bank 13.02 mW (8.24 mW of it the SRAM); whole block 139.6 mW | sign-off, power |
| SLVT at most 25% of cells | 4.35% (bank 0.45%, top 18.76%) | check-slvt, final netlists |
| static IR drop within 0.5% bank and 1.5% top | bank 0.38%; top 1.16% | sign-off, ir |
| scan chains of at most 400 flops, inside one partition | 132 chains of 197 to 386 flops, each within one partition; every chain shifts a pattern in exactly its length | check-scan-bank, check-scan-top |
| 52% partition utilization, channels of at most 12 um | bank 52.7% (band 50 to 54); channels 7.56 um | check-utilization |
| frozen outline: die 112,960 um2, bank 9,057 um2 | die 417.528 x 270.540 um = 112,958 um2 (1.54:1); bank 92.664 x 97.740 um = 9,057 um2; the bank's 1,342 pins where flow/bank/pins.csv puts them | sign-off, goals |
| size | bank 15,486 synthesized and 18,143 placed cells, top 20,811 and 39,266; 184,410 placed in all at `VERSIONS` = 32 (plan corrected from 192,000) | sign-off, size |
| mutants | bank 28 of 30 and 20 of 20 in control; top 29 of 30 and 17 of 20 (survivors bank 17 and 27, top 5, 93, 96 and 104, see Status) | sign-off, mutants |
| coverage | 100% of lines and branches at both levels; two ring-slave branches excluded with their reason | sign-off, coverage |

## Status

Release 2.1 (commit a33f360) is signed off at 1.1 GHz: both levels gave SIGNOFF PASS in its `make signoff`
(runs/release-2.1.rst). Issue 26 has landed: the two RTL mends (a check is ordered before every store accepted
in its own cycle; the ring acknowledge is the answered flag, which the core reset does not clear), the two bench
cases (`held_check_meets_replay` in the rollback run, `ring_read_over_core_reset` in the ring run, each seen to
fail on the RTL before the mend), the rules in the interface specification (Store checks, Rollback and replay,
Requests that meet, Resets) and the integration notes (Core, Ring crossing), and the layout of the mended RTL
with two flow changes that it needed (soft keep-outs at the column's south corners, and the ECO's buffers at
short south inputs with an 8 ps setup margin). Issue 27 has landed: three false statements of the documents
corrected and thirteen missing rules added. Release 2.0 (commit 613446b) stays as it was signed off. The ECO 1
scripts in eco/ are not needed by this layout and run at commit 0c8f873 (release 1.3). signoff/pending is empty.

Open items and known weaknesses:

- Hold at FF is thin inside the bank: +3.9 ps on a shift path of the queue, alone and in flat timing (release
  1.3: +4.3 and +4.6 ps). The top's setup at SS is +15.7 ps on the south probe address class.
- The sign-off read the south inputs' setup 2.7 ps worse than the flow (run top-63), which the ECO's 8 ps setup
  margin covers.
- Issue 26's weaknesses: the locked scoreboard still accepts either order of a check and a store of the same
  cycle, so only `held_check_meets_replay` holds the new order; the ring fault shows only through the
  responder's assertions, since zero-delay simulation takes the answer whole; progress after a rollback rests on
  the core keeping its check through it (integration notes, Core), which nothing enforces; `ring_ack` has no
  reset and is unknown in a four-state simulation until the request is seen low after the ring reset.
- The flow's timer counts the top's inputs from a reference 4.7 ps later at FF than the sign-off's register,
  so the top's ECO pads hold to 8 ps rather than to the sign-off's own reference (run top-58).
- Only the three south inputs that the ECO found short have a buffer at their pin. The other south port wires
  under 150 um are bare, and the fence of the plan was tried and is off (DR-32, DR-35).
- The top's SLVT share rose from 3.87% (release 1.3) to 14.08% (release 2.0) and 18.76% (release 2.1), within the
  25% cap. Release 2.1's leakage census (`make census`) was not run.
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
equivalence tools, their versions and the step each runs. `make signoff` took 162 minutes on 15 cores at 6
threads beside other runs (release 2.1; release 2.0's alone took 70). build/ holds every result and is not committed; make rebuilds each result from committed files and redoes
a stage only when its inputs' content changes.

## Repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; `vwb_pkg` holds the sizes (`VERSIONS` = 32) |
| tb/ | self-checking top-level testbench; tb/models/ the SRAM's behavioural model |
| model/ | Murphi protocol models and the Python reference model |
| constraints/ | SDC of both levels, by mode, clock and interface |
| eco/ | the scripts of a layout ECO on the routed bank (target netlist, layout change), kept for the next ECO; they run at commit 0c8f873 (release 1.3) |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, ECO, view and hand-off scripts of both levels; flow/bank/pins.csv holds the bank's frozen pin places |
| tools/ | the make include, synthesis script, hooks and notes of the synthesis, layout, simulation and equivalence tools |
| checks/ | the project's own checks of what the sign-off command does not measure |
| signoff/ | sign-off configurations, locked limits and the list of open items |
| designs/ | design descriptions of both levels for the sign-off command |
| runs/ | the run table (runs.csv), the sign-off figures (signoff.csv) and records of the runs that decided something |
| doc/ | specification, interface, review table, integration notes and the layout pictures |

## Releases

Each release builds in a fresh clone with an empty build/ (the stages' stamps name the flow that built them):

- Release 2.1: commit a33f360, runs/release-2.1.rst; `git checkout a33f360 && make signoff THREADS=6` (signed off at 1.1 GHz, 0.909 ns; issue 26's mends).
- Release 2.0: commit 613446b, runs/release-2.0.rst; `git checkout 613446b && make signoff THREADS=6` (signed off at 1.1 GHz, 0.909 ns).
- Release 1.3: commit 0c8f873, runs/release-1.3.rst and runs/eco1.rst; `git checkout 0c8f873 && make signoff` (signed off at 1.0 GHz; its make signoff rebuilds release 1.2's databases and applies ECO 1).
- Release 1.2: commit 1d12da9, runs/release-1.2.rst; `git checkout 1d12da9 && make signoff` (signed off).
- Release 1.1: commit 9fa8a7d, runs/release-1.1.rst; `git checkout 9fa8a7d && make signoff` (exits 2 in the scan checks' trace, a fault of the check fixed by commit 40f5e52).
- Release 1.0: commit 78d9a54, runs/release-1.0.rst; `git checkout 78d9a54 && make signoff` (exits 2: bank utilization 55.1%).

# kalix-vwb

kalix-vwb is the versioned tile-store buffer of one matrix coprocessor in a server CPU. The matrix unit writes
64-byte lines speculatively, each tagged with an epoch; the buffer keeps every line as a new version until the
core commits the epoch, forwards buffered data to the core's load probes, answers the core's store checks, rolls
back an epoch and every younger one on a conflict, and drains committed lines to L2. It is built in ASAP7 for
1.0 GHz at the SS corner (0.63 V, 100 C) as eight copies of one hardened bank partition (`vwb_bank`, one
fakeram7_64x256 each) around a top-level crossbar (`kalix_vwb`).

![top level: eight bank copies around the spine and the crossbar column](doc/images/kalix_vwb.png)

The specification is doc/plan.rst (floorplan and clocking), doc/interface.rst (ports, registers and ordering)
and doc/design_review.rst (the review table); integration notes are in doc/integration.rst.

## Targets and results

Figures come from commit 75eff91, with the RTL frozen at 2cf51c2: the routed bank of run bank-16 and the
routed top of run top-17 (runs/runs.csv), the sign-off runs recorded in runs/bank_signoff.rst and
runs/top_signoff.rst, and the project's own checks (checks/). SRAM figures rest on the abstract, typical-only
fakeram7_64x256 views and are estimates.

| target (specification) | measured | where |
|---|---|---|
| 1.0 GHz at SS with 5% OCV, 30 ps uncertainty | bank +130.5 ps setup; top +28.4 ps setup | sign-off, slack |
| hold at SS and FF | bank +8.4 ps at FF; top +8.7 ps at FF | sign-off, slack |
| probe response 7 cycles, equal for every bank | 7 cycles, spread 0 | bench workload, RTL and both netlists |
| one line in and one out per cycle, two probes and one check per cycle | 1000 stores, 998 drains, 2000 probes, 1000 checks per 1000 cycles (goals 990, 990, 1980, 990) | bench workload |
| idle power at most 15% of full load | 7.9% (6.57 of 83.46 mW standard-cell power, typical corner) | check-idle-power, routed netlists |
| SLVT at most 25% of cells | 2.5% (bank 0.2%, top 9.8%) | check-slvt, final netlists |
| static IR drop within 2% per rail (0.4% bank, 1.6% top) | bank 0.35%; top 1.07% | sign-off, ir |
| port budgets per partition | **missed**: the top delivers bank inputs up to 634 ps after the clock against the bank's 500 ps | check-port-budgets |
| flat timing with extracted parasitics | setup +44.8 ps at SS; **hold -6.6 ps at FF** on three input-port paths | check-flat-timing |
| scan chains of at most 400 flops, inside one partition | 132 chains of 197 to 386 flops, each within one partition | check-scan-bank, check-scan-top |
| 52% partition utilization, channels of at most 12 um | bank drawn at 52%, 55.8% after tree and repair; channels 7.56 um | check-utilization |
| die about 1.6:1, long edges north and south | 417.528 x 270.540 um, 112,958 um2, 1.54:1 (frozen) | doc/plan.rst, RTL freeze |
| size | bank 15,033 cells, top 20,727, about 141,000 in all at VERSIONS = 32 (plan corrected from 192,000) | sign-off, size |
| mutants | top 29 of 30 and 16 of 20 in control; bank 27 of 30 and 20 of 20 | sign-off, mutants (CI) |
| coverage | 99.9% of lines, 99.5% of branches | sign-off, coverage (CI) |


## Status

The bank partition is signed off: `signoff run signoff/vwb_bank.toml --record` gave SIGNOFF PASS on commit
dcabde9 (runs/bank_signoff.rst). The top, and so the design, is **not signed off**. Both levels are routed and have run whole through the sign-off command in
the func and shift modes at the slow, typical and fast corners, and every item that still fails is listed with
its figure in signoff/pending (the sign-off command keeps one list; the project's own checks are the rows
without a colon).

Done:

- The specification with its floorplan and clocking (doc/plan.rst), the interface specification with every
  port, register and ordering window (doc/interface.rst), the review table DR-1 to DR-26
  (doc/design_review.rst) and the integration notes.
- The two Murphi models (`make model`): the messages model, 1,058,816 states in 94 s, and the bank pipeline
  model, 2,168,040 states in 104 s; each adopted rule switched off gives its counterexample
  (`make model-cases`), and each counterexample is a bench case. The reference model checks the trace of every
  bench run (`make model-traces`).
- RTL of both levels at full size with `VERSIONS` = 32, the nearest to the planned bank size; the trial
  synthesis corrected the planned size from 192,000 to about 141,000 cells. The RTL is frozen at commit
  2cf51c2; a later change needs a reason from a report, a review row or a failing test, named in its commit.
- The self-checking bench: eleven runs, 8 s of simulation; mutants and coverage pass and run in CI.
- The six cases of the second plan review (DR-14 to DR-19) are each fixed in the design and covered by a
  bench case: a store check gives `sc_wait` while an older version of its line is buffered; commits do not
  wait for stores, and later stores of a committed epoch enter committed; entry credits with allocation on
  arrival and the ingress compare let probes and checks see every accepted store; the oldest epoch commits
  before its last store; stores up to the replay handshake are discarded; the handshake outputs close from a
  registered reset, never from the raw pin.
- Both levels through floorplan, scan, placement, clock tree, routing, ECO and GDS, with their pictures;
  the bank's views for the top are written one corner per session.
- The project's own checks (checks/): scan shift through all 132 chains, four-state reset of every control
  output, SLVT share, utilization and channels, flat timing across both levels, port budgets, idle power.

Open (signoff/pending):

- Bank port budgets: the top delivers bank inputs up to 634 ps after the clock and takes outputs up to 610 ps,
  against the bank's 500 ps. The bank's own input and output paths are short, so flat setup closes, but the
  budgets must be derived again from flat timing and the bank closed against them.
- Flat hold at FF: -6.6 ps on three top input-port paths that the top alone passes.
- Bank utilization 55.8% after the tree and hold repair, against the 52% at which its outline was drawn.
- Top electrical: the test_mode net into u_bank6 and 12 scan-enable pins reach 321 ps of slew at SS against
  the 306 ps that Liberty allows.
- The top's last whole run read the bank's earlier FAIL report; the bank has passed since, and the top's
  whole run has not been repeated.
- runs/signoff.csv has no recorded row for the top yet (`signoff run --record`).

Known weaknesses: the mutants that survive (3 of 50 in the bank, 5 of 50 at the top) change only power, leave
no visible trace or need a sequence-number distance that cannot occur, and have no better test yet; two branches of the ring slave are unreached; some time limits of the
bench are its own (a write within 400 cycles, a replay within 64); the reference model does not check the ring
or the error flags; with repeated rollbacks a drain read has no bound, because line writes outrank it
(DR-26).


## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command's function checks (`lock,design,bench,mutants`) at both levels, the bank flow
through global placement with its checks and the equivalence of the stitched netlist with the RTL, the early
sign-off of both levels, and the floorplan and scan check. Other targets:

| command | what it does |
|---|---|
| `make bench-run` | every run of the testbench in Verilator (logs in build/tb/) |
| `make model` | the two Murphi models and the reference model's self-test (outside CI; needs rumur) |
| `make model-cases` | each adopted protocol rule switched off in turn, each must give its counterexample |
| `make bank-place`, `make bank-final`, `make bank-views` | bank partition to placement, to GDS, views for the top |
| `make top-place`, `make top-final` | top level to placement, to GDS |
| `make signoff-bank`, `make signoff-top` | rebuild a level from a clean checkout and run the sign-off command |
| `make check-*` | the project's own checks (checks/checks.mk) |

Tools needed: the sign-off command `signoff` (which judges every level; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts' ASAP7 platform ($FLOW_HOME), OpenROAD, KLayout, Verilator, Python 3 and, for the models,
rumur. The synthesis, layout, simulation and equivalence tools, their versions and the step each one runs are
listed in [tools/README.rst](tools/README.rst).

build/ holds every result and is not committed; make rebuilds each result from committed files and redoes a stage
only when its inputs' content changes.

## Repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; `vwb_pkg` holds the sizes (`VERSIONS` = 32) |
| tb/ | self-checking top-level testbench; tb/models/ the SRAM's behavioural model |
| model/ | Murphi protocol models and the Python reference model |
| constraints/ | SDC of both levels, by mode, clock and interface |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, ECO and view scripts of both levels |
| tools/ | the make include, synthesis script and notes of the synthesis, layout, simulation and equivalence tools |
| checks/ | the project's own checks of what the sign-off command does not measure |
| signoff/ | sign-off configurations, locked limits and the list of open items |
| designs/ | design descriptions of both levels for the sign-off command |
| runs/ | the run table (runs.csv) and records of the runs that decided something |
| doc/ | specification, interface, review table, integration notes |

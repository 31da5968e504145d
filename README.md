# kalix-vwb

kalix-vwb is the versioned tile-store buffer of one matrix coprocessor in a server CPU. The matrix unit writes
64-byte lines speculatively, each tagged with an epoch; the buffer keeps every line as a new version until the
core commits the epoch, forwards buffered data to the core's load probes, answers the core's store checks, rolls
back an epoch and every younger one on a conflict, and drains committed lines to L2. It is built in ASAP7 for
1.0 GHz at the SS corner (0.63 V, 100 C) as eight copies of one hardened bank partition (`vwb_bank`, one
fakeram7_64x256 each) around a top-level crossbar (`kalix_vwb`).

![top level: eight bank copies around the spine and the crossbar column](doc/images/kalix_vwb.png)

The specification is doc/plan.rst (floorplan, clocking and the partition budgets), doc/interface.rst (ports,
registers and ordering) and doc/design_review.rst (the review table); integration notes are in
doc/integration.rst.

## Targets and results

Figures come from release 1.2: one `make signoff` in a clean clone of commit 1d12da9 with an empty build/ (runs
bank-47 and top-49 in runs/runs.csv, recorded in runs/release-1.2.rst), which rebuilt both levels from RTL to
GDS, ran the sign-off command with `--record` at the bank and then at the top, wrote the hand-off views and ran
the project's own checks (checks/) on the same routed databases. SRAM figures rest on the abstract,
typical-only fakeram7_64x256 views and are estimates. Earlier releases are recorded in runs/release-1.0.rst and
runs/release-1.1.rst.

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

Release 1.1 against release 1.2 (runs bank-43/top-39 against bank-47/top-49; delay cells, clock buffers and
leakage from `make census` on the same databases; budget margins are each end's thinnest copy):

| figure | bank 1.1 | bank 1.2 | top 1.1 | top 1.2 |
|---|---|---|---|---|
| setup slack SS / FF (sign-off) | +67.6 / +145.4 ps | +67.6 / +145.4 ps | +41.6 / +210.7 ps | +45.7 / +211.0 ps |
| hold slack SS / FF (sign-off) | +7.7 / +4.6 ps | +7.7 / +4.6 ps | +8.0 / +7.8 ps | +18.5 / +5.7 ps |
| budget margin, input latest / earliest | | | 40.6 / 7.6 ps | 146.8 / 5.5 ps |
| budget margin, output latest / earliest | | | 60.2 / 0.1 ps | 93.0 / 14.3 ps |
| placed cells | 18,201 | 18,201 | 38,071 | 38,260 |
| delay cells | 1,720 | 1,720 | 1,572 | 1,721 |
| clock buffers | 256 | 256 | 1,251 | 1,878 |
| SLVT cells | 106 (0.58%) | 106 (0.58%) | 1,180 (3.10%) | 1,481 (3.87%) |
| standard-cell leakage (TT) | 21.0 uW | 21.0 uW | 80.0 uW | 82.3 uW |
| full-load power (TT) | 11.85 mW | 11.85 mW | 128.1 mW | 125.4 mW |
| idle power over full load | 8.91% (whole design) | 8.21% (whole design) | | |
| static IR drop | 0.35% | 0.35% | 1.15% | 1.06% |
| utilization | 52.6% | 52.6% | | |

Flat timing of the whole design read func setup +41.6 ps and hold +8.0 ps at SS and hold +4.6 ps at FF in release
1.1, against +45.7, +15.8 and +4.6 ps in release 1.2, and in the shift mode setup +417.8 ps at SS and hold +6.6 ps
at FF, against +446.8 and +6.5 ps. The bank's layout is that of release 1.1: its ECO read OpenROAD's extraction,
found no hold end to mend and changed nothing. The budget margins are the thinnest copy of each end; every end but
the input earliest gained (runs/budgets-1.2.rst says why that one lost 2.1 ps).

## Status

Release 1.2 (commit 1d12da9, runs bank-47 and top-49) is **signed off**. Its one `make signoff` of a clean clone
passed whole, with exit status 0: SIGNOFF PASS at the bank and then at the top with `--record`, whose levels check
read the bank's run, the hand-off check, and every check of the project. The bank passed again with `--release`;
and so did the top, its record check finding every figure within 2% of runs/signoff.csv (25 of 25 at the bank, 26 of 26 at the top). Every target above is met on the same routed databases, and signoff/pending lists nothing.

A first build of release 1.2 (commit e137afc) failed, because the top's ECO left one router fault; the ECO was
fixed in commit 1d12da9 and the whole run repeated (section Release 1.2).

Known weaknesses:

- Two control mutants survive that change only power (top 96 and 103: a bank clock gate held open). The bench
  sees only the pins, since the sign-off's design check bars references into the design, so
  check-idle-power holds the rule on the routed netlists instead. Four survivors no test can observe and
  are equivalent: bank 17 (a sequence distance of 3, which the bench asserts never occurs), bank 26 (`busy`
  low for one cycle under a running hold counter), top 5 (a drain register without its reset, which loads a grant
  that reset already holds low) and top 93 (`st_credit` never high without `busy`).
- Hold is thin at FF. The top's ECO now pads only real misses, since the flow and the sign-off read hold alike
  on the same SPEF (runs/extraction-1.2.rst), so the top's worst end sits at +5.7 ps at FF (+7.8 ps in
  release 1.1, when the ECO kept 10 ps for the difference between the two extractions). The bank keeps +4.6 ps at
  FF, as in release 1.1; its route stage still pads ends in hand (754 delay cells for 292 ends).
- The thinnest budget end is an input's earliest arrival, 5.5 ps over its 20 ps at bank 0 (7.6 ps in release
  1.1). The ECO pads only ends that miss the budget view's 20 ps, and the view's hold check at the bank's pin
  reads about 5 ps stricter than flat timing, so such an end keeps about that much in flat timing.
- The budget view asks more of the top than the budgets do at the bank inputs: its setup check counts the
  capturing clock at the bank's pin with the early derate of the top's tree, so the latest inputs keep over
  100 ps inside their 740 ps. A load lighter than the bank's 5 fF makes an output earlier than its budget in the
  view, the pessimistic side for hold.
- The top's clock tree has 1,878 buffers against 1,251 in release 1.1. The tree builder made it from the
  placement that the budget views gave; with the real views on the same placement it built the same tree
  (run top-43).
- The ECO's move of a cell under a fault that comes back was exercised once, in release 1.2's own build
  (`output1344`), and on the database of the failed first build.
- Some time limits of the bench are its own (a write within 400 cycles, a replay within 64), and with
  repeated rollbacks a drain read has no bound, because line writes outrank it (DR-26).

## Release 1.2

Release 1.2 is commit 1d12da9 (runs/release-1.2.rst). A clean clone with an empty build/ ran `make signoff`
(3 h 11 min), and then, on the same routed databases and each into a folder of its own:

    signoff run signoff/vwb_bank.toml -j 6 --release --out build/release/vwb_bank     # SIGNOFF PASS, 19 min
    signoff run signoff/kalix_vwb.toml -j 8 --release --out build/release/kalix_vwb   # SIGNOFF PASS, 63 min

A first build of commit e137afc failed: the top's ECO left one short on M2 at a port buffer after three rounds of
routing the faulty nets again, which its sign-off would have failed. Commit 1d12da9 fixed the ECO and the whole
run was repeated (runs/release-1.2.rst).

What changed since release 1.1:

- The top's placement, tree, route and ECO repair to the partition port budgets, through a budget view of the
  bank that the flow makes from the bank's own view and its mean clock arrival, which the bank's view step writes
  (runs/budgets-1.2.rst). The ECO's repair of late bank inputs from a typed-in mean clock of 190 ps is gone.
  Every end of every copy gained margin: the thinnest went from 0.1 ps (output earliest, bank 5) to
  5.5 ps (input earliest, bank 0) and 14.3 ps (output earliest, bank 1).
- The routed stages of both levels extract with OpenROAD's extractor from their DEF, as the sign-off does. The
  layout tool's own extractor had read 7.6% more capacitance, and bank 3's `st_data[267]` 46 ps late
  (runs/extraction-1.2.rst). On the same files the flow and the sign-off now agree to 0.1 ps between registers.
- The top's ECO pads only real hold misses and keeps 3 ps of setup (margins from that measurement), reads the
  repaired layout once more for slew, and clears router faults until none are left, moving a cell under a fault
  that comes back.
- The bank's layout and its sign-off figures are those of release 1.1.

Signed off: both levels by the sign-off command with `--record` and with `--release`, and the design, by the
one `make signoff` that passed whole.

## Release 1.1

Release 1.1 is commit 9fa8a7d (runs/release-1.1.rst). It stays buildable from that commit, in a clone of its
own with an empty build/:

    git clone <this repository> kalix-vwb-1.1 && cd kalix-vwb-1.1 && git checkout 9fa8a7d && make signoff

Its scan checks stop in their trace at an xp inverter, a fault of the check that commit 40f5e52 fixed, so that
`make signoff` ends with exit status 2 after both levels have passed the sign-off command. A clean clone with an
empty build/ ran `make signoff` as the section below says (2 h 42 min), and then, on the same routed databases
and each into a folder of its own:

    signoff run signoff/vwb_bank.toml -j 8 --release --out build/release/vwb_bank     # SIGNOFF PASS, 19 min
    signoff run signoff/kalix_vwb.toml -j 8 --release --out build/release/kalix_vwb   # SIGNOFF PASS, 67 min

What changed since release 1.0 (runs/recovery-1.1.rst, which counts the delay cells of release 1.0 by the
paths they serve and follows each fix):

- Bank: synthesis and layout may use the xp and x1p sizes, the SRAM is clocked two levels up its clock branch
  from the window derived in the specification (section Bank clock tree), each input's port buffer is a delay
  cell, power recovery runs before the hold repair, and the hold repair before the route mends real misses
  only. Utilization 55.1% to 52.6%, delay cells 2,194 to 1,720.
- Top: one delay cell behind each input pin that misses hold, where all its registers share it; delay cells
  barred outside the hold repairs; chains in the order of a walk down the clock tree; hold repairs after the
  tree that pad only the ends under their margin; a buffer beside a driver without a stronger size whose net
  breaks its slew limit once extracted; no rows on the column's north and south edges, so that every shape of
  the LEF and the GDS lies inside the outline. Delay cells 8,528 to 1,572.
- check-idle-power reads the nets between the levels whole, as flat timing does.
- The release 1.0 record gives the top's 96.5 mW of macro power as the eight banks' views, of which the SRAMs'
  estimate is 60.1 mW.

Both release runs passed, their record checks finding every figure within 2% of runs/signoff.csv (25 of 25 at
the bank, 26 of 26 at the top), and the top's levels check read the passing bank. Signed off: both levels by the
sign-off command, with `--record` and with `--release`. Every target was met on
the release's databases, but its one `make signoff` ended with exit status 2 in the scan checks' trace, so the
design was not signed off by it.

## Release 1.0

Release 1.0 is commit 78d9a54 (runs/release-1.0.rst). It stays buildable from that commit:

    git clone <this repository> kalix-vwb-1.0 && cd kalix-vwb-1.0 && git checkout 78d9a54 && make signoff

Its build folder must be empty, as the stages' stamps name the flow that built them. For the before-and-after
table its flow was run again from that commit to both final layouts (`make bank-final bank-views top-final`,
runs bank-44 and top-41), which gave the placed cells, cell area and slack of bank-31 and top-31 again. In
release 1.0 both levels passed the sign-off command with `--record` and with `--release`, and the design was not
signed off because the bank's utilization was 55.1%.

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
and, for the models, rumur. The synthesis, layout, simulation and equivalence tools, their versions and the step
each one runs are listed in [tools/README.rst](tools/README.rst). `make signoff` took 3 h 11 min on 15 cores
(release 1.2, sharing the machine with its release runs; release 1.1's took 2 h 42 min, release 1.0's 2 h 04 min).

build/ holds every result and is not committed; make rebuilds each result from committed files and redoes a stage
only when its inputs' content changes.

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

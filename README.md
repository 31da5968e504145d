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

Figures come from release 1.1: one `make signoff` in a clean clone of commit 9fa8a7d with an empty build/ (runs
bank-43 and top-39 in runs/runs.csv, recorded in runs/release-1.1.rst), which rebuilt both levels from RTL to
GDS, ran the sign-off command with `--record` at the bank and then at the top, wrote the hand-off views and ran
the project's own checks (checks/) on the same routed databases. SRAM figures rest on the abstract,
typical-only fakeram7_64x256 views and are estimates. Release 1.0's figures are in runs/release-1.0.rst; what
changed between the two is in runs/recovery-1.1.rst.

| target (specification) | measured (release 1.1) | where |
|---|---|---|
| 1.0 GHz at SS with 5% OCV, 30 ps uncertainty | bank +67.6 ps setup; top +41.6 ps setup | sign-off, slack |
| hold at SS and FF | bank +7.7 ps (SS), +4.6 ps (FF); top +8.0 ps (SS), +7.8 ps (FF) | sign-off, slack |
| flat timing across both levels, extracted parasitics | func setup +41.6 ps (SS), hold +8.0 ps (SS) and +4.6 ps (FF); shift setup +417.8 ps (SS), hold +6.6 ps (FF) | check-flat-timing |
| partition port budgets for every copy (inputs 20 to 740 ps, outputs -25 to 650 ps) | every copy within: inputs take 27.6 to 699.4 ps, outputs -24.9 to 589.8 ps (worst bank 3 `st_data[267]` and bank 5 `reset_done`) | check-port-budgets |
| probe response 7 cycles, equal for every bank | 7 cycles, spread 0 | bench workload, RTL and both netlists |
| one line in and one out per cycle, two probes and one check per cycle | 1000 stores, 998 drains, 2000 probes, 1000 checks per 1000 cycles (goals 990, 990, 1980, 990) | bench workload |
| idle power at most 15% of full load | 8.91% (7.350 of 82.481 mW standard-cell power, typical corner, the nets between the levels whole); every bank clock still when idle | check-idle-power, routed netlists |
| SLVT at most 25% of cells | 1.10% (bank 0.58%, top 3.10%) | check-slvt, final netlists |
| static IR drop within 2% per rail (0.4% bank, 1.6% top) | bank 0.35%; top 1.15% (8.1 mV) | sign-off, ir |
| scan chains of at most 400 flops, inside one partition | 132 chains of 197 to 386 flops, each within one partition; every chain shifts a pattern in exactly its length (with the trace of commit 40f5e52, section Status) | check-scan-bank, check-scan-top |
| 52% partition utilization, channels of at most 12 um | bank 52.6% (band 50 to 54); channels 7.56 um | check-utilization |
| frozen outline: die 112,960 um2, bank 9,057 um2 | die 417.528 x 270.540 um = 112,958 um2 (1.54:1); bank 92.664 x 97.740 um = 9,057 um2 | sign-off, goals |
| size | bank 15,410 synthesized and 18,201 placed cells, top 20,863 and 38,071; 144,002 in all at `VERSIONS` = 32 (plan corrected from 192,000) | sign-off, size |
| mutants | bank 28 of 30 and 20 of 20 in control; top 29 of 30 and 17 of 20 | sign-off, mutants |
| coverage | 100% of lines and branches at both levels, two ring-slave branches excluded with their reason | sign-off, coverage |

Release 1.0 against release 1.1 (runs bank-31/top-31 against bank-43/top-39; delay cells, clock buffers and
leakage from `make census` on the same databases, release 1.0 rebuilt from its commit for them):

| figure | bank 1.0 | bank 1.1 | top 1.0 | top 1.1 |
|---|---|---|---|---|
| placed cells | 18,490 | 18,201 | 43,191 | 38,071 |
| delay cells | 2,194 | 1,720 | 8,528 | 1,572 |
| clock buffers | 256 | 256 | 1,266 | 1,251 |
| cell area | 3,175.8 um2 | 2,962.6 um2 | 6,546 um2 | 6,281 um2 |
| utilization | 55.1% | 52.6% | | |
| standard-cell leakage (TT) | 24.2 uW | 21.0 uW | 70.5 uW | 80.0 uW |
| full-load power (TT) | 12.06 mW | 11.85 mW | 129.5 mW | 128.1 mW |
| idle power over full load | 8.83% (whole design) | 8.91% (whole design) | | |
| setup slack at SS | +83.7 ps | +67.6 ps | +44.6 ps | +41.6 ps |
| hold slack at SS / FF | +4.6 / +4.9 ps | +7.7 / +4.6 ps | +32.5 / +12.4 ps | +8.0 / +7.8 ps |

Over the whole design the delay cells fell from 26,080 to 15,332 (eight banks and the top) and the standard-cell
leakage from 264 to 248 uW. The top's leakage rose, since its cells at SLVT rose from 460 to 1,180. Release
1.0's idle ratio was read with each level's parasitics alone, release 1.1's with the nets between the levels
whole.

## Status

Release 1.1 (commit 9fa8a7d, runs bank-43 and top-39) gave SIGNOFF PASS at the bank and then at the top, whose
levels check read the bank's run, and again at both with `--release`. The bank is inside its utilization band
at 52.6%, which closes the one item that release 1.0 left open, and every target above is met on the same
routed databases. signoff/pending lists nothing.

The design is still **not signed off**, because its one `make signoff` did not pass whole. The scan checks of
that run stopped in their trace, which knew no xp inverter, and the bank's synthesis uses such cells since this
release. The fault was in the check. Commit 40f5e52 fixes the trace, and on the release's own netlists every
chain then shifted its pattern in exactly its length (runs/release-1.1.rst). The next `make signoff` of a
clean clone, with that commit, is the one to sign the design off.

Two figures sit close to their budgets. Bank 5's `reset_done` leaves the bank 24.9 ps before its mean clock
against an output minimum of -25 ps, and bank 3's `st_data[267]` arrives 699.4 ps after its mean clock against
740 ps. The flow's own extraction reads that second wire 45 ps later (744.4 ps on run top-38), so commit
4fcd85a, after the release, makes the top's ECO hold every bank input to its budget on the flow's extraction
(run top-40: 711.7 ps on the flow's extraction).

Known weaknesses:

- Two control mutants survive that change only power (top 96 and 103: a bank clock gate held open). The bench
  sees only the pins, since the sign-off's design check bars references into the design, so
  check-idle-power holds the rule on the routed netlists instead. Four survivors no test can observe and
  are equivalent: bank 17 (a sequence distance of 3, which the bench asserts never occurs), bank 26 (`busy`
  low for one cycle under a running hold counter), top 5 (a drain register without its reset, which loads a grant
  that reset already holds low) and top 93 (`st_credit` never high without `busy`).
- Hold is thinner than in release 1.0: the top keeps +7.8 ps at FF and +8.0 ps at SS (+12.4 and +32.5 ps
  before), since its repairs after the tree now pad only the ends under their margin. The bank's route stage
  still pads ends in hand (754 delay cells for 292 ends).
- The top's cells at SLVT rose from 460 to 1,180, and its standard-cell leakage from 70.5 to 80.0 uW, after
  delay cells were barred as buffers of the setup repair.
- The top's input budget repair (commit 4fcd85a) counts from the bank's mean clock arrival, which it takes as a
  fixed 190 ps behind the clock pin, measured by flat timing in run top-38. A new bank needs that figure again.
  It is not in release 1.1 and has run only on a development build (top-40).
- Some time limits of the bench are its own (a write within 400 cycles, a replay within 64), and with
  repeated rollbacks a drain read has no bound, because line writes outrank it (DR-26).

## Release 1.1

Release 1.1 is commit 9fa8a7d (runs/release-1.1.rst). A clean clone with an empty build/ ran `make signoff` as
the section below says (2 h 42 min), and then, on the same routed databases and each into a folder of its own:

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
sign-off command, with `--record` and with `--release`. Every target is met on
the release's databases, but the design is not signed off until one `make signoff` passes whole (section
Status).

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
each one runs are listed in [tools/README.rst](tools/README.rst). `make signoff` took 2 h 42 min on 15 cores
(release 1.1, sharing the machine with other runs; release 1.0's took 2 h 04 min alone).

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

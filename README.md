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

Figures come from release 1.0: one `make signoff` in a clean clone of commit 78d9a54 with an empty build/
(runs bank-31 and top-31 in runs/runs.csv, recorded in runs/release-1.0.rst), which rebuilt both levels from
RTL to GDS, ran the sign-off command with `--record` at the bank and then at the top, wrote the hand-off views
and ran the project's own checks (checks/) on the same routed databases. SRAM figures rest on the abstract,
typical-only fakeram7_64x256 views and are estimates.

| target (specification) | measured (release 1.0) | where |
|---|---|---|
| 1.0 GHz at SS with 5% OCV, 30 ps uncertainty | bank +83.7 ps setup; top +44.6 ps setup | sign-off, slack |
| hold at SS and FF | bank +4.6 ps (SS), +4.9 ps (FF); top +32.5 ps (SS), +12.4 ps (FF) | sign-off, slack |
| flat timing across both levels, extracted parasitics | func setup +44.6 ps (SS), hold +24.2 ps (SS) and +7.0 ps (FF); shift setup +348.5 ps (SS), hold +13.1 ps (FF) | check-flat-timing |
| partition port budgets for every copy (inputs 20 to 740 ps, outputs -25 to 650 ps) | every copy within: inputs take 24.5 to 705.8 ps, outputs -18.7 to 645.7 ps (worst bank 3 `busy`) | check-port-budgets |
| probe response 7 cycles, equal for every bank | 7 cycles, spread 0 | bench workload, RTL and both netlists |
| one line in and one out per cycle, two probes and one check per cycle | 1000 stores, 998 drains, 2000 probes, 1000 checks per 1000 cycles (goals 990, 990, 1980, 990) | bench workload |
| idle power at most 15% of full load | 8.83% (7.375 of 83.505 mW standard-cell power, typical corner); every bank clock still when idle | check-idle-power, routed netlists |
| SLVT at most 25% of cells | 0.45% (bank 0.27%, top 1.07%) | check-slvt, final netlists |
| static IR drop within 2% per rail (0.4% bank, 1.6% top) | bank 0.35%; top 1.12% (7.8 mV) | sign-off, ir |
| scan chains of at most 400 flops, inside one partition | 132 chains of 197 to 386 flops, each within one partition; every chain shifts a pattern in exactly its length | check-scan-bank, check-scan-top |
| 52% partition utilization, channels of at most 12 um | **missed**: bank 55.1% (band 50 to 54); channels 7.56 um | check-utilization |
| frozen outline: die 112,960 um2, bank 9,057 um2 | die 417.528 x 270.540 um = 112,958 um2 (1.54:1); bank 92.664 x 97.740 um = 9,057 um2 | sign-off, goals |
| size | bank 15,058 synthesized and 18,490 placed cells, top 20,816 and 43,191; 141,139 in all at `VERSIONS` = 32 (plan corrected from 192,000) | sign-off, size |
| mutants | bank 28 of 30 and 20 of 20 in control; top 29 of 30 and 17 of 20 | sign-off, mutants |
| coverage | 100% of lines and branches at both levels, two ring-slave branches excluded with their reason | sign-off, coverage |


## Status

Both levels are signed off by the sign-off command. Release 1.0 gave SIGNOFF PASS at the bank and then at the
top, whose levels check read the bank's run (runs bank-31 and top-31, recorded in runs/signoff.csv). The design
is **not signed off** as a whole, because one of the project's own checks still fails on the same routed
databases. It stands in signoff/pending with its figure and cause:

- Bank utilization is 55.1% against the band of 52 +- 2 at which the frozen outline was drawn. Three different
  attempts cut the bank's delay cells from 2,158 to 1,575 (runs/bank_closure.rst), but the clock tree, 655
  port buffers and the 50 ps input hold of the SRAM still add 9% to the synthesized area.

The port budgets pass with little to spare: bank 3's `busy`, which enables the top's clock gate of its bank and
is checked at the gate's earlier clock, takes 645.7 ps of its 650 ps in the sign-off's extraction, and the
flow's own extraction of the same layout read 651.0 ps (run top-29).

Done in this round:

- Partition port budgets derived again from flat timing of the near and far, south and mirrored north copies
  (specification, section Partition port budgets), the bank closed against them on its frozen outline, and its
  pins frozen with the outline (flow/bank/pins.csv), since the top's spine is drawn to them.
- Flat timing annotates every net between the levels whole (checks/stitch_spef.py); before, the banks'
  outputs drove no top wire in it, and bank-to-top arcs read up to 84 ps early. The top's budgets count from
  its own registers in every session, so the top alone and flat timing agree on input hold. Flat timing passes
  in both modes at SS and FF.
- Delay cells: bank 2,158 to 1,575 each, top 8,084 to 6,381; 25,348 to 18,981 over the whole design. The
  scan chains of both levels visit their clock leaves in falling arrival, and the last hold repair of each
  level mends real misses only.
- The top's clock latency fell from 453 to 413 ps at SS with a root buffer at the clock pin and wire
  estimates from the kit's extraction rules; the banks' clock pins are reached at 184 to 204 ps.
- test_mode and scan_en have a buffer tree per bank and per column branch; their worst slew at SS fell from
  344 ps to 200 and 127 ps (Liberty allows 306 and 320).
- The bench catches the surviving mutants that a test can observe, the reference model checks every ring
  frame, register read and error flag, the review's cases are named after its rows (DR-14 to DR-25), and the
  interface specification states that an idle buffer's bank clocks stop, which check-idle-power holds.
- Hand-off views of both levels (`make handoff`) and the integration notes (doc/integration.rst).

Known weaknesses:

- Two control mutants survive that change only power (top 96 and 103: a bank clock gate held open). The bench
  sees only the pins, since the sign-off's design check bars references into the design, so
  check-idle-power holds the rule on the routed netlists instead. Four survivors no test can observe and
  are equivalent: bank 17 (a sequence distance of 3, which the bench asserts never occurs), bank 26 (`busy`
  low for one cycle under a running hold counter), top 5 (a drain register without its reset, which loads a grant
  that reset already holds low) and top 93 (`st_credit` never high without `busy`).
- check-idle-power reads each level's SPEF as before, so its boundary nets still miss one part of their wire.
- The column's supply shapes reach 23 nm past the north and south edges of the block (integration notes,
  keep-outs).
- Some time limits of the bench are its own (a write within 400 cycles, a replay within 64), and with
  repeated rollbacks a drain read has no bound, because line writes outrank it (DR-26).

## Release 1.0

Release 1.0 is commit 78d9a54 (runs/release-1.0.rst). On a freshly installed machine, a clean clone with an
empty build/ ran `make signoff` as the section below says (2 h 04 min), and then, on the same routed databases
and each into a folder of its own so that the recorded runs stayed in place:

    signoff run signoff/vwb_bank.toml --release --out build/release/vwb_bank     # SIGNOFF PASS, 14 min
    signoff run signoff/kalix_vwb.toml --release --out build/release/kalix_vwb   # SIGNOFF PASS, 56 min

Both release runs passed, their record checks finding every figure within 2% of runs/signoff.csv. The sign-off
command's release bars do not read the project's own checks, so the design is still **not signed off**: the
bank's utilization (55.1%, band 50 to 54, section Status) is open in signoff/pending. Inside the clone the lock
check had no locked limits beside it and was not applicable; `signoff lock` passes in the working tree of the
same commit. The hand-off views of build/handoff/ come from the same routed databases, and nothing built is
committed.

Commit 1f65825, whose design, flow and checks are those of 78d9a54, had been built the same way (runs bank-30
and top-30); its machine was replaced while its last check ran, so the release was built again on 78d9a54, to
the same figures.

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
| `make check-*`, `make check-selftests` | the project's own checks and their self-tests (checks/checks.mk) |

Tools needed: the sign-off command `signoff` (which judges every level; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts' ASAP7 platform ($FLOW_HOME), OpenROAD and its timer `sta`, KLayout, Verilator, Python 3
and, for the models, rumur. The synthesis, layout, simulation and equivalence tools, their versions and the step
each one runs are listed in [tools/README.rst](tools/README.rst). `make signoff` took 2 h 04 min on 15 cores (release 1.0).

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

==================
Integration notes
==================

kalix-vwb is placed as one hard block, ``kalix_vwb``, between the matrix unit (west), the core's load-store unit
(south), L2 (east) and the register ring (north) of one matrix coprocessor. Inside it eight copies of the bank
partition ``vwb_bank`` face a spine, with the crossbar column between banks 1 and 2 (and 5 and 6). These notes
give what the chip team needs to place, connect and time the block, and what each neighbour must do for the
buffer to keep its ordering promises. The signal-level rules are in the interface specification.

Figures name the run they come from. Release 2.0 (commit 613446b, runs bank-57 and top-59) is the 1.1 GHz
grade: ``clk`` at 909 ps, the same function, pins and outlines, with ECO 1 of release 1.3 in the RTL. The
clock, the budgets, the bounds, the power and the IR drop below are its own, and the rest holds for it
unchanged. Release 1.2 (commit 1d12da9, runs bank-47 and top-49) changed only how the
top's layout is repaired and how both levels extract their wires. The bank's layout is that of release 1.1, and
the top's figures of release 1.2 are in its run record. Release 1.1 (commit 9fa8a7d, runs bank-43 and top-39)
built both levels from a clean checkout with ``make signoff``, which runs the sign-off command on the bank and
then on the top, writes the hand-off views and runs the project's own checks, and most figures below are its own.
It keeps the function, the RTL, the interface, the pins and both outlines of release 1.0 (commit 78d9a54, runs
bank-31 and top-31), and differs from it only in the layout. Figures of the sign-off are read on its own
extraction, those of the layout flow on the flow's. A few figures come from earlier runs of the run table and its
records, which are named where they are used.

Floorplan
=========

The block is 417.528 x 270.540 um (112,958 um2), drawn in R0 with its long edges north and south. The core
fills the outline, so rows, taps and the supply rails run to the west and east edges. The column has no row
on the north and south edges, so its rows end 0.27 um inside them. It is placed in R0, so that each
interface faces its neighbour. Any other orientation moves the pin sides and the bump sites below with it.

Pins
----

Every signal pin is a single rectangle that touches the outline. Pins on the west and east edges are on M4
(0.084 x 0.024 um) or M6 (0.069 x 0.032 um), pins on the north and south edges on M5 (0.024 x 0.084 um) or M7
(0.032 x 0.069 um). The layout flow places the pins within each edge's stretch, so their positions are read
again from every final layout. The spans below give the pin centres of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 14 10 36 14 26

   * - neighbour
     - edge
     - ports
     - layers
     - span along the edge (um)
   * - matrix unit
     - west
     - ``st_valid``, ``st_ready``, ``st_addr``, ``st_epoch``, ``st_data``, ``rp_valid``, ``rp_ready``,
       ``rp_epoch``
     - M4, M6
     - y 99.80 to 170.75
   * - core LSU
     - south
     - ``pr0_*``, ``pr1_*``, ``sc_*``, ``ec_*``, ``clk``, ``rst_n``
     - M5, M7
     - x 194.90 to 222.59 (``clk`` at 209.148)
   * - L2
     - east
     - ``dr_valid``, ``dr_ready``, ``dr_addr``, ``dr_data``
     - M4, M6
     - y 99.80 to 134.61
   * - register ring
     - north
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - M5, M7
     - x 201.08 to 205.21
   * - test
     - north
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - M5, M7
     - x 194.90 to 222.59

The south and north pins stand at the foot and the head of the column, the west and east pins along the spine.

Layers and keep-outs
--------------------

- The block owns every metal layer over its outline, M1 to M7 for its cells, wires and grid and M8 and M9 for
  the supply mesh. The abstract obstructs M1 to M9 over the whole outline, so no chip wire crosses the block,
  and the supply enters only at the bump sites.
- Inside, each bank owns M1 to M6 over its own outline. The top routes on M2 to M7, crosses the banks on M7
  only, and ties its M7 straps to the banks' M6 supply straps.
- Every shape of the block lies inside its outline, in the GDS and in the abstract, and the abstract's
  obstructions end at the outline. The column's supply rails and their vias stay inside because the column
  has no row on the north or south edge.

Supply and bumps
----------------

The supply pins ``VDD`` and ``VSS`` are the bump sites, one M9 rectangle of 1.6 x 16 um under each 16 um pad.
Each rail has a bump every 50 um in x and y, and VSS lies half a pitch east of VDD. The grid's offset puts a VDD
and a VSS bump over every bank's SRAM.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - rail
     - x of the bump centres (um)
     - y of the bump centres (um)
     - bumps
   * - ``VDD``
     - 12.4 + 50 i, i = 0 to 8
     - 35.28 + 50 j, j = 0 to 4
     - 45
   * - ``VSS``
     - 37.4 + 50 i, i = 0 to 7
     - 35.28 + 50 j, j = 0 to 4
     - 40

The chip's bump grid must land a bump of the same rail on every site, since the static drop below was
computed with a feed at each. Under the bumps, M9 and M8 straps of 1.6 um repeat every 10 um, M7 straps of
0.544 um every 10.8 um, and M6 strap pairs and M5 straps every 5.4 um, down to the M1 and M2 rails.

Banks inside the block
----------------------

The bank is 92.664 x 97.740 um, with all 1,342 pins on its port edge (north in R0) between x 2.10 and
90.54 um, 765 of them on M3 (0.018 x 0.038 um) and 577 on M5 (0.024 x 0.084 um). The pins are frozen with the
outline (from run bank-27 on), so a new synthesis of the bank leaves them in place and the top's spine stays
drawn to them. Its supply pins are M6 straps across the bank every 5.4 um. Its SRAM (fakeram7_64x256,
33.25 x 46.8 um) stands at (58.334, 1.104) um in R0, opposite the port edge, with a row-free halo of 3.24 um.
The copies stand as follows (release 1.1):

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - banks
     - origins (um)
     - orientation
   * - 0, 1, 2, 3 (south row)
     - x 0, 100.224, 224.640, 324.864; y 0.012
     - R0
   * - 4, 5, 6, 7 (north row)
     - x 0, 100.224, 224.640, 324.864; y 172.800
     - MX

The channels between the outer banks are 7.56 um wide and the column 31.752 um (release 1.1).

Clocks
======

``clk`` enters at the foot of the column and ``ring_clk`` at its head. The two are asynchronous. The core
tree is rooted in a ``BUFx24`` at the clock pin. Both clocks are propagated in the constraints, and the port
budgets count from the mean arrival at the top's own registers, the banks' registers left out. To give a
neighbour its full budget, the chip's tree reaches ``clk`` ahead of the neighbour's registers by the block's
mean latency at the corner in question.

.. list-table::
   :header-rows: 1
   :widths: 40 14 10 14 22

   * - latency (ps)
     - SS
     - TT
     - FF
     - run
   * - ``clk`` to the top's registers, mean
     - 408.8
     - 314.9
     - 261.2
     - release 1.1, sign-off
   * - ``ring_clk`` to the ring registers, mean
     - 165.7
     - 126.2
     - 103.3
     - release 1.1, sign-off
   * - bank clock pin to the bank's registers, mean
     - 204.4
     - 148.9
     - 117.7
     - release 1.1, sign-off
   * - ``clk`` to the banks' clock pins
     - 188.2 to 203.9
     - not measured
     - 118.6 to 132.8
     - release 1.1, flow

The sign-off reads a skew of 21.5 ps at the top and a port skew of 11.0 ps (limit 50 ps), and clock slew of
at most 39.6 ps at TT (limit 60 ps). The bank's own tree has a skew of 19.3 ps, a port skew of 12.9 ps and a
clock slew of at most 47.7 ps. In the flow's final report at SS the top's registers lie 11.0 ps before to
9.4 ps after their mean, and the bank's registers 7.1 ps before to 13.1 ps after theirs. The bank's SRAM hangs
two levels up its branch of the tree and is clocked 32.6 ps before that mean. Each bank's clock pin is reached
198 to 214 ps before the mean of the top's registers at SS (401.7 ps on the flow's extraction), about the
bank's own latency, so that the bank's registers are clocked with the top's. All of these come from
release 1.1. The arrival at each copy's clock pin was not measured separately.

Gating
------

- Each bank has one clock gate (``ICGx1_ASAP7_75t_R``) in the top beside its clock pin. As the interface
  specification gives it (section Clock gating), its enable holds the gate open for a transfer's pipeline
  depth, while ``busy`` is high, for epoch broadcasts and through reset until every bank reports
  ``reset_done``.
- Inside each bank, 41 gates from the RTL clock the 32 table entries, the 4 queue lines, the drain registers
  and the match data register.
- Synthesis inferred 889 further gates (``ICGx1_ASAP7_75t_L``) on the top's own registers (release 1.1).
- The test enable of every gate is ``test_mode``, so every gate is open in the shift mode.
- ``ring_clk`` has no gate. It clocks the ring domain's 199 registers.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - pin
     - edge
     - requirement
   * - ``rst_n``
     - south
     - Active low, may fall and rise at any time. Hold it low for at least 4 ``clk`` cycles with ``clk``
       running.
   * - ``ring_rst_n``
     - north
     - Active low, may fall and rise at any time. Hold it low for at least 4 ``ring_clk`` cycles with
       ``ring_clk`` running.

Each reset pin feeds only the first stage of its domain's two-flop synchronizer, and past it every reset is
synchronous. The core reset reaches every bank through registers of equal depth, and each bank registers it
once more.

- No port accepts a transfer while the logic behind it is in reset. The core ports close one edge after the
  synchronized request rises (``st_ready``, ``sc_ready``, ``ec_ready``, ``dr_valid`` and ``rp_valid`` low,
  every probe answered RETRY), and the logic resets one edge later. They open only when the request has fallen,
  the core logic is out of reset and every bank reports ``reset_done``. ``ring_out_valid`` falls one edge after
  the ring request and the ring logic resets one edge later.
- A core reset alone leaves the ring running. Frames for other nodes pass unchanged, and frames for this node
  are answered with status 0x01 while the core ports are closed. A line shown on ``dr_valid`` and not taken is
  withdrawn, and so is a pending ``rp_valid``.
- A ring reset alone leaves the buffer, the core domain and its registers untouched. Bytes entering during the
  reset are dropped, and an access in flight is abandoned, so a write in flight may or may not take effect.
- Handshake outputs change only at clock edges, never from the raw pin (DR-19).

Timing
======

Port budgets
------------

Budgets are the neighbour's share of the period, from the mean clock arrival at the top's own registers, the
port registers of the interface specification, and only the scan ports' differ between the modes. The banks'
registers are clocked earlier and are left out of that mean, also where they are visible, as in flat timing.
The hand-off SDC names the top's register nearest the mean as the reference pin of each input and output
delay, so it is plain SDC. Every input is driven by ``BUFx2_ASAP7_75t_R`` in the constraints, and every output
carries 5 fF, the east outputs 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 18 36 12 17 17

   * - interface
     - ports
     - clock
     - input max / min (ps)
     - output max / min (ps)
   * - west
     - ``st_*``, ``rp_*``
     - clk
     - 400 / 0
     - 400 / 0
   * - south
     - ``pr0_*``, ``pr1_*``, ``sc_*``, ``ec_*``
     - clk
     - 450 / 0
     - 450 / 0
   * - east
     - ``dr_*``
     - clk
     - 550 / 0
     - 550 / 0
   * - ring
     - ``ring_in_*``, ``ring_out_*``
     - ring_clk
     - 2000 / 0
     - 2000 / 0
   * - scan, functional mode
     - ``scan_in``, ``scan_out`` bits 0 to 130; bit 131
     - clk; ring_clk
     - 400 / 0
     - 400 / 0
   * - scan, shift mode
     - ``scan_in``, ``scan_out``
     - as above
     - 4000 / 0
     - 4000 / 0

- ``rst_n`` and ``ring_rst_n`` arrive at 0 ps from their clock's mean, with a path bound of one core cycle
  (909 ps) and 4000 ps that ignores clock latency and no hold check, since only the synchronizer's first stage reads them.
- ``scan_en`` and ``test_mode`` are static, held by case analysis at 0 in the functional mode and at 1 in the
  shift mode.

Partition budgets
-----------------

The bank is closed alone against budgets at its ports. Since release 1.2 the top's layout repairs to the same
budgets, through a budget view of the bank made from its timing view and its mean clock arrival (file
``vwb_bank_CORNER.mean`` beside the views), while the sign-off still times the top against the bank's timing
views. The specification derives the budgets from flat timing of all eight copies, with each net between the levels annotated
whole (section Partition port budgets, runs top-28 and bank-27). Each budget is the time the top takes, from
the mean clock arrival at the bank's registers:

.. list-table::
   :header-rows: 1
   :widths: 20 12 36 32

   * - budget
     - ps
     - the top's worst copy (top-59)
     - the bank's side (bank-57)
   * - input, max
     - 655
     - 537.5, bank 7, ``pr_tag[14]``
     - 254 ps from the pin to its capturing register's setup; the worst input, ``rst_n``, keeps 54.2 ps
   * - input, min
     - 20
     - 37.3, bank 0, ``st_data[247]``
     - hold met for inputs that change 20 ps after its clock
   * - output, max
     - 620
     - 497.1, bank 3, ``sc_conflict``
     - outputs at the pin 289 ps after its clock
   * - output, min
     - -25
     - outputs held until 13.3 ps, bank 6, ``dr_data[145]``
     - outputs held 25 ps past its clock
   * - scan ports, max
     - 454.5
     - switch only while shifting at 100 MHz
     - half of the core cycle

The scan ports keep the minimum budgets of the others. The same budgets hold for every copy, placed in R0 or
mirrored. The top's worst copy is checked against them in flat timing of the final layout.

In release 2.0 the project's budget check passes every copy on the sign-off's extraction. The bank inputs
arrive 37.3 to 537.5 ps after the bank's mean clock and the outputs leave -13.3 to 497.1 ps, so the thinnest
ends keep 17.3 ps over the input minimum and 11.7 ps over the output minimum. In release 1.2 (runs bank-47
and top-49), at the 1.0 GHz budgets of 740 and 650 ps, the inputs arrived 25.5 to 593.2 ps and the outputs
left -10.7 to 557.0 ps, and the thinnest ends were bank 0's ``st_data[473]`` (5.5 ps over the input
minimum) and bank 1's ``dr_data[238]`` (14.3 ps over the output minimum).

Using the timing views
----------------------

- The views are of the functional mode, one per corner, written from the SDC without its port drivers, so the
  next level drives the pins with its own cells.
- Their setup and hold checks include the constraints' 5% on-chip variation, but their delay arcs
  (clock to output, clock latency) do not. Apply ``set_timing_derate -cell_delay`` of 0.95 early and 1.05 late
  where the view is used, as the top's constraints do for the bank's view. So used, the top's view matched
  flat timing of its own paths, and hierarchical timing of the paths through the banks, within 1.1 ps at SS
  and FF (handoff-01).
- No arc of either view passes through the SRAM, since every bank port is registered, and the SRAM's own
  derate of 10% stays inside the bank's sign-off.
- Path bounds given with ``-to``, the ring crossing's, are not in the views. The crossing lies wholly inside
  the block and is signed off there.
- Flat timing from the hand-off netlists must annotate each net between the top and a bank whole. Read
  under its copy, a bank's SPEF puts its side of a port net on the top's net, and the top's SPEF read after it
  replaces that with the top's side alone, so a bank output drives no wire and paths out of the banks read up
  to 84 ps early at SS (top-17 with bank-26). With the two sides joined at the bank pin, as the project's flat
  timing does, arcs through the bank pins agree with the top timed on the bank's views within 1.3 ps at SS and
  2.2 ps at FF (the same runs).

Closure
-------

Both levels pass the sign-off command in release 1.1, the top timed on the bank's views. The last three rows
come from the project's own checks of the same layouts.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - bank
     - top
     - run
   * - setup slack, functional mode, SS
     - +67.6 ps
     - +41.6 ps
     - release 1.1, sign-off
   * - hold slack, functional mode, FF
     - +4.6 ps
     - +7.8 ps
     - release 1.1, sign-off
   * - die
     - 92.664 x 97.740 um
     - 417.528 x 270.540 um
     - release 1.1, sign-off
   * - cells after layout, without taps and fill
     - 18,201
     - 38,071, banks apart
     - release 1.1, sign-off
   * - cells of the synthesized netlist, buffers and ties apart
     - 15,395
     - 20,842
     - release 1.1, sign-off
   * - flat timing, functional mode
     - timed with the top
     - setup +41.6 ps at SS, hold +4.6 ps at FF
     - release 1.1, the project's flat timing
   * - SLVT share of the cells (limit 25% for the design)
     - 0.58%
     - 3.10%, design 1.10%
     - release 1.1, the project's SLVT check
   * - utilization of the core (cells, taps and SRAM)
     - 52.6%, inside the band of 50 to 54%
     - not judged
     - release 1.1, the project's utilization check

The bank's worst hold at FF is on a scan path between two queue lines, into the scan input of
``u_queue.g_line[3].data[421]``, and its worst input holds +7.7 ps at SS (``st_tag[30]``). In all, the block
holds 144,002 synthesized cells.

Release 1.0 left the bank at 55.1%, over its band. Release 1.1 brings it to 52.6% with fewer delay cells.
Synthesis and layout now use the xp sizes, the SRAM is clocked two levels up its clock branch, each input's
port buffer is a delay cell, and the hold repair before the route mends real misses only. At the top, the scan
chains follow the walk of the clock tree and the hold repairs pad only the ends under their margin, so the
top's hold at FF ends at +7.8 ps, where release 1.0 kept +12.4 ps.

Ring crossing
=============

The ring slave runs on ``ring_clk`` and reaches the registers in the core domain by a four-phase request and
acknowledge. ``u_ring_slave.ring_req`` and ``u_ring_regs.ring_ack`` each pass a two-flop synchronizer. The
address, write flag and write data stay stable while the request is high. The read data and error flag are
loaded only at the edge at which the acknowledge rises, and hold until the request has fallen. The acknowledge
falls only after the request has fallen, and a core reset does not clear it. No access is answered while the
core logic is in reset. The access waits through the reset and is then answered with error while the ports are
closed, or the ring side times out and answers it with error. Each bundle is read only under its synchronized
handshake. Assertions in the responder check that a load of the answer raises the acknowledge, that the
acknowledge holds while the request is high and that the answer holds while the acknowledge is high.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - paths
     - constraint
   * - ``ring_clk`` to ``clk``
     - ``set_max_delay`` of one core cycle (909 ps) ignoring clock latency, hold not checked. The bundle settles within one ``clk``
       cycle, before the synchronized request is seen two ``clk`` edges later.
   * - ``clk`` to ``ring_clk``
     - ``set_max_delay`` of one core cycle (909 ps) ignoring clock latency, hold not checked. One ``clk`` cycle is well inside the two
       ``ring_clk`` edges that the synchronized acknowledge takes.

The bounds assume ``clk`` at 1.1 GHz and ``ring_clk`` at 250 MHz at most. The sign-off's crossing check
declares the handshake as synchronized, the two bundles as qualified by it and the reset pins as reset
crossings. It passes on release 1.1 with 164 crossings, all of them declared. An access finishes in time when
frames for this node are at least 8 ring cycles apart (section Ring master).

Test
====

- ``scan_en`` and ``test_mode`` are 0 in the functional mode and 1 in the shift mode, where both clocks run at
  10 ns (100 MHz). With ``test_mode`` high every clock gate is open.
- ``scan_in`` and ``scan_out`` carry 132 chains, none of which leaves a partition or mixes clocks. Bits
  ``14b`` to ``14b+13`` belong to bank b, bits 112 to 131 to the top, and bit 131 is the ring domain's chain.
  Chains on ``ring_clk`` shift with it and the others with ``clk``.
- The four flops of the two reset synchronizers are in no chain.
- The sign-off times the shift mode at +335.0 ps of setup at SS and +5.1 ps of hold at FF (release 2.0).

.. list-table::
   :header-rows: 1
   :widths: 26 14 16 16 28

   * - chains
     - clock
     - flops each
     - inverting
     - run
   * - 0 to 111, 14 a bank
     - clk
     - 385 to 386
     - even index in the bank
     - release 1.1
   * - 112 to 129
     - clk
     - 383
     - all
     - release 1.1
   * - 130
     - clk
     - 376
     - no
     - release 1.1
   * - 131
     - ring_clk
     - 197
     - yes
     - release 1.1

That is 50,643 scan flops. The project's scan check shifts a pattern end to end through every chain. In
release 1.0 each of the 132 chains shifted it in exactly its length. In release 1.1 the check failed at both
levels before any shift, since its trace stopped at an inverter of an xp size (``INVxp33_ASAP7_75t_L``) that the
bank's setup repair had put in a chain. The fault was in the check, not in the chains. With commit 40f5e52,
whose trace counts these inverters, every chain of release 1.1's netlists shifts the pattern in exactly its
length, the bank's 14 and the top's 132.

The test control nets are buffered trees, and at SS ``test_mode`` reaches 232.2 ps of slew and ``scan_en``
147.1 ps at their worst pins in the flow's final report. No pin of either level is over a slew limit in the
sign-off, where the top's worst pin reads 298 ps at SS against 320 ps (release 1.1).

Power
=====

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure, typical corner
     - value
     - run
   * - full load, whole block
     - 138.8 mW
     - release 2.0, sign-off of the top
   * - of which one bank
     - 13.02 mW
     - release 2.0, sign-off of the bank, 8.24 mW of it the SRAM
   * - idle, standard cells against full load
     - 7.669 of 89.761 mW, 8.54%
     - release 2.0, the project's idle power check (limit 15%), SRAM leakage of 1.03 mW apart

Full load is the bench's sustained workload, with one line in and one drained, two probes and one check every
cycle. Idle is the clock running with no requests after the buffer has drained, when the bank gates have
closed. The rows come from two analyses, since the sign-off adds each bank's own result while the idle check
takes both levels flat. The idle check reads each net between the levels whole, with the parasitics that flat
timing joins at the bank pins. In release 1.0 it read each level's alone, and so missed one side of those
nets (8.83% then).

Static IR drop at TT against each level's share of the 2% budget in the 1.1 GHz grade, the bank's with ideal
supplies at its M6 pins, the top's with a feed at every bump:

.. list-table::
   :header-rows: 1
   :widths: 16 16 56 12

   * - level
     - share
     - worst drop
     - run
   * - bank
     - 0.5%
     - 0.38% (2.69 mV), the worse of VDD and VSS
     - bank-57
   * - top
     - 1.5%
     - VDD 1.11% (7.79 mV) over bank 1, VSS 1.16% (8.10 mV) over bank 2
     - top-59

Rules the design relies on
==========================

DR-25 of the review table is an integration rule, with no change in the design. The rules below also carry the
neighbours' side of DR-2, DR-4, DR-6, DR-8, DR-14 and DR-18, as the interface specification states them, and
DR-26 gives a limit that L2 sees.

Core
----

- Tag every probe and check with the epoch code of its place in program order. Send an operation tagged e only
  after the matrix unit's stores of every older epoch have been accepted at the west port, and at least two
  cycles after the last of them, since a store accepted in cycle n is seen from cycle n+2 on. After a replay
  from epoch E, this means the replayed stores of epochs E to e-1 (DR-25).
- The buffer orders requests by their acceptance and does not wait for a store that has not arrived. An older
  tile store accepted after a check is not seen by it, and it will overwrite the core's store in L2 when it
  drains. The buffer does not detect this, so the rule above is the core's to keep.
- Send ``ec(e)`` only for the oldest open epoch, and only in a cycle after the last probe and check tagged e.
  Until ``ec_ready`` is high again, send no operation with the code of e, since that code still means e until
  the commit is processed (DR-2).
- Epochs advance with the matrix unit's stores. The core can commit at most one epoch past the epoch of the
  matrix unit's last store, which leaves O at most two epochs past it, because ``ec_ready`` stays low while
  (S - O) mod 8 is 6 (interface specification, section Commits).
- Expect each probe's answer exactly 7 cycles after it was sent. Resend a probe answered RETRY or WAIT. A MISS
  means the line is to be read from L2.
- Avoid sending both probes to one bank in one cycle, and more than four consecutive probes to one bank, since
  the extra ones get RETRY (DR-6).
- Hold a core store while its check returns ``sc_wait``, and check again later. The store may go to the cache
  or L2 only after a check with ``sc_conflict`` and ``sc_wait`` both 0 (DR-14).
- On ``sc_conflict`` for epoch e, discard the core's own work of epoch e and younger. A commit of e accepted in
  the 7 cycles before ``sc_conflict`` shows the conflict, or from then through the replay handshake, is dropped
  and flagged, so commit e again after the handshake (DR-4).
- Keep the check of the rolled-back epoch (``sc_valid`` high, the same check) through the rollback, so that it is
  transferred in the first cycle after the handshake, ahead of the replay. A check sent later may meet the
  replayed stores and conflict again.
- After a core-domain reset, restart the epoch numbering at code 0 together with the matrix unit.

Matrix unit
-----------

- Send stores in epoch order, one full line per transfer, and advance by at most three epochs between two
  consecutive stores (DR-2). A store that would open a fourth uncommitted epoch is accepted and waits in the
  buffer until the core commits. No store is accepted behind it: ``st_ready`` stays low until the waiting store
  moves on.
- Keep ``st_valid`` and the store stable until ``st_ready``, except across a core reset, which closes the port
  without a transfer.
- On ``rp_valid``, stop the old stream. Every store accepted from the conflict up to and including the
  handshake cycle is discarded by the buffer, so withdraw any old store still pending, raise ``rp_ready``, and
  after the handshake replay every store from epoch ``rp_epoch`` on (DR-18, DR-21).
- ``rp_epoch`` is final once ``rp_valid`` is high. A later conflict of an older epoch can only change it before
  then.

L2
--

- Accept drained lines on ``dr_valid`` and ``dr_ready``. ``dr_addr`` is a line address.
- Make a line accepted on the drain port visible to every core read that reaches L2 after the acceptance. The
  buffer stops forwarding a line only after L2 has accepted it, so a core read after a MISS finds the line in
  L2 (DR-8).
- Lines of one address always come from one bank and in order. Lines of different addresses may come in any
  order.
- ``dr_valid`` can fall without a transfer when the buffer's core domain is reset.
- With ``dr_ready`` high and no other bank draining, a committed line reaches the drain port at most 37 cycles
  after the later of the acceptance of its epoch's commit and the drain-port transfer of the previous line of its
  bank, whatever the stores, probes, checks and rollbacks (release 1.3, DR-26, interface specification, section
  ECO 1: drain reads ahead of line writes). The line's store must have been accepted, and be within the window,
  at least 172 cycles before the commit. With every bank offering the bound is 43 cycles. Releases up to 1.2 have no such bound: under an endless stream of conflicts into one bank a
  committed line of that bank can wait for its drain without bound, and without rollbacks its drain reads wait at
  most 315 cycles.
- From release 1.3 a probe can be answered WAIT for up to 178 cycles after the store it waits on was accepted,
  or for a store accepted beyond the window after the commit that brings it within the window, against 58 before
  (interface specification, section ECO 1, Line writes and WAIT).

Ring master
-----------

- Send frames of four bytes on consecutive ``ring_clk`` cycles: node id, command, data, status 0x00. This node's
  id is 0x5A. Every byte comes back 8 ring cycles later, answered if the frame was for this node.
- Leave at least 8 ring cycles between the starts of two frames for this node, so that every access finishes in
  time. A closer frame may be answered with error status 0x01.
- Read status 0x01 as "not done", for example while the core domain is in reset. A write answered 0x01 may or may
  not have taken effect, so read it back.

Estimates on the SRAM views
===========================

Each bank's fakeram7_64x256 has an abstract LEF and one Liberty view, at the typical corner, which serves
every corner. What rests on them is an estimate:

- the bank's paths into and out of the SRAM, the probe's read among them, timed with the typical view under a
  derate of 10%;
- the SRAM's power (7.51 mW of each bank's 11.85 mW at full load in release 1.1, and its leakage when idle)
  and so the static drop, whose worst point in the bank lies on the SRAM;
- the SRAM's hold at its inputs, which the bank's hold repair met against the same view.

The SRAM has no layout in the kit. Its cell in the GDS is empty and stands only for its LEF pins, so the chip
team merges the memory's own layout there and checks it in its LVS.

Hand-off views
==============

``make handoff`` writes the views of both levels from their final databases into ``build/handoff/``, and
``make signoff`` runs it once both levels are signed off. Each file is made again only when the content of
its inputs changes, and a final check fails the target unless every level's LEF, netlists, Liberty and SDC
name the same pins, the pins sit on the outline and on the layers above, the abstract obstructs the
level's own layers, and no shape of the abstract or the GDS reaches past the outline. In release 1.1 the check
passed on both levels, with the bank's 1,342 pins on M3 and M5 and the top's 1,780 pins on M4 to M7, and every
shape of each level's LEF and GDS inside its outline. Release 1.0's top had rows on the column's north and south
edges, whose rails and grid reached up to 23 nm past the outline. Release 1.1 has no rows there.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - files (level is ``vwb_bank`` or ``kalix_vwb``)
     - content
   * - ``level.gds``
     - The level's layout. The top's holds each bank's layout; the SRAM cell is empty.
   * - ``level.lef``
     - The abstract: outline, signal pins, ``VDD`` and ``VSS`` (bank on M6, top on M9) and obstructions over
       every layer the level owns.
   * - ``level.v``, ``level_physical.v``
     - The final netlist without taps and fill, and with them and every supply connection. Neither level has
       decap cells.
   * - ``level_slow.lib``, ``level_typical.lib``, ``level_fast.lib``
     - Timing views at SS, TT and FF, each written in a session that reads only its own corner's libraries. The
       top's rest on the bank's of the same corner.
   * - ``level_func.sdc``, ``level_shift.sdc``
     - The constraints of each mode as the layout was timed, the bank's with the partition budgets.
   * - ``level.spef``
     - The parasitics of the flow's final extraction. The kit has one set of extraction rules, so one file
       serves every corner, as the sign-off's SS, TT and FF parasitics are one extraction too. The sign-off's
       own extraction reads a few percent less capacitance and more resistance (handoff-01).

=============================
kalix-vwb specification
=============================

kalix-vwb is the versioned tile-store buffer of one matrix coprocessor in a server CPU. The matrix unit writes
64-byte lines speculatively, each tagged with one of four epochs. The buffer keeps every line as a new version
until the core commits its epoch, forwards buffered data to the core's load probes meanwhile, and drains
committed lines to L2. A conflict found by a core store check rolls back that epoch and all younger ones, and the
matrix unit replays them.

We build it in ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C) as eight copies of one hardened bank partition,
``vwb_bank``, around a top level, ``kalix_vwb``, that holds the crossbar. Each bank holds one fakeram7_64x256 SRAM.
The trial synthesis at ``VERSIONS`` = 32 sets the planned sizes at about 15,000 cells for each bank and 21,000
for the top, about 141,000 in all (section Sizes from the trial synthesis).

What is seen at the pins and at the bank ports is stated in the interface specification. This document gives the
structure, the floorplan and clocking, and the derivation of the main sizes and margins.

Function
========

- The matrix unit sends one line per cycle at most, with its address and epoch code. The line becomes a new
  version in the bank that its folded line address selects.
- The core sends up to two load probes per cycle. Each gets FORWARD with 16 bytes, WAIT, MISS or RETRY exactly 7
  cycles later.
- The core sends up to one store check per cycle. Its result (conflict and wait) comes 7 cycles later. A conflict
  rolls back the check's epoch and every younger one, and the matrix unit replays from that epoch.
- The core commits the oldest epoch. Committed versions drain to L2, one line per cycle at most.
- A register ring on its own 250 MHz clock reads identification, epoch state, event counters and error flags.

The sustained rate is one line in and one line drained per cycle, with two probes and one check per cycle.

Epochs
------

A core operation tagged e is ordered after the matrix unit's stores of older epochs and before its stores of
epoch e. So a probe sees strictly older versions, committed ones included, and a check conflicts with versions of
its own or a younger epoch. At most three uncommitted epochs hold stores, which leaves a fourth code for core
operations that come after the youngest. The epoch manager extends each 2-bit code to a 3-bit sequence number
when the request enters the top. Banks compare only sequence numbers, so a commit or rollback in flight cannot
change what an earlier request means.

A commit does not wait for the stores of its epoch. Each bank keeps its last committed sequence number, and a
store of that epoch or an older one enters as committed. A store that the ingress holds while its epoch commits
is marked committed and enters its bank as such. A store that would open a fourth uncommitted epoch waits in the
ingress and counts as younger than every core operation until commits make room. A rollback is broadcast to
every bank at once and squashes stores of the rolled-back epochs wherever they are.

The buffer orders requests by their acceptance and never waits for a store that has not yet been sent. The core
keeps to the order of epochs instead. It sends an operation tagged e only after the matrix unit's stores of
every older epoch have been accepted. The exact rules, with the windows in which the order of two requests is
free, are in the interface specification, sections Epochs, Rollback and replay, and Requests that meet.

Banks
=====

Bank b holds the lines whose folded line address is b: bit i of b is the XOR of line bits i, i+3, i+6 and so on.
A tile whose rows lie at a power-of-two pitch then spreads over all eight banks. The tag is line bits 33:3, and
the top rebuilds bits 2:0 from the tag and the bank.

- The version table holds ``VERSIONS`` entries in arrival order, in flops: valid, tag, sequence number,
  committed, draining and one written bit per half. Stores are allocated at the tail and drained from the head,
  and a rollback frees a suffix, because stores arrive in epoch order.
- The data of entry i lies in SRAM words 2i (bytes 0 to 31) and 2i+1 (bytes 32 to 63).
- A store queue of four lines holds data until its two SRAM writes. The top sends a store only with a queue
  credit and an entry credit, and the entry is allocated when the store arrives.
- The single SRAM port serves probe reads, then line writes, then drain reads. A probe answered MISS or WAIT
  leaves its cycle to writes and drains, and a bank takes probes in at most four consecutive cycles.
- Two drain registers let the next line be read while the top has not yet taken the last. A draining version
  stays valid until L2 has accepted its line.

Under the sustained workload a bank sees on average two line writes, two drain reads and two probe reads in eight
cycles, so its SRAM port is busy about three cycles in four.

Top level
=========

- Store ingress at the west end of the spine: a skid buffer with a registered ``st_ready``, the bank fold, the
  credit counters and the ingress compare. The 548-bit store bus runs east along the spine to two store-bus
  registers, one in the spine beside each half (banks 0, 1, 4 and 5, and banks 2, 3, 6 and 7).
- Probe and check requests enter at the south end of the column. Their input registers have a copy at the column,
  which makes the RETRY and WAIT decisions, and a copy beside each half in the spine, which feeds the banks.
  Responses return on two AND-OR chains along the spine, one per probe, into a register at the crossing of the
  spine and the column, and from there to the output register at the south end.
- The epoch manager sits at the crossing. It holds O and S, the commit and check pipeline, the rollback and
  replay sequence, and the epoch broadcasts.
- The drain arbiter chooses among the banks in round-robin order with a registered grant beside each bank. A
  take and the bank's offer each pass a register at the arbiter and one beside the bank, so a bank is taken at
  most once in six cycles. With lines spread over the eight banks the sustained drain needs one take per bank in
  eight cycles. Drain data comes through an AND-OR mux along the spine to a capture register at the column and
  then to an egress buffer of five lines at the east pins.
- The ring slave sits at the north end of the column on ``ring_clk``. Its registers live in the core domain and
  are reached through a four-phase request and acknowledge with two-flop synchronizers.

Probe pipeline
--------------

Every probe passes the same seven registers, whichever bank it goes to. Near banks get the same stages, only
placed differently.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - edge
     - register
     - place
   * - 1
     - probe input register (bank fold computed ahead of it)
     - column south end, and beside each half of the spine
   * - 2
     - bank input register (bank select and RETRY decided ahead of it)
     - bank, port edge
   * - 3
     - hit vector (tag and sequence compare)
     - bank
   * - 4
     - youngest-older select and SRAM address, latched by the SRAM
     - bank
   * - 5
     - SRAM data, chunk select and status, bank output register
     - bank, port edge
   * - 6
     - response register at the end of the AND-OR chains
     - spine, at the column
   * - 7
     - probe output register driving ``prN_status`` and ``prN_data``
     - column south end

The compare and the select take a cycle each, because the 32-entry match feeds the SRAM address and must close
under the SLVT limit. A slot freed between edges 3 and 4 is masked in the select, and a selected version's words
are not written again before its read at edge 5. Checks use the same stages up to edge 5 and give their result at
edge 7 through the epoch manager.

Floorplan
=========

.. code-block:: text

                  north: ring, ring_clk, scan
    +--------+--+--------+------+--------+--+--------+
    | bank 4 |  | bank 5 |      | bank 6 |  | bank 7 |   north row, MX
    +--------+--+--------+      +--------+--+--------+
  W | ingress        store bus, drain bus, responses   egress | E
    +--------+--+--------+      +--------+--+--------+
    | bank 0 |  | bank 1 |column| bank 2 |  | bank 3 |   south row, R0
    +--------+--+--------+------+--------+--+--------+
                  south: probes, check, commit, clk, rst_n

- Two rows of four banks face the spine with their port edges. The north row is mirrored about the x axis, so one
  bank layout serves every site and the pins keep their x positions.
- The column runs north to south between banks 1 and 2 (and 5 and 6). The other gaps between banks are plain
  channels of at most 12 um.
- The die is a rectangle with its long edges north and south, aimed at 1.6:1 and about 1.54:1 after the
  rounding to the bump grid. The outline follows from the bank at 52% utilization, channels of at most 12 um,
  and the spine and column sized by their wires (section Die outline).
- Bank x positions lie on a 1.728 um grid, the common multiple of the site width and the M3, M5 and M7 pitches,
  and rows on the 0.27 um row grid.

Sizes from the trial synthesis
------------------------------

We synthesized both levels at ``VERSIONS`` = 32, the largest table of the planned range of 24 to 32 and so the
nearest to the planned bank, and keep that value. The first plan put a bank at 22,000 cells and the top at 16,000,
about 192,000 cells in all. Those were estimates, and the trial replaces them.

.. list-table::
   :header-rows: 1
   :widths: 34 16 14 36

   * - level
     - cells
     - flops
     - source
   * - bank
     - 14,954
     - 5,366
     - run bank-07, 41 clock gates from the RTL
   * - top, banks left out
     - 20,756
     - 7,463
     - trial synthesis of the top's own RTL
   * - design, eight banks and the top
     - 140,388
     - 50,391
     - sum

We therefore plan about 15,000 cells for a bank and 21,000 for the top. The bank's flops came close to the
estimate of about 5,300 (table, queue, input and drain registers), while its other cells were well under it.
The clock tree, the hold repair and the routing add cells (18,576 in run bank-14, whose RTL had 5,397 flops), and
a later hold repair on the extracted wires added 496 more (run bank-16).

Bank area
---------

The bank floorplan sizes the core from the netlist at 52% utilization, counting each flop at the size of its scan
flop and adding the taps and the SRAM. For the netlist of run bank-07 this gives a core of 90.342 x 95.580 um
(354 rows of 1,673 sites) and a die of 92.502 x 97.740 um, with a margin of 1.08 um (run record "Bank floorplan
and placement", section Outline). Utilization is 51.8% at the floorplan and 56% after routing (run bank-16).

Bank outline
------------

- The SRAM stands in the corner of the edge opposite the port edge, in R0, so its pin edge (521 signal pins on
  M4 along 46.8 um) faces the bank's logic. It has a row-free halo of 3.24 um, and a soft placement blockage of
  4.32 um on its pin edge leaves room for the hold buffers at its inputs.
- Port registers lie along the port edge. The version table and the match sit between the port edge and the
  SRAM, and the store queue and drain registers beside the SRAM.
- The die aspect sets the bank aspect (section Die outline).

Pins per bank port edge
-----------------------

The ports of ``vwb_bank`` have 647 input bits and 695 output bits, 1,342 in all. All lie on the port
edge, on the vertical layers M3 and M5.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - group
     - in
     - out
     - total
   * - clock, reset, scan (14 chains)
     - 18
     - 14
     - 32
   * - store and credits
     - 547
     - 2
     - 549
   * - probe
     - 37
     - 130
     - 167
   * - check
     - 35
     - 2
     - 37
   * - epochs
     - 8
     - 1
     - 9
   * - drain
     - 2
     - 544
     - 546
   * - status
     - 0
     - 2
     - 2
   * - sum
     - 647
     - 695
     - 1,342

On the 92.502 um port edge M3 has 2,569 tracks (0.036 um pitch) and M5 1,927 (0.048 um pitch). With a pin on every
other track, so that each pin keeps a free neighbour, the edge offers 1,284 + 963 = 2,247 places, and the 1,342
pins use 60% of them, for example about 800 on M3 and 540 on M5. Pins are ordered along the edge like the spine's
bus tracks above them, so each bus drops straight down to its pins.

Spine
-----

The spine's height is set by the wires that cross it beside the column, where the cut is densest.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - wires through the cut beside the column
     - count
   * - store bus
     - 548
   * - drain bus
     - 545
   * - two response chains (2 x 130)
     - 260
   * - probe and check requests
     - about 120
   * - epoch broadcasts, credits, gate enables, drain grants for four banks
     - about 60
   * - scan lines of four banks (4 x 28) and scan enables
     - about 114
   * - sum
     - about 1,650

M4 (0.048 um) and M6 (0.064 um) give 20.8 + 15.6 = 36.5 horizontal tracks per um. At 60% use that is 21.9 wires
per um, so 1,650 wires need 75 um. M2 stays for the spine's own cells. The spine is 75 um tall.

Column
------

The south half of the column carries the probe requests (2 x 39 used bits), the probe answers (2 x 130), the
check and commit requests and their results (44), and ``clk`` and ``rst_n``, about 384 wires. M5 and M7 give 36.5
vertical tracks per um, 21.9 wires per um at 60% use, so the wires need 18 um. The north half carries fewer (ring
20, scan 262). The floorplan asks for 40 um, which leaves room for the clock trunk and the probe output and input
registers at the south end, and the rounding of the bank pitches to the bump grid makes it about 32 um (section
Die outline).

Die outline
-----------

With bank width w and height h, the die is ``4 w + G`` wide and ``2 h + S`` tall, where S is the 75 um spine and G
the two channels and the column. The bank floorplan chooses the bank's aspect for a die of r = 1.6. With ``w h =
A``, the bank's area,

.. code-block:: text

   2 r h^2 + (r S - G) h - 4 A = 0

It takes G = 64 um (two channels of 12 um and a column of 40 um). For the trial netlist this gives the bank
outline of section Bank area and an estimated die of about 434.0 x 270.5 um (1.60:1).

The top floorplan then places the banks on slots. A slot pitch is the bank width plus the nominal gap (10 um for
a channel, 40 um for the column), rounded to a multiple of 25 um, half the bump pitch, and then to the 1.728 um
grid. The channels and the column are what the rounding leaves, and the die is rounded up to the site width and
the row grid. For the bank of section Bank area:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - pitch (um)
     - gap (um)
   * - channel (banks 0 and 1, 2 and 3)
     - 100.224
     - 7.722
   * - column (banks 1 and 2)
     - 124.416
     - 31.914

This gives a die of 417.366 x 270.540 um. The gaps come out narrower than the 64 um the bank floorplan assumed, so
the die is less elongated than the aimed 1.6:1. The first top floorplan read a narrower bank view and gave 415.044
x 269.460 um (1.54:1), with channels of 10.08 um and a column of 34.3 um. The outline is not yet frozen. It follows
the bank view that the top reads, so it moves by a few sites whenever the bank's layout changes, and it is fixed at
RTL freeze.

Top pins
--------

.. list-table::
   :header-rows: 1
   :widths: 15 15 35 35

   * - edge
     - pins
     - layers
     - room
   * - west
     - 554
     - M4, M6
     - within the spine's 75 um, 2,734 tracks
   * - east
     - 548
     - M4, M6
     - within the spine's 75 um, 2,734 tracks
   * - south
     - 392
     - M5, M7
     - within about 22 um either side of the column
   * - north
     - 282
     - M5, M7
     - at the north end of the column

Timing
======

Wire delay estimates
--------------------

We estimate a repeated wire at 0.8 ps/um. This is the flow's average signal RC (32 ohm/um and 0.17 fF/um) with an
LVT BUFx4 every 100 um at SS (about 30 ps intrinsic delay and 1.15 kohm drive from its Liberty). M6 and M7 reach
about 0.6 ps/um, which we keep as margin. A scan flop's clock-to-output delay at SS is about 80 ps and its setup
about 35 ps. The SRAM's abstract gives 218 ps from clock to data and 50 ps setup at every corner, so figures
through it are estimates.

Probe pipeline against wire lengths
-----------------------------------

The farthest bank from the column is bank 3 (or 0, and their north neighbours). Its far pin lies about 222 um
along the spine from the column's centre, and the spine's centre is 140 um above the south pins. These lengths
were taken on the first estimate of the die, about 450 x 281 um. The trial die is smaller in both directions, so
they are upper bounds.

.. list-table::
   :header-rows: 1
   :widths: 10 40 14 18 18

   * - stage
     - path
     - wire (um)
     - estimate (ps)
     - available (ps)
   * - pins to 1
     - fold at the south end, column, spine to the far half's register
     - 258
     - 120 + 206 + 35
     - 520
   * - 1 to 2
     - half register, select and RETRY, to the farthest bank input register
     - 140
     - 80 + 90 + 112 + 35
     - 970
   * - 2 to 3
     - tag fan-out to 32 entries, compare, hit vector
     - 50
     - about 350
     - 970
   * - 3 to 4
     - youngest-older select, slot encode, SRAM address
     - 40
     - about 400
     - 920
   * - 4 to 5
     - SRAM read, chunk select, bank output register
     - 40
     - 218 + 32 + 30 + 35
     - 970
   * - 5 to 6
     - bank output register, AND-OR chain to the column register
     - 259
     - 80 + 207 + 75 + 35
     - 970
   * - 6 to 7
     - column register to the output register at the south end
     - 140
     - 80 + 112 + 35
     - 970
   * - 7 to pins
     - output register to the pins
     - 10
     - 90
     - 520

Available time is the 1 ns period less 30 ps of setup uncertainty, less the 450 ps port budget at the pins and
less the SRAM setup at edge 4. Every stage keeps at least 150 ps of estimated slack.

Bank port budgets
-----------------

One set of budgets holds for every placed and mirrored bank, derived from the farthest bank. Budgets count from the
mean clock arrival at the bank's port registers.

- Inputs: every bank input is driven by a top register beside the bank, in the spine beside its half. The
  external path is the register's clock-to-output delay, a fan-out buffer and at most 140 um of wire, about 80 +
  30 + 112 = 222 ps. We give it 0.40 ns (40% of the period). The bank keeps 0.57 ns for at most 50 um of wire to its
  input register.
- Outputs: every bank output leaves from a register and drives into the spine. The longest external path is the
  response chain and the drain mux from the farthest bank to the column registers, about 207 + 75 + 35 = 317 ps.
  We give it 0.55 ns (55%). The bank keeps 0.42 ns for its clock-to-output delay and at most 50 um of wire.
- Minimum delays are 0. Hold at the boundary is met by balancing the top's clock to the bank's (section Clock
  tree), and any fix is made on the top side.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - ports
     - input delay (ns)
     - output delay (ns)
     - mode
   * - every bank input except clock and scan
     - 0.0 to 0.40
     -
     - func
   * - every bank output except scan
     -
     - 0.0 to 0.55
     - func
   * - ``scan_in``, ``scan_out``
     - 5.0
     - 5.0
     - shift

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - clock
     - func
     - shift
     - notes
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - Core clock, enters at the south pins.
   * - ``ring_clk``
     - 4.0 ns
     - 10 ns
     - Asynchronous to ``clk``. Enters at the north pins.

Setup uncertainty is 30 ps and hold uncertainty 8 ps. Setup is checked at SS with 5% OCV, hold at SS and FF. The
two clocks are asynchronous groups. Every crossing goes through a two-flop synchronizer (``vwb_sync`` or
``vwb_reset_sync``) or is held stable by the four-phase handshake, and those paths get a maximum delay of one
``clk`` period with a written reason.

Clock tree
----------

- A trunk runs from the ``clk`` pin up the column to the crossing, and a fishbone runs east and west along the
  spine to the eight bank clock pins and the top's registers.
- One clock gate (``vwb_clock_gate``) per bank sits in the spine within 10 um of the bank's clock pin and drives
  that pin alone. Its enable comes from a register (interface specification, section Clock gating), and the
  gate's enable path is checked as a clock-gating check.
- The top's registers that exchange data with a bank are balanced to the clock arrival at the bank's port
  registers, that is the gate's delay plus the bank's clock-pin latency from its timing view. This keeps hold at
  the boundary from depending on the gate's insertion delay under OCV.
- Inside the bank, gates serve the version entries, the store queue, the drain registers and the probe data
  registers, and the bank's tree is built from its clock pin.
- ``ring_clk`` has a small tree of its own at the north end of the column.

Resets
======

- ``rst_n`` enters at the south pins and goes through ``vwb_reset_sync`` (two flops) at the column. Its registered
  output closes the handshake ports at one clock edge, and the core logic resets one edge later. A register
  pipeline of equal depth carries the reset to every bank's ``rst_n``.
- The ports open only when the request has ended, the core logic is out of reset and every bank reports
  ``reset_done``.
- ``ring_rst_n`` follows the same scheme in the ring domain, closing ``ring_out_valid`` first.
- Past the synchronizers all resets are synchronous, because ASAP7's scan flops have no asynchronous reset. No
  raw reset pin reaches any logic but its synchronizer.

The behaviour at the pins is stated in the interface specification, section Resets.

Scan
====

- Full scan with mux-D flops (SDFH) in chains of at most 400 flops. No chain crosses a partition boundary or
  mixes the two clock domains. Synchronizer flops stay out of the chains.
- Each bank has ``BANK_CHAINS`` = 14 chains, room for 5,600 flops. The 5,366 flops of run bank-07 fill them to at
  most 384 a chain.
- The top has ``TOP_CHAINS`` = 20 chains, so ``SCAN_CHAINS`` = 132. The last chain serves the ring domain alone
  and the other 19 the core domain. The first top placement put 7,262 scan flops on ``clk`` and 197 on
  ``ring_clk``, with the 4 synchronizer flops left out, so 19 core-domain chains hold at most 383 flops each.
- In the shift mode ``scan_en`` and ``test_mode`` are 1, every clock gate is open, and both clocks run at 10 ns.

Power grid and IR drop
======================

- Banks use M1 and M2 rails with M5 and M6 straps, and bring their supplies out on M6. The straps run over the
  SRAM and reach its M4 supply stripes.
- The top uses M7 straps to reach the bank pins and its own cells, and an M8 and M9 mesh fed at bump sites
  modelled by their pad footprint. Each rail has a bump every 50 um, with VSS half a pitch east of VDD. The grid
  offset is chosen from the SRAM positions so that every SRAM lies under a VDD and a VSS bump. Bank pitches are
  rounded to multiples of 25 um and then to the 1.728 um grid, which keeps all eight SRAMs within 0.4 um of the
  same bump phase.
- Signals route up to M7 at the top and up to M6 in a bank.

The 2% static drop is split into 0.4% inside a bank (2.5 mV, measured from its M6 pins) and 1.6% at the top (10.1
mV, from the bumps to the bank pins and the top's cells). The two add, because the top's analysis ends at the bank
pins and the bank's analysis starts there, so a cell inside a bank sees both drops. Each SRAM counts 5 mW at full
activity, about 7.9 mA per rail, since its abstract has no power. Over its 1,556 um2 that is 3.2 W/mm2, the
densest load on the die, which is why the bumps are aligned to the SRAMs.

Idle power and threshold voltages
=================================

Idle power is standard-cell power with the clock running and no requests, after the buffer has drained. It must
stay at or below 15% of the standard-cell power on the sustained workload, both measured on the same routed
database.

- With no requests, every bank's ``busy`` falls and its hold counter runs out, so the eight bank gates close. The
  banks' 42,928 flops, of the design's 50,391, then see no clock.
- The top's data registers (skid entry, store-bus registers, drain capture and egress, probe copies and response
  registers) load only with a valid transfer and are clock-gated by it.
- What keeps running is the trunk and fishbone up to the gates, the top's valid and control registers (a few
  hundred flops), the ring slave and leakage. We expect this to be well under the 15% limit and measure it on the
  routed database.

LVT is the base threshold voltage. SLVT is used only where timing repair needs it, at most 25% of the cells. The
bank's match and select path is its expected user.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - target
     - figure
     - measured by
   * - 1.0 GHz at SS with 5% OCV, hold at SS and FF
     - setup and hold slack
     - sign-off at each level, flat timing across both levels
   * - port budgets per partition
     - bank budgets above, flat slack
     - sign-off of the bank, flat timing script
   * - probe latency 7 cycles, equal for every bank
     - ``bench_probe_latency_cycles`` at most 7, ``bench_probe_latency_spread_cycles`` 0
     - testbench on RTL and netlists
   * - sustained throughput
     - ``bench_store_lines_per_kcycle``, ``bench_drain_lines_per_kcycle`` and ``bench_checks_per_kcycle`` at least
       990, ``bench_probes_per_kcycle`` at least 1980
     - testbench workload run
   * - idle power at most 15% of full load
     - idle ratio
     - own script on the routed database
   * - SLVT at most 25% of cells
     - SLVT share
     - own script on the final netlists
   * - static IR drop within 2% per rail
     - 0.4% bank, 1.6% top
     - sign-off at each level
   * - scan chains of at most 400 flops, inside one partition
     - chain lengths
     - scan shift simulation, floorplan and scan check
   * - 52% bank utilization, channels of at most 12 um
     - floorplan
     - floorplan and scan check, outline at RTL freeze

Estimates to replace
====================

The trial synthesis has replaced the estimates of cells and flops, the bank area and outline and the bank's
scan chain count. The following figures remain estimates until the first routed databases of the top:

- the die outline, until RTL freeze, and the top's scan chain count, until the package gives the top 20 chains;
- wire delay per um, the SRAM's timing, and the stage estimates of the probe pipeline;
- the spine and column wire counts, until the global route of the top shows their use;
- the idle power share.

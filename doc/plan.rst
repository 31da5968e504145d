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
- The single SRAM port serves probe reads, then line writes, then drain reads. From release 1.3 a drain read
  that has waited eight cycles goes ahead of line writes (interface specification, section ECO 1). A probe
  answered MISS or WAIT leaves its cycle to writes and drains, and a bank takes probes in at most four
  consecutive cycles.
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

With the routed bank's view (92.664 x 97.740 um) this gives the frozen outline below. The gaps come out
narrower than the 64 um the bank floorplan assumed, so the die is a little less elongated than the aimed 1.6:1.

RTL freeze and outline
----------------------

We froze the RTL at the first routed databases of both levels (runs bank-16 and top-14). From here an RTL change
needs a reason from a report, a review row or a failing test, named in its commit. The outline follows from 52%
utilization in the bank, the channel and column widths that the bump rounding leaves, and the spine:

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - item
     - size (um)
     - derived from
   * - bank partition
     - 92.664 x 97.740
     - 52% utilization of the trial netlist (section Bank area)
   * - channels (banks 0 and 1, 2 and 3, and above)
     - 7.560
     - slot pitch of 100.224 um
   * - crossbar column (banks 1 and 2, 5 and 6)
     - 31.752
     - slot pitch of 124.416 um, column wires (section Column)
   * - spine
     - 75.048
     - spine wires (section Spine)
   * - die
     - 417.528 x 270.540
     - 4 banks, 2 channels and the column wide; 2 banks and the spine tall

The die is 112,958 um2 with an aspect of 1.54:1, long edges north and south.

Partition port budgets
----------------------

The bank is closed alone against budgets at its ports, and the top against the bank's timing views. Budgets
count from the mean clock arrival at the bank's registers, as the sign-off measures them. A budget is the time
that the top takes, so the bank keeps the rest of the cycle: for an input, the time from its pin to the capturing
register's setup; for an output, the time from the clock to its pin.

The split for the 1.1 GHz grade (909 ps) comes from flat timing of the top with all eight routed copies of
release 1.3 (runs bank-50, top-51), each boundary net annotated with both its top and its bank part (``make
check-port-budgets``), timed at 909 ps, at SS for the maximum and FF for the minimum, with 5% OCV. The table
gives what the top takes at each copy. These times run from the copy's mean clock to the top's registers and
ports, so they do not depend on the period, and the 909 ps session repeats release 1.3's 1.0 GHz figures to
0.1 ps. South copies stand in R0 and north copies mirrored (MX); banks 1, 2, 5 and 6 are the near copies beside
the column.

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 16 16

   * - copy
     - place
     - input max (ps)
     - input min (ps)
     - output max (ps)
     - output min (ps)
   * - bank 0
     - south, far west
     - 510.9
     - 25.5
     - 492.1
     - 10.8
   * - bank 1
     - south, near
     - 405.4
     - 40.2
     - 455.6
     - -10.7
   * - bank 2
     - south, near
     - 544.8
     - 69.8
     - 457.6
     - -3.8
   * - bank 3
     - south, far east
     - 590.7
     - 123.6
     - 557.0
     - 42.8
   * - bank 4
     - north, far west
     - 505.1
     - 25.6
     - 484.0
     - 45.5
   * - bank 5
     - north, near
     - 417.2
     - 57.6
     - 458.9
     - -10.0
   * - bank 6
     - north, near
     - 560.8
     - 62.3
     - 458.4
     - 13.8
   * - bank 7
     - north, far east
     - 593.2
     - 104.4
     - 489.8
     - 37.3

An output's minimum is the earliest change that the top's capturing registers allow, counted like the SDC's
``-min`` output delay, so a negative value asks the bank to hold its outputs beyond the clock edge.

The bank's own part comes from release 1.3's bank timed alone at 909 ps with the 30 ps setup uncertainty, by
the sign-off's slack check where it names a port and otherwise by an OpenSTA session on the same netlist and
extraction (run record, release 1.3 at 0.909 ns). One bank layout serves every copy, so one figure stands for
all eight.

=================  ==============================  ===========================================
End                the bank needs                  binding pin
=================  ==============================  ===========================================
input max          163.7 ps from pin to register   ``st_valid`` into ``st_valid_q``
input min          data from 15.7 ps on            ``st_data[104]`` (hold +4.3 ps at 20 ps)
output max         198.1 ps from clock to pin      ``dr_data[26]`` from ``u_drain.dr_data[26]``
output min         outputs change from 57.8 ps on  ``dr_data[451]`` (hold +24.8 ps at -25 ps)
=================  ==============================  ===========================================

No copy takes more than the maxima below, so the grade asks no repair of the top's boundary paths. We split each
maximum near the middle of the window between what the top takes and what the bank needs.

- Input maximum 655 ps. The far east copies take up to 593.2 ps (bank 7, ``st_data[480]``, and bank 3,
  ``st_data[104]``, 590.7 ps), so 655 leaves the top 61.8 ps. The bank keeps 909 - 30 - 655 = 224 ps and needs
  163.7 ps of it, 60.3 ps of margin. This confirms the provisional figure.
- Output maximum 620 ps. The top takes 557.0 ps at most (bank 3, ``ep_rollback_done`` into the epoch manager),
  so 620 leaves the top 63.0 ps. The bank keeps 909 - 30 - 620 = 259 ps and needs 198.1 ps, 60.9 ps of margin.
  The provisional 592 ps would have left the top 35.0 ps and the bank 88.9 ps. The top is the level that fails
  at 909 ps, and a fix in its epoch manager can lengthen the worst output, so the top gets the even share.
- Input minimum 20 ps. The top gives at least 25.5 ps (bank 0, ``st_data[473]``; bank 4, ``st_data[76]``,
  25.6 ps), 5.5 ps of margin, and the bank meets hold on data from 15.7 ps on, 4.3 ps of margin. A minimum of
  30 ps took about 25 um2 of delay cells out of each bank (runs bank-22 and bank-23), but the top would then
  need delay on every input that arrives earlier, eight copies over. Hold does not change with the period.
- Output minimum -25 ps. The top's registers need the bank's outputs to stay until 18.7 ps after its mean clock
  (bank 1, ``dr_data[238]``). With -25 the bank holds them 33 ps, 8 of which are the hold uncertainty, which
  leaves the top 14.3 ps. The bank's outputs change no earlier than 57.8 ps, 24.8 ps beyond that.
- The scan ports keep half the core cycle, 454.5 ps, in the bank and 40% of it, 363.6 ps, at the top's ports.
  They switch only while shifting at 100 MHz, and the functional mode times them only so that the layout
  repairs hold on the shift paths. At 909 ps the bank meets them with +91.8 ps (``scan_en``) and flat timing
  with +22.2 ps (``scan_in[13]`` into bank 0). A budget of 680 ps gave ``scan_en`` a tree of 1,059 buffers in
  10 levels at placement, against 263 in 8.

The split fits without moving a register. Every copy is checked against these budgets in flat timing of the
final layout (``make check-port-budgets``).

The top's layout repairs to the budgets, not to the bank's views, which leave many pins more time. Its
placement, tree, route and ECO time the bank's pins against a budget view: the bank's own view with each
functional port arc replaced by its budget, counted from the bank's mean clock arrival at its registers, which
the bank's view step writes for each corner. Outputs keep the view's rise with load beyond the bank's 5 fF, and
the scan ports keep the view's arcs, since their budgets bind only while shifting. The final stage and the
sign-off time the real views.

Bank clock tree
---------------

The bank's tree is built for skew within 30 ps and leaf slew within 60 ps, and its registers at SS lie 7 ps
before to 13 ps after their mean. Two groups of pins are clocked apart from that mean, as their setup and hold
windows allow.

- The SRAM's inputs have a hold time of 50 ps. Clocked with the leaf of its nearest registers (one level up its
  branch, about 4 ps ahead of the mean), the write data missed hold by 17.9 ps at FF without delay cells, while
  the address and controls kept 123.3 ps of setup at SS and the read data 578 ps (run bank-31, measured by
  ``flow/bank/sram_window.tcl``). Every ps that the SRAM is clocked earlier moves one ps from the inputs' setup to
  their hold, and adds to the read data's setup. The window is therefore 18 ps (FF) to 123 ps (SS) ahead of
  that place, and the SRAM is hung two levels up its branch, 33 ps ahead of the mean at SS and 20 ps at FF. The
  write data then meets hold by 25.2 ps at FF without delay cells, and the address keeps 89.4 ps of setup (run
  bank-36).
- The registers at input pins see data no earlier than the input minimum of 20 ps after the mean. Clocked with
  the rest they need about 13 ps of delay at FF on the median input. Hanging them one level up their branches
  clocked them 8 to 31 ps later instead, since the nets higher in the tree are long and loaded (runs bank-37 and
  bank-38), so they stay on their leaves and each input's port buffer is a delay cell (``HB2xp67``, about 19 ps
  at FF).

Hold before the global route repairs real misses only. The placement's estimates differ from the extracted
wires by more than the few ps of margin, and a margin there left the input registers 17 ps past hold on the
median (run bank-39).

Top repair margins
------------------

The top's routed stages extract with OpenROAD's extractor from their DEF, as the sign-off does, and on one
SPEF the flow's timer and the sign-off's read hold alike to 0.0 ps and setup 2.4 ps apart (run top-45). The
margins follow from that:

- Hold on global routes is repaired with 10 ps in hand, since hold at FF fell by 8.5 and 6.2 ps from the global
  route to the extraction (runs top-44 and top-45).
- The ECO reads the extraction and pads only real hold misses, and keeps 3 ps of setup for the 2.4 ps between
  the timers. It reads the repaired layout once more for slew, since its own delay cells load some nets.

Speed grade 1.1 GHz
===================

The 1.1 GHz grade is the same design with ``clk`` at 909 ps at SS, on the frozen outline and the bank's frozen
pins, so that it drops in for the 1.0 GHz part. ``ring_clk`` stays at 250 MHz and scan shift at 100 MHz. Every
constraint that stands for one core cycle is the SDC's ``core_period``: the clock, the bound on ``rst_n``, the
two bounds of the ring crossing and the functional scan budgets (40% of the cycle at the top's ports, half of it
at the bank's). The outside delays are the neighbours' logic and the wire across the cluster and stay in ps:
400 ps west, 450 ps south, 550 ps east and 2.0 ns on the ring. A south input therefore keeps 459 ps of the cycle
in place of 550, and an east output 359 ps in place of 450. The port budgets of the bank are derived in section
Partition port budgets (inputs 20 to 655 ps, outputs -25 to 620 ps).

Stage budgets at 909 ps
-----------------------

Release 1.3's routed databases timed at 909 ps (run record Release 1.3 at 0.909 ns) fail on 32 endpoints, all
of them paths from an input port of the top. Nothing inside the bank and nothing between the levels fails. The
table gives each stage of the main paths with what it has at 909 ps and what release 1.3's layout takes.

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 32

   * - stage
     - budget at 909 ps
     - release 1.3 slack
     - what it takes
   * - south probe inputs to the probe input register (edge 1)
     - 429 ps after the 450 ps outside, less setup
     - -44.6 ps
     - 109 um port wire without a buffer (165 ps), bank fold and select in 9 gates (224 ps)
   * - probe input register to the bank's input register (edge 2)
     - the bank's input budget, 655 ps
     - +157.9 ps (+61.8 ps to the budget)
     - broadcast bus along the spine, 593.2 ps at the far copies
   * - bank match to SRAM address (edge 4)
     - 909 ps in the bank
     - +13.8 ps
     - compare, youngest-older select, an 85 ps hold cell and the SRAM's 50 ps setup
   * - bank output to the response register (edge 6)
     - the bank's output budget, 620 ps
     - +153.6 ps (+63.0 ps to the budget)
     - AND-OR response chains along the spine
   * - response register to the probe output register and pins (edge 7)
     - 459 ps before the 450 ps outside
     - +97.6 ps
     - column wire to the south edge
   * - south check inputs to the check registers
     - as edge 1
     - -45.3 ps
     - 106 um port wire without a buffer (143 ps), fold and decode in 8 gates (248 ps)
   * - commit epoch to the epoch manager
     - as edge 1
     - -14.2 ps
     - 107 um port wire (156 ps) and 6 gates
   * - store bus, west inputs to the ingress
     - 509 ps after the 400 ps outside
     - -33.6 ps
     - ``st_epoch`` through 11 gates (310 ps) after a buffered 167 um wire (119 ps)
   * - drain egress, bank to the east pins
     - 359 ps before the 550 ps outside
     - +21.4 ps
     - select fan-out of 17 and 15, 50 um to the pin
   * - drain ready, east input to the drain arbiter
     - 359 ps after the 550 ps outside
     - -10.0 ps
     - 254 um from the east edge (168 ps) and 4 gates
   * - bank's own registers
     - 909 ps
     - +5.2 ps
     - ``entry_valid`` to ECO 1's drain wait count, 16 cells

The delays we plan with come from the same timing at SS with 5% OCV. A long wire at the top, buffered with
BUFx4f or BUFx6f about every 70 um, costs 0.65 to 0.71 ps per um; with BUFx2 every 90 um it costs 1.33 ps per um.
An unbuffered port wire of 107 um costs 143 to 165 ps. A NAND2x1 takes 20 ps, an XOR2x1 29 to 34 ps, and a
scan flop's clock to output 65 ps unloaded and 91 to 93 ps at a fan-out of five to seven. The registers that
capture the south inputs sit in the spine and are clocked 56 to 64 ps ahead of the mean clock that the
budgets count from.

Fixes by class
--------------

- South inputs (probe, check and commit). The plan fenced the capture registers of these inputs at the foot of
  the column, within 30 um of the south pins, so that the 107 um wire to the spine would move into the next
  stage. Fenced alone, the registers moved south but the fold and decode stayed in the spine, and the wire ran
  up and back (run top-53). Fenced together with the logic ahead of them, the registers were clocked up to
  78 ps after the mean and setup read -100.3 ps after the tree (run top-56). The fence is therefore off
  (``SOUTH_INPUT_FENCE`` in the top's layout settings), and the layout's setup repair closes the class with
  SLVT and rebuilt fold logic: +19.0 ps at the top's worst path in release 2.0. No latency changes and no RTL
  moves, so the second step of the plan, moving the bank fold behind the probe input register, was not built.
  The port wires under 150 um are still bare, and buffering them (about 70 ps in place of 143 to 165 ps) is
  the next lever for this class.
- Store inputs. ``st_epoch`` feeds 11 gates of the ingress's commit and order logic. The layout's setup repair
  sizes and moves them to SLVT; the path has no register to move without a latency change.
- Drain ready. The 254 um wire from the east edge is buffered by the repair at 0.7 ps per um.
- Bank. The bank meets 909 ps on its own with the margins of the 1.0 GHz flow. Its thinnest paths are ECO 1's
  drain wait count (+5.2 ps in release 1.3) and the SRAM address (+13.8 ps), and the layout repairs to a 20 ps
  setup margin.
- Repeater spacing is not a lever on long wires: the delay-optimal spacing does not depend on the period, and
  the flow buffers every wire over 150 um already (run top-24 spaced them at 100 um and lost 9.4 ps).

SLVT, power and utilization
---------------------------

- SLVT is held under 25% of the cells. Release 1.3 had 1.29%. The repairs may use SLVT on paths that miss,
  never on the bank's input port buffers, which are delay cells (``HB2xp67``) for the input minimum and hold the
  FF hold margin. The bank's layout keeps its port buffers out of every repair. SLVT leaks about ten times as
  much as LVT, so each SLVT cell counts in both the full-load and the idle power.
- Each SRAM counts 5.5 mW at full activity (5 mW at 1.0 GHz scaled with the clock). The static drop is shared
  0.5% in the bank and 1.5% at the top; scaled from release 1.3 (0.35% and 1.06%) the grade reaches about 0.39%
  and 1.17%.
- Idle power is measured against full load at the same clock of 909 ps (``make check-idle-power`` runs the
  testbench at that period). Clock and switching power scale with the clock in both, so the share stays near
  release 1.3's 8.2% unless leakage grows with SLVT.
- Bank utilization stays in its band of 50 to 54%. The bank's floorplan is sized from the synthesized netlist at
  50%, and the tree, hold cells and repairs add about 2.5 points (52.7% in release 1.3); the grade adds SLVT
  swaps, which do not change area, and few buffers.

Estimates to replace
====================

The trial synthesis has replaced the estimates of cells and flops, the bank area and outline and the bank's
scan chain count. The following figures remain estimates until the first routed databases of the top:

- wire delay per um, the SRAM's timing, and the stage estimates of the probe pipeline;
- the spine and column wire counts, until the global route of the top shows their use;
- the idle power share.

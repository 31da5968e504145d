Bank closure against the partition budgets
==========================================

Runs bank-17 to bank-26 rebuilt the bank from synthesis with the partition budgets of the specification
(section Partition port budgets) and the outline that was frozen with the RTL (92.664 x 97.740 um, now a
setting of the floorplan rather than a result of it). Each run took about a minute from synthesis to the
final database on 8 threads. They were judged by the final database's cell area, its hold cells and its
slack at both corners. Utilization counts the cells, the taps (33.5 um2) and the SRAM (1,556.1 um2) over the
core of 8,650.4 um2, as ``check-utilization`` does.

Budgets
-------

Run bank-17 took input budgets of 20 to 680 ps and output budgets of -25 to 650 ps for every port. The first
try gave the scan ports the same 680 ps, and ``scan_en`` then needed 1,059 buffers in 10 levels at
placement, against 263 in 8 at 500 ps. The scan ports switch only while shifting, so they keep 500 ps
(constraints and ``signoff/vwb_bank.toml``), and the run was started again. It met timing with 80.9 ps of
setup slack at SS, but came out larger than bank-16 (3,262.0 against 3,236.3 um2): it held 3,080 delay
cells, against 2,158 in bank-16.

Hold cells
----------

Most of the bank's cell area above the synthesized netlist is delay cells. The following runs each changed
one cause and kept what helped:

.. list-table::
   :header-rows: 1
   :widths: 10 48 12 12 10 10

   * - run
     - change
     - delay cells
     - cell area (um2)
     - util. (%)
     - hold FF (ps)
   * - bank-16
     - before: budgets 0 to 500 ps
     - 2,158
     - 3,236.3
     - 55.8
     - 11.8
   * - bank-17
     - budgets of the specification, input minimum 20 ps
     - 3,080
     - 3,262.0
     - 56.1
     - 12.7
   * - bank-18
     - input minimum 30 ps
     - 2,493
     - 3,220.5
     - 55.6
     - 11.4
   * - bank-19
     - SRAM clocked one tree level up, HB1xp67 as input port buffer
     - 3,035
     - 3,243.5
     - 55.9
     - 12.4
   * - bank-20
     - HB1xp67 input port buffer, SRAM as before
     - 2,729
     - 3,228.8
     - 55.7
     - 12.3
   * - bank-21
     - BUFx2 port buffers again, hold margin on global routes 12 to 6 ps
     - 2,091
     - 3,196.6
     - 55.3
     - 11.3
   * - bank-22
     - chain leaves in falling clock arrival, ECO hold margin 10 to 7 ps
     - 1,932
     - 3,188.0
     - 55.2
     - 10.8
   * - bank-23
     - input minimum back to 20 ps
     - 2,256
     - 3,213.3
     - 55.5
     - 10.1
   * - bank-24
     - SRAM clocked one tree level up
     - 2,225
     - 3,206.6
     - 55.4
     - 11.7
   * - bank-25
     - budgets read again on the parasitics; slew repair after the ECO
     - 2,185
     - 3,205.3
     - 55.4
     - 13.0
   * - bank-26
     - ECO mends real hold misses only
     - 1,695
     - 3,176.7
     - 55.1
     - 8.1

The delays at FF are the flow's own, on its extraction. Area moved by up to 15 um2 between runs that changed
nothing of substance (bank-19 against bank-24), so single steps smaller than that are not told apart.

- Shift paths. All 329 shift paths that still had delay cells in bank-21 crossed from one clock leaf to
  another. The chains now visit their leaves in falling order of clock arrival, so that each crossing
  launches on the later clock. Delay cells on shift paths fell from 406 to 189.
- SRAM clock. The copy of a leaf buffer that clocks the SRAM put it 28 ps after the registers at SS, on top
  of its 50 ps input hold. Hung one level further up, it is clocked 5 ps after them.
- Input minimum. At 30 ps the bank needs about 25 um2 fewer delay cells than at 20, but the top gives its
  inputs 26 ps without delay (specification, section Partition port budgets), so 20 stays.
- Margins. The repair on global routes kept 12 ps and found 947 endpoints under it. At 6 ps, hold at FF on
  the extracted wires was still 8.1 ps before the ECO. The ECO's repair, at any margin of zero or more, also
  pads endpoints that meet hold narrowly: in bank-25 it found no miss and added 490 delay cells. At a margin
  just under zero it mends misses alone, and added none in bank-26.
- Port buffers. The sign-off wants a buffer at every input that meets logic. HB1xp67 in place of BUFx2 saved
  5 um2 of buffers but the repair then added more delay cells than that (bank-19, bank-20).

Utilization
-----------

None of these runs, nor bank-27 below (55.0%), brings the bank to 54%, the upper edge of the band at which the outline was drawn. The
best is 55.1% (bank-26, 3,176.7 um2); 54% needs 3,080 um2. The synthesized netlist counts 2,906 um2 with its
flops at scan size, so the clock tree, the port buffers and the delay cells may add 6% to it, and they add
9%: 208 clock buffers, 656 port buffers (45.7 um2) and 1,695 delay cells (109 um2), most of them at the
SRAM's inputs and at input registers. The miss stays in ``signoff/pending`` with this figure.

Sign-off of bank-24
-------------------

The whole sign-off ran on bank-24. Every check of the layout passed but one:

.. code-block:: text

    FAIL  electrical   11 of 13 items passed, 171 s
            fail slew/func/SS: 2 pins over; worst hold3706/Y 0.3407 ns (at most 0.32), hold3707/Y 0.3265 ns

Both are delay cells that the ECO placed away from the SRAM input they drive. The ECO now runs the design
repair after its hold repair, which buffered both nets (bank-25).

Pins frozen with the outline
----------------------------

The first top laid out on the views of bank-26 (run top-27) stopped at the detailed route with 49,960
violations. Its global route had 13% of the die over capacity, up to 150% above bank 3's port edge, against
7% and 131% on the views of bank-16, and the tree's registers spread to 72.7 ps after the mean. The bank's
pins had moved: the floorplan placed them by the bank's own netlist within each interface's stretch of the
edge, and a new synthesis moved 1,285 of the 1,342. The top's spine is drawn to the pins of bank-16, so the
pins are now frozen with the outline: ``flow/bank/freeze_pins.py`` wrote their places from the DEF of
bank-16 into ``flow/bank/pins.csv``, which the floorplan reads (run bank-27).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure (flow's extraction)
     - bank-26
     - bank-27
   * - cell area (um2), utilization
     - 3,176.7, 55.1%
     - 3,167.9, 55.0%
   * - delay cells, clock buffers
     - 1,695, 208
     - 1,602, 193
   * - setup at SS, hold at FF
     - +95.8, +8.1 ps
     - +92.0, +8.3 ps
   * - registers from the mean at SS, SRAM
     - -9.5 to +15.9, +5.1 ps
     - -7.5 to +8.2, -23.7 ps

Input budget and the last slew repair
-------------------------------------

Flat timing with whole boundary nets showed the top taking up to 707 ps to the far east copies, so the input
maximum went from 680 to 740 ps (run bank-28, 3,175.8 um2, 55.1%). The slew repair after the ECO then took
HB1xp67, which the hold repair had freed, as the buffer of a long SRAM input wire, and the sign-off read 338 ps
of slew against 320. With the delay cells barred again before that repair, electrical passes (run bank-29).
Release 1.0 (run bank-31, and bank-30 before it) repeats bank-29 exactly and signs off at 55.1%.

Bank clock tree, routing and final views
========================================

The bank was taken from its placed database through the clock tree (``7_cts``), the global and detailed
route (``8_route``), a hold repair on the extracted wires (``9_eco``) and the final extraction
(``9_final``), with ``make bank-final bank-gds bank-views``.
Timing is read at SS and FF in one session, with propagated clocks, 5% derates and the port budgets of
``constraints/vwb_bank.sdc`` counted from the built tree. The figures below come from the RTL as it stood
at 15:36 (``rtl/vwb_bank_table.sv`` last), whose netlist has 15,049 cells and 5,397 flops.

=======================  ===============  ===============  ===============
Figure                   7_cts            global route     9_final
=======================  ===============  ===============  ===============
Cells (no taps, fill)    18,025           18,580           19,076
Design area, use         4,762 um2, 55%   4,797 um2, 55%   4,826 um2, 56%
Setup WNS SS / FF        +88.4 / +259.3   +110.9 / +240.0  +123.3 / +276.0
Hold WNS SS / FF         +17.3 / +4.1     +17.6 / +12.2    +30.9 / +11.8
TNS setup and hold       0                0                0
Registers from the mean  -8.8 to +13.9    -8.8 to +19.7    -7.8 to +13.9
SLVT                     19 (0.1%)        31 (0.2%)        31 (0.2%)
=======================  ===============  ===============  ===============

Slack is in ps, skew at SS in ps around the mean clock arrival of the registers. The global route has no
overflow, with 23.5% of the tracks of M2 to M6 in use, and the detailed route ends with no violation and no
antenna finding (ASAP7 has no antenna rules). Extraction uses the platform's rules, read once for each
corner.

Clock tree
----------

The tree is built with ``-max_skew 30`` and ``-max_slew 60`` on the 41 clock gates of the RTL. It has 217
buffers, a latency of 203 to 223 ps at SS and 60 ps of slew at the registers, the tree builder's own
figures. The SRAM clock pin is taken off before the tree and given a copy of the leaf buffer, on the ungated
tree near the SRAM, whose registers are clocked nearest the mean. Our first try copied the nearest leaf and
clocked the SRAM 43 ps ahead of the registers, and joining the SRAM to a leaf net directly clocked it
50 ps after them. The SRAM now follows the registers by 19 ps at SS and 11 ps at FF, which the hold repair at its
inputs takes up. The copy is chosen by the leaf's registers, not by its own arrival, and one netlist of the
day put it 39 ps late.

Hold and the scan chains
------------------------

The first tree needed 3,429 hold buffers, reached the repair's cap of 20% and left -13.6 ps at FF. Of the
hold cells, 2,119 sat on scan inputs. The chains had been stitched by place before the tree, so neighbours
in a chain hung on different branches, up to 50 ps apart with derates. The tree stage now reorders each
chain leaf net by leaf net (the chain keeps its flops and ports, and the new order is in
``reports/7_cts_chains.txt``). The HB delay cells are also freed for hold repair, with a margin of 5 ps.

====================================  ==========  ==========  ===========
Tree stage (netlist of 5,366 flops)   Hold cells  Hold FF ps  Setup SS ps
====================================  ==========  ==========  ===========
BUFx2 only, margin 15 ps              3,429       -0.7        +84.6
HB cells, margin 5 ps                 3,402       -13.6       +31.5
HB cells, chains by leaf net          1,500       +7.3        +30.5
====================================  ==========  ==========  ===========

The inputs need the rest of the hold cells. Their budget is 0 ps against the mean arrival, which the
early derate moves 10 to 20 ps ahead of a late register, so each input register needs 40 to 60 ps of delay
at SS. The fakeram's 50 ps of hold (55 ps with its derate) is met with delay cells in the room west of the
SRAM. They also sit on the slowest setup paths (SRAM address and write data), which end with +124 ps.

SRAM pins and the router
------------------------

The first detailed route stopped at once with DRT-0073: none of the 521 SRAM pins had an access point.
The SRAM stood at y = 1.080 um, which puts its M4 pins half a track (24 nm) off the M4 grid of 48 nm. The
floorplan now lifts the SRAM to the next height that puts its pins on the tracks (1.104 um), and the route
then took one minute with no violation.

Port buffers
------------

The first whole sign-off failed ``electrical:port_buffers`` with 17 ports wired straight to logic or to a
flop (``dr_done``, ``ep_commit_valid``, ``scan_out[10]`` and more). The tree stage now gives every port
that meets anything but a buffer a ``BUFx2`` of its own (658 ports, before hold repair), and each later stage
counts the ports that are left (none).

Hold after extraction
---------------------

With a hold margin of 5 ps on global routes, one endpoint (``scan_in[3]`` through its port buffer into
``st_data_q[31]``) went from +10.7 ps at global route to -0.5 ps at FF after extraction. With 12 ps the
flow read +0.7 ps after extraction, but the sign-off read -5.9 ps at FF on the same path:

.. code-block:: text

    fail hold/func/FF: -0.005859 ns (at least 0), scan_in[3] to st_data_q[31]$_DFF_P_/SI;
         1 of 16496 endpoints miss, by 0.005859 ns in all

The sign-off chose another register as the reference of the port budgets (``st_tag_q[9]``, 7 ps earlier at
FF than the flow's), since it picks the register nearest the mean over three corners. The stage ``9_eco``
now extracts the routed bank, repairs hold on the extracted wires with a margin of 10 ps, places only the
new cells, routes again the 988 nets whose pins changed and fills the rows anew. It added 496 cells, and the
route ended with no violation.

=========================  ================  ================
Hold WNS, ps (SS / FF)     Flow, extracted   Sign-off
=========================  ================  ================
Route margin 12 ps         +5.8 / +0.7       -3.0 / -5.9
ECO, margin 10 ps          +30.9 / +11.8     see the sign-off record
=========================  ================  ================

Static drop
-----------

The rows end 3.24 um west of the SRAM, between two M5 pairs of the 5.4 um pitch, and the hold cells of the
SRAM inputs crowd at those row ends. An estimate with ``analyze_power_grid`` (typical corner, 0.2 input
activity, 12.1 mW) read 0.46% on VDD and 0.49% on VSS there, over the bank's limit of 0.4%. A pair of M5
straps 1.5 um inside the row ends brings it to 0.30% and 0.33%. The sign-off's own drop needs the workload
of the testbench, which does not pass yet.

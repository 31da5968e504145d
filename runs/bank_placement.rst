Bank floorplan and placement at 1.0 GHz
=======================================

The bank was placed from its first netlist on, with the outline, SRAM, pins, grid and scan of the flow in
``flow/bank``. Timing is read after detailed placement with estimated parasitics at SS, with scan flops,
clock gates, 5% derates and 30 ps of setup uncertainty, and an ideal clock. The command is
``make bank-place``, the log ``build/vwb_bank/logs/6_place.log`` and the paths
``build/vwb_bank/reports/6_place_setup.rpt``.

Outline
-------

The floorplan script sizes the core from the netlist at 52% utilization (cells with flops at the size of
their scan flop, taps and the SRAM) and chooses the aspect so that two rows of four banks and a 75 um
spine give a top die near 1.6:1.

=====================  =========================================
Item                   Value (netlist of 5,366 flops)
=====================  =========================================
Core                   90.342 x 95.580 um (354 rows of 1,673 sites)
Die                    92.502 x 97.740 um
Top die, estimated     434.0 x 270.5 um, 1.60:1
Utilization            51.8% at the floorplan, 53% after repair
Taps                   1,150 ``TAPCELL_ASAP7_75t_R``, every 25 um
Scan chains            14, the longest of 384 flops
=====================  =========================================

Density and SRAM halo
---------------------

The first placements packed the logic against the port edge at a target density of 0.62 and left the
south-west corner empty. The hottest places of the routing estimate were in the row-free strip west of
the SRAM, where its 520 pins fan out. We lowered the density to 0.50 and widened the halo from 2.16 to
3.24 um, on the same netlist (5,330 flops):

=======  =======  =========  ========  ======================
Density  Halo um  WNS ps     TNS ps    Tracks over 115%
=======  =======  =========  ========  ======================
0.62     2.16     +120.6     0         15
0.50     2.16     +110.3     0         11
0.50     3.24     +109.8     0         3
=======  =======  =========  ========  ======================

The setup cost of the spread is about 10 ps. The latest netlist (5,366 flops) gives +112.1 ps, TNS 0,
and hold -7.1 ps before any hold repair. Its global route (``make bank-congestion``) has no overflow on any
layer, 22% of the tracks of M2 to M6 in use and 29% on M3, the busiest:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M3              342137        100294           29.31%             0 /  0 /  0
    Total          1328181        292227           22.00%             0 /  0 /  0

The SLVT share after placement is 0.2% (37 of 15,939 cells), and 274 buffers and ties were added.

Limiting paths
--------------

The worst path runs from the version table's valid bits through the drain and write selection to the
SRAM address, 22 cells deep::

    Startpoint: u_table.entry_valid[31]$_DFFE_PP_
    Endpoint: u_port.u_sram.u_macro (rising edge-triggered flip-flop clocked by clk)
      100.2  100.2 ^ u_table.entry_valid[31]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)
       ...
       18.9  807.9 ^ u_port.u_sram.u_macro/addr_in[5] (fakeram7_64x256)
      -50.0  920.0   library setup time
             112.1   slack (MET)

Next come the rollback sequence number into the queue count (119 ps of slack) and ``scan_en`` into the
SE pins (136 ps, through a tree of 212 buffers in 8 levels). Outputs have 235 ps and the SRAM
read data 606 ps.

Not checked yet: the clock tree, which will move the SRAM's clock against the flops', hold repair,
routing and extracted parasitics.

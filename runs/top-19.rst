Clock insertion at the top
==========================

Run top-19 tried clock trees of less insertion on the placement of run top-18, one session each, and judged
them by the hold misses after the tree and the delay cells that the repair needed. The top's registers are
clocked at the banks' clock pins plus the banks' own insertion (about 190 ps at SS), so the latency of the
whole tree follows the time that the clock takes from the pin to the banks' gates.

Where the time went
-------------------

Traced from ``u_bank0/clk`` back to the pin in the tree of run top-17 (late arrivals at SS):

.. code-block:: text

    gen_gate\[0\].u_gate.u_clock_gate.u_cell/GCLK  ICGx1_ASAP7_75t_R    ( 51.3,  98.5)  298.1
    clkbuf_leaf_0_clk/Y                            BUFx24_ASAP7_75t_L   ( 97.8, 122.0)  245.0
    clkbuf_1_0__f_clk/Y                            BUFx16f_ASAP7_75t_L  (224.6, 130.4)  170.9
    clkbuf_0_clk/Y                                 BUFx12f_ASAP7_75t_L  (182.0,  99.6)  125.5
    port clk

The tree builder put its root buffer at the middle of its first loads, in the spine, so the port's own
driver (``BUFx2_ASAP7_75t_R`` by the constraints) drove the 116 um from the pin at the foot of the column:
125 ps before the first buffer had switched. The clock tree stage now builds the root from ``BUFx24`` and
moves it into the row at the pin, where it joins the fence of the column's foot and is locked once legal.
The root is common to every sink, so skew does not change. Moved alone, the ``BUFx4`` root of the first
try made the tree 13 ps later, since it then drove the long wire itself.

Every input port misses hold after the tree by the derates on the latency: the reference register of the
budget is timed early and the capturing register late, and they share little of the tree. This is what the
clock tree stage repairs, so less latency means fewer delay cells there.

.. code-block:: text

    stage 6_cts_tree fast: ends that miss hold, shift 49 (-21.3 ps), ports 1022 (-40.5 ps), from_banks 0 (0.0 ps), into_banks 0 (0.0 ps), other 4 (-1.7 ps)

Estimates against extraction
----------------------------

With the root at the pin, the tree read 415 ps at SS after placement, 479 ps on global routes and 405 ps
once extracted (run top-20). The platform's wire values are pessimistic on global routes, and the route
stage's hold repair, with its 10 ps margin, added 3,409 delay cells on that picture. The tool settings now
give a hook (``ESTIMATE_HOOK``) that takes the estimates from the kit's extraction rules. The tree then reads
the same latency after placement and on global routes, and hold misses none at global route before repair.

=====================================  ===============  ===============  ===============  ===============  ===============
Tree (placement of top-18)             top-17 settings  root at pin      and 70 um reach  no BUFx2, BUFx3  root, estimates
=====================================  ===============  ===============  ===============  ===============  ===============
Latency SS / FF after the tree         505 / 294 ps     415 / 266 ps     460 / 284 ps     411 / 264 ps     435 / 269 ps
Bank clock pins at SS                  288 to 298 ps    203 to 215 ps    247 to 254 ps    208 to 217 ps    217 to 222 ps
Hold TNS SS / FF before repair         -47.9 / -37.2    -39.8 / -30.3    -45.4 / -31.3    -40.6 / -38.0    -46.1 / -39.5
Worst port hold at FF                  -48.4 ps         -40.5 ps         -40.4 ps         -46.7 ps         -49.1 ps
Delay cells after the tree stage       1,956            2,175            2,269            2,271            2,252
Latency SS / FF on global routes       n.r.             479 / 316 ps     n.r.             n.r.             436 / 270 ps
Delay cells after global route         n.r.             5,584            n.r.             n.r.             3,500
=====================================  ===============  ===============  ===============  ===============  ===============

TNS is in ns, n.r. is not run. The columns are: the settings of run top-17; the ``BUFx24`` root at the pin;
the same with ``-distance_between_buffers 70``, whose repeaters each added more delay than they saved;
the root with a buffer list without ``BUFx2`` and ``BUFx3`` (837 ``BUFx24`` in the tree and worse hold at
FF); the root with estimates from the extraction rules. The last one is the flow's setting (run top-20
carries the root at the pin, runs top-21 to top-24 the root and the estimates).

The count of delay cells after the tree barely follows the latency: at FF every input port still misses by
40 to 49 ps, most of it the 10% derate spread over the whole latency, and the repair uses two cells for most
ports in each case. The gain comes at global route and in the ECO.

Not tried: a trunk to the eight bank gates apart from the registers' tree, and faster cells for the banks'
gates (``ICGx1_ASAP7_75t_R`` is the RTL's own cell).

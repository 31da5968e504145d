Top clock tree, routing and final database
==========================================

The top was taken from its placement through the clock tree (``6_cts``), the global and detailed route
(``7_route``), an ECO on the extracted wires (``8_eco``) and the final extraction (``9_final``), with
``make top-final top-gds top-final-picture``. The figures below come from the RTL of commit 2cf51c2, whose
netlist has 20,727 cells and 7,471 flops, and from the bank's views of 16:19. Timing is read at SS and FF in one
session, with 5% derates, propagated clocks and the port budgets counted from the built tree.

Clock tree
----------

clk enters at the foot of the column. Each bank's clock gate stands in the first row beside the bank's
clock pin, and the tree builder balances the banks' clock pins against the top's registers with the
insertion delay of the bank's view (about 190 ps at SS, 110 ps at FF). The banks' pins are reached 190 to
200 ps before the top's registers at SS, as their views ask. The tree has 1,373 buffers over 7,272 sinks
behind 889 inferred gates and the 8 bank gates, at most 10 levels deep, and aims at 45 ps at SS.

A clock buffer joins no fence, so the leaves of the 260 probe registers fenced at the column's foot stood
outside it. Aimed at 60 ps, the routed tree reached 77 ps at SS there, and the sign-off read 66.9 ps at the
typical corner on 10 pins (limit 60). Evening out the routed tree took both its rounds back.
The tree stage now puts each buffer that drives fenced registers into their fence (50 buffers), and aims at
45 ps. The routed and extracted tree then reaches 46.4 ps at SS at most.

The price is the depth. The top's registers are clocked at 453 ps (SS) and 267 ps (FF), and the input ports
have a hold budget of 0 ps against the mean arrival. Under the 5% derates the reference register and the
capturing register share little of the tree, so 1,021 input ports missed hold by up to 70 ps after the tree
and needed delay cells. The final netlist holds 15,409 of them (HB1 to HB4). A trunk with the banks' branch
taken off ahead of a common delay would give most of that back to the common path; it was not tried.

Routing
-------

Four faults were found and mended on the way.

- ``repair_design`` on global routes buffered 34,556 nets against long wires that no limit asks for (38,675
  buffers) and left setup at -185 ps. The route stage now runs timing repair alone on global routes.
- The first detailed route left 149 checker violations. 85 were ``Port Not Drawn`` on the M9 bump pins: the
  straps stood 0.8 um west of the bumps, since pdngen's ``-offset`` places a stripe's centre line and the
  script had subtracted half a width. The M9 and M8 offsets are now the bumps' own.
- The other 64 were end-of-line, area and spacing faults on M3 and M4 at the south banks' port edge, all
  at y = 97.82 to 97.85 um (26 end-of-line keep-outs and 18 minimum areas on M4 among them), where up to
  five nets met in 0.1 um beside neighbouring pins of banks 0 to 3.

  A second router call and an ECO that took up the wires of the faulty nets both stayed at 35 to 45. The
  north banks were clean, and their M5 pins turned onto M6, while the south banks' pins dropped to M4. The
  cause was an M6 strap pair (VDD 97.57 to 97.86 um, VSS 97.95 to 98.24 um) across the south banks' port
  edge. The power stage now places the M6 straps 2.08 um clear of both port edges (offset 2.776 um). The
  south banks were also lifted by 12 nm, so that their port edge lies on the north banks' M4 track phase,
  but that alone did not cure the faults.
- Hold at FF fell from +6.0 ps after the tree to -0.2 to -2.8 ps on the extracted wires, on shift paths
  between neighbours of a chain (``probe_data[178]`` to ``probe_data[74]/SI``). The ECO stage extracts,
  repairs hold to 10 ps with the placed cells locked (3,689 delay cells in the final run), and routes again
  the 7,370 nets whose pins changed, with no violation.

=======================  ===============  ===============  ===============  ===============
Figure                   6_cts            global route     extracted        9_final (ECO)
=======================  ===============  ===============  ===============  ===============
Cells (no taps, fill)    44,010           45,960           45,960           49,649
Cell area                5,974 um2        6,560 um2        6,560 um2        6,775 um2
Setup WNS SS / FF (ps)   +21.4 / +201.7   +42.4 / +203.4   +37.7 / n.r.     +37.7 / +226.0
Hold WNS SS / FF (ps)    +20.1 / +6.0     +21.2 / +10.0    +19.3 / -0.2     +26.5 / +9.1
TNS setup                0                0                0                0
Registers from the mean  -10.9 to +19.5   -9.4 to +17.8    n.r.             -17.0 to +14.8
Clock latency SS / FF    489 / 286 ps     520 / 317 ps     n.r.             453 / 267 ps
SLVT                     3,659 (8.3%)     4,763 (10.4%)    4,763            4,763 (9.6%)
=======================  ===============  ===============  ===============  ===============

Registers from the mean are in ps at SS around the mean clock arrival of the top's registers (n.r.: not
reported by that step). Global route uses 24.9% of the tracks of M2 to M7, with one edge over by one track at
bank 2's corner of the crossing (capacity 15, usage 16, clock leaves and ``pr0_data[2]``), which the
detailed route resolves. The detailed route ends with no violation and no antenna finding (ASAP7 has no
antenna rules), in 6 minutes on 8 threads.

=======================  ====================  ====================
Detailed route           first                 final
=======================  ====================  ====================
Checker violations       149                   0
M9 bump pins not drawn   85                    0
M3/M4 faults at banks    64                    0
Block pins not entered   186                   none reported
=======================  ====================  ====================

The GDS is merged by KLayout from the final DEF, the kit's cells and the bank's own GDS, which overwrites the
bank's LEF abstract; the fakeram stays a black box. A first merge named the bank's LEF by a relative path,
which KLayout reads from the DEF's folder: the banks became empty cells of no size, and the mirrored north
banks were placed 97.74 um low. The make target now passes absolute paths.

Not checked here: flat timing across the banks. The typical corner is read by the sign-off only.

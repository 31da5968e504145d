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
insertion delay of the bank's view (about 190 ps at SS, 110 ps at FF). The banks' pins are reached 185 to
200 ps before the top's registers at SS, as their views ask. The tree has 1,213 buffers over 7,272 sinks
behind 889 inferred gates and the 8 bank gates, at most 11 levels deep.

The price is the depth. The top's registers are clocked at 427 ps (SS) and 257 ps (FF), and the input ports
have a hold budget of 0 ps against the mean arrival. Under the 5% derates the reference register and the
capturing register share little of the tree, so 1,021 input ports missed hold by up to 68 ps after the tree
and needed delay cells. The final netlist holds 16,149 of them (HB1 to HB4), about 1,000 um2. A trunk with
the banks' branch taken off ahead of a common delay would give most of that back to the common path; it was
not tried.

Routing
-------

Four faults were found and mended on the way.

- ``repair_design`` on global routes buffered 34,556 nets against long wires that no limit asks for (38,675
  buffers) and left setup at -185 ps. The route stage now runs timing repair alone on global routes.
- The first detailed route left 149 checker violations. 85 were ``Port Not Drawn`` on the M9 bump pins: the
  straps stood 0.8 um west of the bumps, since pdngen's ``-offset`` places a stripe's centre line and the
  script had subtracted half a width. The M9 and M8 offsets are now the bumps' own.
- The other 64 were end-of-line, area and spacing faults on M3 and M4 at the south banks' port edge, all
  at y = 97.82 to 97.85 um::

      Violations left: 85 Port Not Drawn on M9, 26 Lef58EolKeepOut on M4, 18 Min Area on M4, ...
        5 at ( 38.29 97.82 ) - ( 38.39 97.85 ): more nets than tracks

  A second router call and an ECO that took up the wires of the faulty nets both stayed at 35 to 45. The
  north banks were clean, and their M5 pins turned onto M6, while the south banks' pins dropped to M4: an M6
  strap pair (VDD 97.57 to 97.86 um, VSS 97.95 to 98.24 um) lay across the south banks' port edge. The power
  stage now places the M6 straps 2.08 um clear of both port edges (offset 2.776 um). The south banks were also
  lifted by 12 nm, so that their port edge lies on the north banks' M4 track phase; that alone did not cure
  the faults.
- Hold at FF fell from +6.0 ps after the tree to -4.1 ps on global routes and -2.8 ps on the extracted wires,
  on shift paths between neighbours of a chain (``probe_data[178]`` to ``probe_data[74]/SI``). The ECO stage
  extracts, repairs hold to 10 ps with the placed cells locked (4,224 delay cells), and routes again the
  8,183 nets whose pins changed, with no violation.

=======================  ===============  ===============  ===============  ===============
Figure                   6_cts            global route     extracted        9_final (ECO)
=======================  ===============  ===============  ===============  ===============
Cells (no taps, fill)    45,012           47,451           47,451           51,675
Cell area                6,031 um2        6,696 um2        6,696 um2        6,942 um2
Setup WNS SS / FF (ps)   +21.1 / +202.8   +52.6 / +215.2   +45.8 / +222.3   +45.6 / +222.2
Hold WNS SS / FF (ps)    +14.6 / +6.0     +16.2 / -4.1     +16.6 / -2.8     +27.6 / +11.2
TNS setup                0                0                0                0
Registers from the mean  -7.2 to +19.7    -13.3 to +18.2   -17.6 to +16.5   -17.6 to +16.3
SLVT                     2,190 (4.9%)     4,662 (9.8%)     4,662 (9.0%)     4,662 (9.0%)
=======================  ===============  ===============  ===============  ===============

Registers from the mean are in ps at SS around the mean clock arrival of the top's registers. Global route
has no overflow, with 25.2% of the tracks of M2 to M7 in use. The detailed route ends with no violation and
no antenna finding (ASAP7 has no antenna rules), in 12 minutes on 8 threads.

=======================  ====================  ====================
Detailed route           first                 final
=======================  ====================  ====================
Checker violations       149                   0
M9 bump pins not drawn   85                    0
M3/M4 faults at banks    64                    0
Block pins not entered   186 (DRT-9999)        none reported
=======================  ====================  ====================

The GDS is merged by KLayout from the final DEF, the kit's cells and the bank's own GDS, which overwrites the
bank's LEF abstract; the fakeram stays a black box. A first merge named the bank's LEF by a relative path,
which KLayout reads from the DEF's folder: the banks became empty cells of no size, and the mirrored north
banks were placed 97.74 um low. The make target now passes absolute paths.

Not checked here: flat timing across the banks, and clock-pin slew at the typical corner (sign-off's).

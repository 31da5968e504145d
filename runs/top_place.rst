Top placement with the routed bank's views
==========================================

The top was placed with the views of the routed bank in place of the scratch view. The middle column comes
from the first netlist on the real views, the last from the RTL of commit 2cf51c2 (20,727 cells, 7,471 flops,
bank views of 16:19), which went on to GDS. Timing is read at SS on estimated wires with ideal clocks, and
congestion from a global route of the placed design that is not kept.

Congestion at the crossing
--------------------------

The scratch run ended with 21 overflowing edges, all at the corner where the column meets bank 2::

    capacity:13 usage:16 congestion:3  (224.0100, 96.9000) - (224.5800, 97.4700)
    capacity:0  usage:2  congestion:2  (224.5800, 93.4800) - (225.1500, 94.0500)
    capacity:0  usage:1  congestion:1  (224.5800, 2.2800) - (225.1500, 2.8500)
    capacity:23 usage:24 congestion:1  (223.4400, 98.6100) - (224.0100, 99.1800)

Bank 2 starts at x = 224.640 um, so the routing cells from 224.58 um on are covered by the bank and have no
horizontal track. The pin placer had put the column's ports up to x = 224.592 um (``4_pins.def``), inside
those cells, and the nets of ``pr0_data`` and ``pr1_data`` that end there could only be reached across them.
The other overflows lie in the column's last routing cells on both sides of the crossing, where the
response chains of the east banks and the store and drain buses turn into the column.

We read the margin of each placement by a global route with every layer's capacity cut by a further 20%
(``build/kalix_vwb/diag``). The scratch placement then overflowed in 9,584 cells all over the spine, and the
first placement with the real views in 103, almost all in two vertical strips along the column's edges
(x = 192.7 and 223.4 to 224.6 um) and one at x = 313 um, at bank 2's scan pins.

Fixes
-----

- Ports keep 2 um (``PIN_EDGE_MARGIN``) from every bank edge, past the 1.08 um halo and the routing cell
  that the bank covers. The ports now lie between x = 194.9 and 222.6 um.
- Each bank's clock gate is placed in the first row beside the bank's clock pin and locked there, so that
  the gate's branch is a stub and the tree sees it where the bank is clocked.
- Every port that switches gets a ``BUFx3`` before placement (``buffer_ports``), so that the long wires into
  the spine are driven from a buffer at the pin. The first run without it missed by 5.6 ps on
  ``sc_addr[4]``, whose port drove 23.8 fF with a slew of 192 ps.

We also tried widening the crossing's fence by 10.8 um into the spine on each side, to spread the response
registers. The stressed global route then overflowed in 3,057 cells instead of 103, so the fence keeps the
column's width.

=================================  ==============  ==============  ==============
Figure                             scratch view    first, real     final
=================================  ==============  ==============  ==============
Netlist (cells, flops)             19,873, 6,853   20,675, 7,427   20,727, 7,471
Column width                       34.27 um        31.75 um        31.75 um
Setup WNS, TNS (ps)                -21.0, -28.1    +10.9, 0        +54.6, 0
Hold WNS (ps, ideal clocks)        -2.6            -3.9            +14.3
Overflowing edges                  21              0               0
Tracks of M2 to M7 in use          30.5%           24.3%           24.3%
=================================  ==============  ==============  ==============

Under capacity cut by 20%, the scratch placement overflowed in 9,584 routing cells, the first real one in 103
and the one of the next netlist (with the port margin and buffers, 7,463 flops) in 415.

The die is 417.528 x 270.540 um (112,958 um2), the spine 75.05 um high and both channels 7.56 um wide. The
south banks stand 12 nm above the die's edge, for the reason given in the route record. The final placement holds 39,025 cells
besides taps and banks: timing-driven placement added about a third of the cell area in buffers on the long nets
of the spine. The top's 19 core-clock chains hold 383 flops at most (376 in the last), the ring chain 197, and
``make top-check`` passes every item on the final placement.

Not checked here: the placement against flat timing across the banks.

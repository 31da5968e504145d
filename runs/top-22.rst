Slew after routing, and the final flow of the top
=================================================

Runs top-22 to top-24 took the top from synthesis to ``9_final`` with the flow of run top-21 and three
changes, each made after the run before it had shown a fault on extracted wires; run top-25 repeated the ECO
of top-23 with a fourth, and run top-26 ran the whole flow as handed over. Every run used the RTL of commit 2cf51c2 and the views of run bank-16.

- The root buffer of each test control tree drove the top of its trunk alone, and in run top-20
  ``scan_en_trunk_buffer_691/A`` reached 410 ps. Repeaters now stand between the root at the port and the
  top of the trunk, at most 120 um apart, and the stage reports count the inputs of the trees' own buffers
  as well as their loads (top-22 on).
- No stage after the tree repairs slew, and run top-21 ended with five pins over 320 ps. With a slew margin
  of 20% in the repairs of placement and tree (top-22), four of them passed, but a scan input fed over
  190 um from its port buffer, estimated at 202 ps, read 406 ps once extracted.
- Long wires are now buffered whatever their estimate. At 150 um (top-23) that input came to 321 ps and two
  logic pins driven by a ``BUFx3`` over 155 um to 336 ps. At 100 um (top-24) placement and tree added about
  3,800 buffers, and six other pins came out over, up to 382 ps, so the flow keeps 150 um.
- Each run leaves a few long nets over the limit, each time others. The ECO now reads the limits on the
  extracted wires as well, gives the driver of each such pin the strongest cell of its kind up to a drive of
  8, lets it move to fit and routes its nets again (top-25, on the routed database of top-23).
  ``repair_design`` was tried there first: it goes by its own estimates, not the extracted wires, and
  buffered 11,785 nets.

.. code-block:: text

    eco: extracted hold WNS 13.1 ps (slow), 9.0 ps (fast), setup WNS 44.6 ps (slow)
    eco: 2 drivers of pins over a slew limit on extracted wires
    eco: 2 drivers made stronger for slew, 2984 nets routed again after the repairs
    eco: 0 router violations, 0 antenna violations
    eco: after the ECO, hold WNS 32.3 ps (slow), 12.5 ps (fast), setup WNS 44.6 ps (slow)

=========================================  ==============  ==============  ==============  ==============  ==============
Figure (flow's extraction)                 top-17          top-22          top-23          top-24          top-25
=========================================  ==============  ==============  ==============  ==============  ==============
Cells without taps, fill and banks         49,649          41,521          40,861          45,356          40,861
Setup WNS at SS                            +37.7 ps        +31.0 ps        +44.6 ps        +35.2 ps        +44.6 ps
Hold WNS at SS / FF                        +26.5 / +9.1    +29.7 / +12.1   +32.3 / +12.5   +32.2 / +11.9   +32.3 / +12.5
Latency at SS / FF                         453 / 267 ps    411 / 255 ps    408 / 249 ps    391 / 247 ps    as top-23
Bank clock pins at SS                      252 to 260 ps   193 to 206 ps   200 to 209 ps   183 to 193 ps   as top-23
Registers from the mean at SS              -17.0 to +14.8  -12.0 to +12.1  -13.7 to +19.6  -9.3 to +18.1   as top-23
Delay cells of the tree stage              2,441           1,956           2,166           2,141           2,166
Delay cells of the route stage             1,954           1,805           1,066           1,297           1,066
Delay cells of the ECO                     3,689           1,750           1,542           1,944           1,542
Delay cells in all                         8,084           5,514           4,774           5,382           4,774
test_mode slew at SS                       343.5 ps        165.7 ps        159.3 ps        204.1 ps        159.3 ps
scan_en slew at SS                         343.5 ps        129.1 ps        139.4 ps        131.0 ps        139.4 ps
Pins over a slew limit                     13 (test nets)  1 (406 ps)      3 (336 ps)      6 (382 ps)      0
Router violations                          0               0               0               0               0
=========================================  ==============  ==============  ==============  ==============  ==============

Run top-26 took the flow as handed over from synthesis to ``9_final`` and the shift mode: the trees and
chain order of top-18, the root at the clock pin, estimates from the extraction rules, repeaters on the test
trunks, a slew margin of 20% and wires of at most 150 um at placement and tree, and the slew step of the ECO.
Up to the ECO it repeated top-23 cell for cell, and its final figures are those of the top-25 column, with
no pin over a limit in the final limits report. With the shift constraints (``make top-shift``) hold is
+32.3 ps at SS and +12.5 ps at FF, no pin is over a limit, and setup is +395 ps at SS on the bounded reset
and crossing paths. The run took about 9 minutes on 8 threads.

Not checked here: the sign-off's own extraction and its electrical and clocks items on these layouts; the
typical corner; power; flat timing of top-26 (top-23, equal up to the ECO, reads +3.3 ps at FF with the
bank of run bank-16; the rejected top-24 read -10.0 ps on drain data from bank 6, see run top-21).

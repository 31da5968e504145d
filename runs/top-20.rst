Top to the final database with the root at the clock pin
========================================================

Run top-20 took the top from synthesis to ``9_final`` in ``build/top_dev/run`` with the test control trees
and chain order of run top-18 and the ``BUFx24`` root at the clock pin of run top-19, on the bank views of
run bank-16. The estimates were still the platform's.

The tree came out 48 ps earlier at SS than in run top-17 once extracted, and the banks' clock pins 56 ps
earlier. The ECO on extracted wires needed 1,140 delay cells instead of 3,689. The route stage, however, added
3,409 cells against 1,954: on global routes with the platform's values the tree read 479 ps at SS, 74 ps later
than once extracted, and its spread around the mean widened to -17 to +28 ps. The hold repair at that stage,
with its 10 ps margin, paid for a picture that extraction did not confirm (run top-19 has the global routes with
estimates from the extraction rules).

.. code-block:: text

    stage 7_global_route fast: setup WNS 213.4 ps, TNS 0.0 ps, hold WNS 9.8 ps, TNS 0.0 ps; latency 316.3 ps, registers -17.5 to 28.4 ps from the mean
    eco: extracted hold WNS 23.3 ps (slow), 7.5 ps (fast), setup WNS 40.3 ps (slow)
    eco: after the ECO, hold WNS 29.3 ps (slow), 10.5 ps (fast), setup WNS 40.3 ps (slow)
    stage 9_final slow: setup WNS 40.3 ps, TNS 0.0 ps, hold WNS 29.3 ps, TNS 0.0 ps; latency 404.6 ps, registers -13.9 to 12.8 ps from the mean, bank clock pins 195.7 to 203.6 ps

The final limits report shows a fault of the test trees: the root of ``scan_en`` at its port drove the top
of the trunk in the middle of the die alone, and ``scan_en_trunk_buffer_691/A`` reached 410 ps at SS. The
stage reports had counted only the loads of each tree, not its own buffers. Run top-22 has repeaters on
that wire and counts every pin of the trees.

=====================================  ===============  ===============
Figure (flow's extraction)             top-17           top-20
=====================================  ===============  ===============
Cells without taps, fill and banks     49,649           47,209
Setup WNS at SS                        +37.7 ps         +40.3 ps
Hold WNS at SS / FF                    +26.5 / +9.1     +29.3 / +10.5
Latency at SS / FF                     453 / 267 ps     405 / 257 ps
Bank clock pins at SS                  252 to 260 ps    196 to 204 ps
Registers from the mean at SS          -17.0 to +14.8   -13.9 to +12.8
Delay cells of the tree stage          2,441            2,175
Delay cells of the route stage         1,954            3,409
Delay cells of the ECO                 3,689            1,140
Delay cells in all                     8,084            6,724
test_mode, scan_en slew at SS          343.5, 343.5 ps  118.9, 74.9 ps
Router violations                      0                0
=====================================  ===============  ===============

The slews of top-17 are read here with the flow's final parasitics at SS (sign-off read 321 and 328 ps).

Not checked here: the sign-off's own extraction, and flat timing of this layout.

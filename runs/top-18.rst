Test controls and scan order at the top
=======================================

Run top-18 took the top (RTL of commit 2cf51c2, bank views of run bank-16) from synthesis to the clock tree
in ``build/top_dev/run``, with two changes to the flow: trees of their own for ``test_mode`` and ``scan_en``,
and the top's chains put in the order of the clock leaves after the tree. The tree itself kept the settings of
run top-17.

Test controls
-------------

The sign-off of run top-17 read 321 ps of slew at SS on ``u_bank6/test_mode`` (limit 305.8 ps) and up to 328 ps
on 12 SE pins of ``u_probe_xbar`` (limit 320 ps). ``test_mode`` reaches 889 clock gates, the eight banks' gates
and the eight bank pins. The layout holds it at 0 by case analysis, so repair never buffered it, and the timer
reports no slew on it while it is held. ``scan_en`` is left free in the layout; its tree had 401 buffers after
placement and 1,241 in the final database, among them strings of HB1 delay cells in series. At placement the
flow's own estimate was 84 ps on ``test_mode`` and 154 ps on ``scan_en``.

``flow/top/test_tree.tcl`` now builds both trees after global placement. It finds the loads of each port
through the buffers already on the net, removes those buffers, and gives each load a branch: one for each
bank (the bank's half of the spine and half of the channels beside it), and the south, crossing and north
parts of the column. Fenced registers take the branch of their fence, and a buffer whose loads all lie in a
fence joins it. Each branch is halved across its longer side until a group has at most 24 loads within
40 um, and each group gets a ``BUFx6f`` at its centre. Levels of ``BUFx12f`` over at most 6 loads within
120 um follow up to one buffer a branch, then across the branches to one root buffer at the port. The
nets and buffers are marked don't-touch, so that repair leaves them.

.. code-block:: text

    test: test_mode drives 905 loads through 87 buffers, 42 earlier buffers removed
    test: scan_en drives 7475 loads through 606 buffers, 368 earlier buffers removed
    stage 9_final: test_mode slew at most 118.9 ps at u_bank1/test_mode, 905 loads, 87 buffers
    stage 9_final: scan_en slew at most 74.9 ps at u_drain_arb.east_data\[31\]$_DFFE_PP_/SE, 7475 loads

The last two lines are from the extracted wires of run top-20, which carries the same trees.

The stage reports now free both ports while they read the limits, so the ``_limits.rpt`` of each stage
covers the test nets too.

Scan order by clock leaf
------------------------

The top's chains were stitched by place before the tree. After the tree, 5,386 of the 7,447 neighbour pairs
hung on different clock leaves, and their shift paths paid the OCV of the whole tree below the point where
the two branches part. ``flow/top/scan_order.tcl`` keeps each chain's flops and ports and visits them leaf
net by leaf net, in the order in which the chain first reached each leaf, as the bank does since run bank-11.
A synchronizer's first stage that would end a chain goes to its head. The nominal skew between neighbours
was already small at FF (27 pairs over 10 ps, at most 18.1 ps), so the reorder pays through the shared
leaves rather than through skew.

.. code-block:: text

    scan: stitched by place, 5386 of 7447 neighbours on different clock leaves, 27 captured over 10 ps after their launch at the fast corner, at most 18.1 ps
    scan: 7269 places in the top's chains changed to follow the clock leaves
    scan: ordered by clock leaf, 1263 of 7447 neighbours on different clock leaves, 12 captured over 10 ps after their launch at the fast corner, at most 18.1 ps
    stage 6_cts_tree fast: ends that miss hold, shift 60 (-29.0 ps), ports 1022 (-48.4 ps), from_banks 0 (0.0 ps), into_banks 0 (0.0 ps), other 8 (-5.8 ps)

After the tree, before any repair, only 60 shift paths miss hold at FF; the 1,022 input ports are most of
what the clock tree stage repairs (see run top-19).

==========================================  ==================  ==================
Figure                                      top-17              top-18
==========================================  ==================  ==================
test_mode slew, estimated at placement      83.7 ps             41.3 ps
scan_en slew, estimated at placement        153.6 ps            77.5 ps
Buffers on test_mode, scan_en               42, 401             87, 606
Neighbours on different clock leaves        not counted         5,386 to 1,263
Delay cells after the tree stage            2,441               1,956
Delay cells of the ECO on extracted wires   3,689               1,140 (run top-20)
==========================================  ==================  ==================

The scan shift check passes on the final layout of run top-20 with the bank of run bank-16 (``make
check-scan-top``): 132 of 132 chains shift the pattern in exactly their length, 197 to 386 flops.

Not checked here: the slew of both nets in the sign-off's own extraction; the flow's extraction is in run
top-20.

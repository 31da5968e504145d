Partition budgets in the top's timing
=====================================

The bank was closed once, for every copy, under the partition port budgets (specification, section Partition
port budgets): inputs arrive 20 to 740 ps after the copy's mean clock arrival at its registers, and the top's
paths from the outputs take -25 to 650 ps as the bank's constraints count them. Up to release 1.1 the top's
placement, tree, route and ECO timed the bank pins against the bank's timing views, which leave many pins more
time than their budget, and only the ECO looked at the input budget, from a mean clock of 190 ps typed in from
run top-38. Bank 3's ``st_data[267]`` then reached 699.4 ps on the sign-off's extraction and 744.4 ps on the
flow's, and bank 5's ``reset_done`` used -24.9 ps of its -25 ps output minimum.

Budget view
-----------

Every top stage that repairs (placement, clock tree, route and ECO) now reads a budget view of the bank in place
of its timing view, one per corner (``flow/top/budget_view.py``, make target in ``flow/top.mk``). It is the
bank's own view with each functional port arc replaced:

=====================  ======================================================================================
Arc                    In the budget view, counted from the clock at the bank's pin
=====================  ======================================================================================
input setup            1000 - 30 - 740 - mean, with the top's setup uncertainty of 30 ps
input hold             mean + 20 - 8, with the top's hold uncertainty of 8 ps
output, late           mean + 1000 - 30 - 650, plus the view's own rise with load over the bank's 5 fF
output, early          mean + 8 + 25, plus the view's own rise with load over the bank's 5 fF
=====================  ======================================================================================

The mean is the bank's mean clock arrival at its scan flops behind its clock pin, halfway between the early and
late arrival of each flop, as flat timing takes it. The bank's view step writes it for each corner beside the
view (``vwb_bank_slow.mean``: 195.6 ps at SS, 113.7 ps at FF on run bank-45), and the view's own latency table
moves it with the clock's slew at the pin. The arrival at the clock pin comes from the top's own timing. No
figure is typed in, so a new bank build brings its own mean. The budget view keeps no derate, since its times
are the budgets themselves.

The scan ports keep the view's arcs. They switch only while shifting, which the sign-off times at 100 MHz, and
the layout times them at the functional clock only to repair their hold. With the scan budgets of 500 ps in the
view (run top-42), the scan outputs missed by 512 ps at 1 GHz, the repair buffered them and the global route
overflowed.

The outputs keep the view's rise with load, counted from the 5 fF load of the bank's constraints, so that a
heavier load delays them as it does the real outputs. A first view with a flat output delay (runs top-45 and
top-46) let the drivers look stronger than they are. The final stage, timed with the real views, and the
sign-off's timing of top-45 found six pins over the slew limit (worst 337.0 ps against 320 on
``rebuffer4065/A``, behind ``u_bank4/dr_data[398]``) that the ECO had not seen. With the rise kept (run top-47,
the ECO and final stages of top-45 again) the ECO split the four nets and the final stage found none. A load
lighter than 5 fF makes an output earlier than the budget in this view, which is the pessimistic side: one end
missed hold by 11.8 ps at FF in top-47 and took one delay cell.

The ECO's fixed-figure repair of late bank inputs is gone: a late input is a setup miss in the budget view and
is mended like any other. The final stage and the sign-off still time the banks by their real views.

Margins at each end
-------------------

Per copy, from ``make check-port-budgets`` on flat timing of the final layout (worst pin of each copy, ps, and
in brackets the margin to the budget), all on the sign-off's extraction. Release 1.1 is runs bank-43/top-39,
release 1.2 runs bank-47/top-49 (runs/release-1.2.rst).

=======  =============  =============  ============  ============  =============  =============  ============  ============
Copy     input latest                  input earliest              output latest                output earliest
-------  ----------------------------  --------------------------  ----------------------------  --------------------------
\        1.1            1.2            1.1           1.2           1.1            1.2            1.1           1.2
=======  =============  =============  ============  ============  =============  =============  ============  ============
bank 0   596.8 (143.2)  510.9 (229.1)  27.6 (7.6)    25.5 (5.5)    560.7 (89.3)   492.0 (158.0)  26.3 (51.3)   10.7 (35.7)
bank 1   450.0 (290.0)  405.4 (334.6)  46.5 (26.5)   40.2 (20.2)   438.7 (211.3)  455.6 (194.4)  -17.9 (7.1)   -10.7 (14.3)
bank 2   618.5 (121.5)  544.9 (195.1)  49.4 (29.4)   69.8 (49.8)   470.1 (179.9)  457.6 (192.4)  -2.4 (22.6)   -3.8 (21.2)
bank 3   699.4 (40.6)   590.7 (149.3)  106.1 (86.1)  123.6 (103.6) 549.1 (100.9)  557.0 (93.0)   31.1 (56.1)   42.8 (67.8)
bank 4   599.0 (141.0)  505.2 (234.8)  29.1 (9.1)    25.7 (5.7)    582.8 (67.2)   484.0 (166.0)  46.0 (71.0)   45.5 (70.5)
bank 5   489.0 (251.0)  417.2 (322.8)  58.8 (38.8)   57.6 (37.6)   442.1 (207.9)  458.9 (191.1)  -24.9 (0.1)   -10.0 (15.0)
bank 6   623.4 (116.6)  560.8 (179.2)  49.3 (29.3)   62.3 (42.3)   448.8 (201.2)  458.4 (191.6)  21.0 (46.0)   13.8 (38.8)
bank 7   685.8 (54.2)   593.2 (146.8)  96.3 (76.3)   104.4 (84.4)  589.8 (60.2)   489.8 (160.2)  46.2 (71.2)   37.3 (62.3)
=======  =============  =============  ============  ============  =============  =============  ============  ============

The thinnest end of each kind, over all copies:

=================  ======================  ======================  ==================
End                release 1.1             release 1.2             development top-45
=================  ======================  ======================  ==================
input latest       40.6 (bank 3)           146.8 (bank 7)          155.7 (bank 3)
input earliest     7.6 (bank 0)            5.5 (bank 0)            15.8 (bank 4)
output latest      60.2 (bank 7)           93.0 (bank 3)           154.5 (bank 3)
output earliest    0.1 (bank 5)            14.3 (bank 1)           21.6 (bank 1)
=================  ======================  ======================  ==================

Three of the four ends gained in release 1.2. The input earliest end lost 2.1 ps at bank 0 (``st_data[473]``,
25.5 ps after the mean clock at FF, against 27.6 in release 1.1). The budget view asks the top for 20 ps at that
pin, and the ECO of release 1.2 pads only ends that miss it on the flow's reading, so this end stands near the
budget plus what the budget view's clocks leave: in the view the capturing clock at the bank's pin is late
derated, which makes its hold check some 5 ps stricter than the mean clock of flat timing. The development build
top-45, whose ECO still padded to a 10 ps margin, left 15.8 ps there. The input latest ends keep well over
100 ps, more than the budget asks, because the budget view's setup check counts the capturing clock with the
early derate of the top's tree, and because the repairs keep 15 ps of setup in hand.

Flat timing, both modes (ps, setup / hold):

=====  ======  ===================  ===================  ===================
Mode   Corner  release 1.1          release 1.2          top-45
=====  ======  ===================  ===================  ===================
func   SS      +41.6 / +8.0         +45.7 / +15.8        +43.4 / +15.8
func   FF      +210.7 / +4.6        +211.0 / +4.6        +208.5 / +4.6
shift  SS      +417.8 / +17.3       +446.8 / +21.8       +438.6 / +29.1
shift  FF      +653.6 / +6.6        +660.4 / +6.5        +644.5 / +10.4
=====  ======  ===================  ===================  ===================

The func hold at FF (4.6 ps) lies inside a bank, on a queue shift path, in all three. In release 1.2 the worst
hold across the boundary is 19.3 ps at FF (bank 1's ``dr_tag[23]`` into the drain arbiter) and the worst setup
across it 244.6 ps at SS (bank 3's ``ep_rollback_done`` into the epoch manager).

Cost
----

The budgets ask more of the top than the views did, and its repairs work to them from the placement on. In
release 1.2 (top-49 against top-39 of release 1.1) the top has 38,260 placed cells against 38,071, 6,177 against
6,281 um2 of cells, 1,721 delay cells against 1,572 (62 of them on bank inputs and 29 on registers that banks
feed, by ``make census``), 1,481 SLVT cells against 1,180, and 82.3 against 80.0 uW of standard-cell leakage at
the typical corner. Its clock tree has 1,878 buffers against 1,251, smaller ones, and draws 5.84 mW against
8.91 mW in the sign-off's workload. The tree builder made it from the placement that the budget views gave:
with the real views on that same placement (run top-43) it built the same tree, so the tree follows the
placement rather than the view.

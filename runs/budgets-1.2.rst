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
in brackets the margin to the budget). Release 1.1 is runs bank-43/top-39 on the sign-off's extraction. Run
top-45 is the development build on bank-45 with the budget views and OpenROAD's extraction, which equals the
sign-off's.

=======  ===============  ===============  ===============  ===============  ===============  ===============  ===============  ===============
Copy     input latest                      input earliest                    output latest                     output earliest
-------  --------------------------------  --------------------------------  --------------------------------  --------------------------------
\        release 1.1      top-45           release 1.1      top-45           release 1.1      top-45           release 1.1      top-45
=======  ===============  ===============  ===============  ===============  ===============  ===============  ===============  ===============
bank 0   596.8 (143.2)    534.5 (205.5)    27.6 (7.6)       36.0 (16.0)      560.7 (89.3)     471.8 (178.2)    26.3 (51.3)      10.4 (35.4)
bank 1   450.0 (290.0)    419.6 (320.4)    46.5 (26.5)      66.5 (46.5)      438.7 (211.3)    436.0 (214.0)    -17.9 (7.1)      -3.4 (21.6)
bank 2   618.5 (121.5)    567.3 (172.7)    49.4 (29.4)      91.0 (71.0)      470.1 (179.9)    482.9 (167.1)    -2.4 (22.6)      3.7 (28.7)
bank 3   699.4 (40.6)     584.3 (155.7)    106.1 (86.1)     140.3 (120.3)    549.1 (100.9)    495.5 (154.5)    31.1 (56.1)      27.5 (52.5)
bank 4   599.0 (141.0)    544.6 (195.4)    29.1 (9.1)       35.8 (15.8)      582.8 (67.2)     481.2 (168.8)    46.0 (71.0)      28.9 (53.9)
bank 5   489.0 (251.0)    469.8 (270.2)    58.8 (38.8)      69.7 (49.7)      442.1 (207.9)    446.6 (203.4)    -24.9 (0.1)      -3.3 (21.7)
bank 6   623.4 (116.6)    490.7 (249.3)    49.3 (29.3)      77.4 (57.4)      448.8 (201.2)    462.4 (187.6)    21.0 (46.0)      6.5 (31.5)
bank 7   685.8 (54.2)     584.0 (156.0)    96.3 (76.3)      106.6 (86.6)     589.8 (60.2)     482.9 (167.1)    46.2 (71.2)      27.3 (52.3)
=======  ===============  ===============  ===============  ===============  ===============  ===============  ===============  ===============

Every end of every copy gained: the thinnest margins went from 0.1 ps (output earliest, bank 5) and 7.6 ps
(input earliest, bank 0) to 15.8 ps (input earliest, bank 4) and 21.6 ps (output earliest, bank 1). The input
latest ends keep well over 100 ps, more than the budget asks, because the setup check of the budget view counts
the capturing clock at the bank's pin with the early derate of the top's tree, and because the flow reads the
budget as a setup check with 15 ps of setup margin.

Flat timing on top-45, both modes (ps):

=====  ======  ===========  ==========
Mode   Corner  setup WNS    hold WNS
=====  ======  ===========  ==========
func   SS      43.4         15.8
func   FF      208.5        4.6
shift  SS      438.6        29.1
shift  FF      644.5        10.4
=====  ======  ===========  ==========

The func hold at FF (4.6 ps) lies inside a bank, on a queue shift path, as in release 1.1. Across the boundary
the worst hold is 12.9 ps (bank 1's ``dr_data[363]`` into the drain arbiter) and the worst setup 253.4 ps at SS.

Cost
----

The budgets ask more of the top than the views did: the placement's timing repair and the tree's repair work to
them. Run top-45 against top-39 (release 1.1): 38,865 cells against 38,071 at the final stage, 6,521 against
6,281 um2 and 2,104 SLVT cells against 1,180. Its clock tree has 1,945 buffers against 1,251; the tree builder
made it from the new placement, and with the real views on the same placement it made the same tree, so the
tree follows the placement rather than the view. The release record gives the figures of release 1.2 itself.

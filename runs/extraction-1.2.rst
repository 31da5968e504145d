The flow's extraction against the sign-off's
============================================

On release 1.1 (commit 9fa8a7d, runs bank-43 and top-39) the flow's final extraction of the top reads bank 3's
input ``st_data[267]`` 745.6 ps after the bank's mean clock, and the sign-off's extraction of the same layout
699.4 ps, against a budget of 740 ps. Run top-38, whose layout top-39 repeats, read 744.4 ps. We compared
the two SPEF files of ``9_final.odb`` net by net (``flow/extraction.py``), re-extracted the database with one
setting changed at a time, and timed the top on both files at SS and FF (``flow/extraction_delay.tcl``, and flat
timing pointed at the flow's SPEF).

Cause
-----

The two extractions come from different engines. The flow extracts with the layout tool's own engine, and the
sign-off runs OpenROAD's OpenRCX on a database read back from the flow's DEF. Both use the kit's
``rcx_patterns.rules``, which holds one model. The flow already has the kit's via resistances: the
``set_layer_rc -via`` lines of the platform's ``setRC.tcl``, sourced by the top's load script after the Liberty
files, write V1 to V8 into the database in ohms (17.2, 11.8, 8.2 and 6.3 ohm). The settings that the sign-off
adds therefore change nothing in the flow. Each row below is one extraction of the release database, compared
with the flow's SPEF of the release:

================================================================  ==========================================
Setting of the layout tool's extraction                           Result against the flow's SPEF
================================================================  ==========================================
cut layers set to the kit's values                                identical
``define_process_corner -ext_model_index 0``                      identical
OpenRCX defaults given (cc_model 10, depth 5, 0.1 fF, 50 ohm)     identical
``-coupling_threshold 0``                                         same total C, ground 178.2 to 143.5 pF
``-context_depth 2``                                              total C 0.9% lower
the engine's four older versions                                  total C 0.4% higher or identical
``-lef_res``                                                      R 15.7% higher
cut layers at 0                                                   R 28.5% lower
``setRC.tcl`` sourced before any Liberty file                     R 28.4% lower
================================================================  ==========================================

Against the sign-off's SS file the flow reads 7.6% more capacitance, in proportion on nets of every size (a fit
gives flow = 1.076 x sign-off), and 1.0% less resistance. The excess is ground capacitance. With every coupling
kept, the flow's coupling totals 156.0 pF against the sign-off's 156.8 pF, and its ground 143.5 pF against
121.5 pF. At the default threshold the flow grounds 34.7 pF more of its couplings, which moves no timing because
neither timer counts crosstalk. This is why net21113 (bank 3's ``st_data[267]``) reads ground 12.92 and coupling
2.55 fF against 10.11 and 4.16 fF. The bank's own extraction shows the same excess (+7.9%, runs bank-43).

Net classes
-----------

Capacitance is the same at SS and FF because the kit has one set of rules. Delays are the flow's reading less the
sign-off's. They come from the top alone with the bank's views, except the budget figures (after each copy's mean
clock) and the worst slacks, which come from flat timing. Each cell gives the minimum, median and maximum over
the class in ps, and each WNS gives the flow's figure and then the sign-off's:

=============  ======  =========  =============  ======  =============================  =============================
Class          Nets    Flow C pF  Sign-off C pF  dC      SS                             FF
=============  ======  =========  =============  ======  =============================  =============================
bank inputs    3,413   51.35      48.55          +5.8%   arrival -11.1 / +1.1 / +43.6   arrival -17.0 / -3.6 / +25.4
                                                         figure -4.9 / +8.5 / +52.9     figure -9.6 / +3.3 / +34.2
bank outputs   5,560   16.97      15.95          +6.4%   required -41.6 / -15.5 / -4.4  required -27.2 / -11.7 / -5.3
                                                         figure -16.1 / +8.0 / +40.0    figure -10.9 / +4.6 / +25.7
clock          2,142   4.05       3.66           +10.6%  bank clk -11.5 / -8.7 / -7.3   bank clk -10.8 / -8.3 / -7.1
long (30 fF)   134     4.63       4.35           +6.6%
other          33,296  222.52     205.86         +8.1%
all            44,545  299.53     278.38         +7.6%   setup WNS 46.9 / 41.6          setup WNS 213.3 / 210.7
                                                         hold WNS 12.4 / 8.0            hold WNS 4.6 / 4.6
=============  ======  =========  =============  ======  =============================  =============================

The wire delay alone (bank pin less its driver) differs by -5.5 to +9.3 ps at SS, with a median of 0. The
difference therefore lies in the drivers' delays under their larger loads, and in the clock. The flow reads the
clock at every bank pin 7 to 12 ps earlier, although the trunk nets read equal in total. For example,
``clknet_0_clk`` has 18.69 against 18.79 fF and 1,882 against 1,888 ohm, yet the stage after it is 5.3 ps faster
on the flow. We think the cause is how the resistance is spread along the net. The sign-off merges resistors up
to 50 ohm into 790,652 segments, where the flow's extraction builds 1,468,178. This was not checked further.

The 46 ps of ``st_data[267]``
-----------------------------

Flat timing at SS, bank 3, in ps:

====================================================  =======  =========  ==========
Step                                                  Flow     Sign-off   Difference
====================================================  =======  =========  ==========
clock at ``u_ingress.bus_data[267]``                  431.1    437.4      -6.3
data from that clock to bank 3's first load           719.6    675.7      +43.9
arrival at the first load                             1150.7   1113.1     +37.7
bank 3's mean clock                                   405.2    413.7      -8.5
input figure                                          745.6    699.4      +46.2
====================================================  =======  =========  ==========

The path crosses six long nets whose loads read 5 to 15% more on the flow (27.9 against 24.7 fF after
``rebuffer9197``, 36.4 against 33.0 fF after ``rebuffer9193``). The earlier clocks at the launch flop and at the
bank nearly cancel, so the difference is the capacitance summed along the path's nets.

Fix
---

No setting of the layout tool's own extraction reproduces the sign-off's file, so the flow now extracts with
OpenROAD's extractor, as the sign-off does (``flow/extract.tcl`` and ``flow/rcx.tcl``). The routed stages write
their DEF, an OpenROAD session reads it with the LEF files, sets the kit's via resistances from ``setRC.tcl``
(in the unit of the kit's Liberty), extracts with model 0 of the rules and writes the SPEF, which the stage then
reads at both corners. This serves the top's ECO (before and after its edits) and final stages, and the bank's
ECO and final stages. On release 1.1's final DEF of the top the new SPEF equals the sign-off's SS file byte for
byte, apart from its date line (1 min 59 s).

With both sides on one file the extraction residual is zero. What remains between the flow's final report and
the sign-off is the difference between the two timers on the same files. On the development build top-45 (on
bank-45, the flow of release 1.2 but for its ECO) the sign-off's timing alone
(``signoff run signoff/kalix_vwb.toml --only timing``) read:

=====================================  ==========  ==========  ==========
Figure (ps)                            Flow        Sign-off    Difference
=====================================  ==========  ==========  ==========
setup WNS, SS                          45.8        43.4        +2.4
setup WNS, FF                          210.9       208.5       +2.4
hold WNS, SS                           23.9        23.9        0.0
hold WNS, FF                           10.1        10.1        0.0
worst slew, SS (``rebuffer4065/A``)    337.0       337.3       -0.3
=====================================  ==========  ==========  ==========

Both worst setup paths run from ``pr0_addr[26]`` to ``u_probe_xbar.select_stage[7]``, cell for cell, and the port
with its first buffer takes 150.3 ps in the flow and 150.2 ps in the sign-off. The 2.4 ps lie in the input delay's
reference: the constraints count the input from the register nearest the mean clock, whose clock the flow's
session put at 420.0 ps and the sign-off's at 422.4 ps. Flat timing reads the same files, so the budget figures of
check-port-budgets are the sign-off's extraction whether the flow or the sign-off wrote the SPEF. The release
record compares the two on release 1.2.

Not checked: the worst setup and hold paths of the top alone with the bank's views are top port paths that read
far negative on both files (setup -325.5 against -334.0 ps at SS, hold -226.2 against -235.3 ps at FF), most
likely because those sessions did not mark the clock tree as built, so that the ports' delays counted from an
ideal clock. Flat timing does not show them, and the worst slacks above come from flat timing.

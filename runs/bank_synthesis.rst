Bank synthesis at 1.0 GHz
=========================

The bank RTL (``VERSIONS`` = 32) was synthesized at the SS corner against ``constraints/vwb_bank.sdc``
in its functional mode, with LVT as the base threshold voltage and SLVT allowed. Registers are kept by
name and never stored inverted, so that the equivalence check and the rtl check can pair them. Every
flop maps to ``DFFHQNx*``, which has a scan twin.

The RTL changed twice during the day. The counts of the latest netlist (run bank-07, ``make bank-synth``,
``build/vwb_bank/synth/vwb_bank.cells``):

=====================================  ===========
Figure                                 Value
=====================================  ===========
Cells                                  14,954
Cells without buffers and ties         14,939
Flops                                  5,366 (5,355 ``DFFHQNx1`` LVT)
Clock gates                            41 ``ICGx1_ASAP7_75t_R``, all from the RTL
SLVT cells                             69 (0.5%)
Cell area                              4,012 um2, of which the SRAM 1,517 um2
=====================================  ===========

No clock gate was inferred. The RTL gates its version entries, queue lines and drain registers itself,
and the remaining enables do not pay for a gate and its tree.

The slack of the synthesis report is an estimate with an ideal clock and wires by fan-out, and reads
between +21 and -23 ps over the three netlists. It is no measure of the layout, whose slack after
placement is given in the placement record.

Not checked here: the shift mode, which synthesis does not time, and hold.

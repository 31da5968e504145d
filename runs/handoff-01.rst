Hand-off views and their timing
===============================

Run handoff-01 built the hand-off views with ``make handoff`` from the routed top of run top-17 and the bank of run
bank-26, the last of the bank's runs against the budgets of the specification (section Partition port budgets). The
top was laid out on the views of bank-16, so it is behind the bank. We ran the target on four threads into a folder
of our own, with the final databases and the two GDS files taken as they stood (``make -o``), because with its real
prerequisites the target would have laid out the top again. All 20 files were written in 1 min 44 s, and the
target's own check passed on both levels::

    handoff: vwb_bank views agree: 1342 pins on M3,M5 at the outline 92.664 x 97.74 um, supply on M6,
             obstructions on M1-M6, 18460 cells and 146275 with the physical ones
    handoff: kalix_vwb views agree: 1780 pins on M4,M5,M6,M7 at the outline 417.528 x 270.54 um, supply on M9,
             obstructions on M1-M9, 49657 cells and 1082367 with the physical ones

The check was seen to fail on a copy of the bank's views with one pin moved off the outline, one pin renamed
in the fast Liberty and one output's minimum delay taken out of the functional SDC. A session that stops, as on
a cut SPEF, fails the target and leaves no view behind. A second call reran nothing, and neither did a call
after the inputs' dates were changed. The bank's Liberty equals the view that the flow writes for the top
(``make bank-views``) byte for byte. The SPEF is the flow's final extraction. The sign-off extracts the same
layout again with the same rules, one extraction under the names SS, TT and FF. On four nets of top-17 it read
0.04 to 0.28 fF less capacitance (2 to 20%) and 1 to 4% more resistance than the flow.

Timing views against flat timing
--------------------------------

Neither ``build/checks/flat`` (older than top-17) nor the sign-off's reports (the top with the bank's views,
not flat) give times at the pins, so we ran flat timing once in OpenSTA as the project's flat check does: both
final netlists, the top's SPEF and the bank's SPEF under each copy, and the top's functional SDC without its
port drivers, the same SDC the views were written from. The views were read in OpenSTA as the only cell of a
wrapper netlist with the same clocks, uncertainty and loads. Clock-to-output is the arrival at the pin for a
clock edge at ``clk`` or ``ring_clk`` with no input slew. Setup and hold are the times before and after that
edge at which the pin must be stable, without the clock uncertainty.

=====================================  ======  ========  ========  ================
Arc (ps)                               Corner  Flat      View      View, derated
=====================================  ======  ========  ========  ================
clk to ``pr0_data[93]``, late          SS      741.7     707.1     742.5
clk to ``pr0_data[93]``, early         SS      642.1     675.6     641.9
clk to ``dr_addr[14]``, late           SS      729.9     696.2     731.0
ring_clk to ``ring_out_data[5]``       SS      396.2     377.5     396.4
setup of ``st_epoch[0]``               SS      75.2      75.3      75.3
setup of ``ring_in_data[6]``           SS      220.9     221.2     221.2
clk to ``pr0_data[93]``, late          FF      443.2     422.3     443.4
clk to ``pr0_data[93]``, early         FF      388.9     409.3     388.8
clk to ``dr_addr[14]``, late           FF      435.6     415.2     436.0
setup of ``st_epoch[0]``               FF      24.8      25.2      25.2
hold of ``st_epoch[0]``                FF      179.0     178.9     178.9
=====================================  ======  ========  ========  ================

Setup and hold agree within 0.4 ps as written, but the clock-to-output arcs came out 5% short late and 5% long
early, at both corners. The views' checks carry the constraints' 5% derates and their delay arcs do not. With
the constraints' ``set_timing_derate -cell_delay`` of 0.95 and 1.05 applied where the view is used, as the
top's own SDC applies them to the bank's view, every arc agrees within 1.1 ps (last column). The integration
notes now say so. No arc of either view passes through the SRAM, since every bank port is registered, so the
SRAM's own 10% derate stays inside the bank.

Arcs through a bank
-------------------

Arcs through a bank disagreed with flat timing whatever the derate. Flat timing gives no wire to a net driven
from inside a bank: ``report_net`` shows a wire capacitance of 0 on bank 3's ``scan_out[12]``, where the top's
SPEF has 5.75 fF, and on every one of 795 sampled nets that a bank drives, while 736 of 737 sampled nets into
the banks keep their wire. The top's SPEF gives the 5,560 bank-driven nets 3.3 fF of wire at the median and
18 fF at most, against the 5 fF load of the bank's constraints. We therefore judged these arcs against
hierarchical timing, the top's netlist and SPEF with the bank's view, as the sign-off times the top:

=====================================  ======  ========  ============  ================
Arc (ps)                               Corner  Flat      Hierarchical  View, derated
=====================================  ======  ========  ============  ================
clk to ``scan_out[54]`` (bank 3)       SS      792.4     855.8         856.4
clk to ``scan_out[111]`` (bank 7)      SS      742.0     827.0         827.7
clk to ``scan_out[54]`` (bank 3)       FF      491.7     525.5         526.0
setup of ``scan_in[3]`` (bank 0)       SS      -94.4     -81.1         -81.0
hold of ``scan_in[3]`` (bank 0)        FF      136.7     123.0         123.0
=====================================  ======  ========  ============  ================

The top's view follows hierarchical timing within 0.8 ps here too. Flat timing reads the bank's outputs up to
85 ps early at SS, and on such nets it is not a safe reference. This touches the flat timing check and the port
budgets derived from it, which are listed as open items.

Not checked
-----------

- The typical corner's views, and any input slew or load other than those above.
- The bank's views against timing of the bank alone, and the shift mode.
- Path exceptions given with ``-to`` (the ring crossing's bounds), which the views leave out.
- The LEF abstracts in a router and the GDS against the hand-off netlists.
- ``build/handoff`` itself, which waits for the top's layout on the rebuilt bank.

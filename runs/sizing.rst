Sizing: VERSIONS
================

The plan sized the bank at 22,000 cells with ``VERSIONS`` = 32 and allowed 24 to 32 after the trial synthesis.
The trial synthesis of the bank at 32 versions (run bank-07, ``make bank-synth``) gave 14,954 cells with 5,366
flops, and the netlist that was routed (run bank-16) has 15,049 at synthesis. The version table, its compare
and the store queue scale with ``VERSIONS``, so a smaller value only moves the bank further from the plan.

=============================  ===========  ========  ================================================
Level                          Cells        Flops     Run
=============================  ===========  ========  ================================================
Bank, synthesis                15,049       5,397     bank-16 netlist, ``VERSIONS`` = 32
Top's own cells, synthesis     20,727       7,471     top-11 netlist (RTL 2cf51c2)
Whole design, synthesis        141,119      50,647    eight banks and the top
=============================  ===========  ========  ================================================

We keep ``VERSIONS`` = 32, the value nearest the planned bank size, and corrected the planned sizes in the
specification (section Sizes from the trial synthesis): about 15,000 cells per bank, 21,000 at the top and
141,000 in all, against the 22,000, 16,000 and 192,000 estimated before. Nothing was added to or taken from
the design to meet the estimate.

Layout ECO scripts
==================

The scripts of a functional ECO on the routed bank, kept for the next one. ECO 1 (interface specification,
section ECO 1) used them on release 1.2's bank; since the 1.1 GHz grade its change is part of ``rtl/``, and its
patches, make file and sign-off configurations are in commit 0c8f873 (release 1.3), where ``eco/eco1.mk`` shows
how they are driven.

``target_netlist.py``
    The patched bank's synthesized netlist in the routed bank's terms: every register that the start holds as a
    scan flop becomes that scan flop again, in the same chain; new registers go into the chain of a named
    neighbour. ``netlist.py`` is its netlist reader.

``bank_eco.tcl``
    The layout change on the routed bank: the netlist change through the router's ECO hook (``ECO_HOOK`` of the
    make include under tools/), placement of the new cells with every start cell fixed, repair of the new
    cells only, incremental routing and fill. The bank's own stages then write its final files and views.

No make target calls them in this release.

set design $::env(HANDOFF_DESIGN)
set out $::env(HANDOFF_DIR)

read_db $::env(HANDOFF_DB)

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# NETLISTS
# Taps, fill and decap cells are the masters of class CORE WELLTAP and CORE SPACER. The physical netlist
# keeps them, with every supply connection.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            lappend physical [$master getName]
        }
    }
}
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $physical} {
        incr removed
    }
}
write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_physical.v
puts "handoff: $design abstract, netlist without $removed physical cells and netlist with them"

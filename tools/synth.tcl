# SETTINGS
set defaults {stages "" macro_libs "" block_libs "" blocks "" dont_use "" allow "" clock_gate ""
    threads 8 effort medium mode func report ""}
foreach key {top files sdc netlist libs lefs} {
    dict set defaults $key ""
}

# A key=value word wins over SYNTH_KEY in the environment, which wins over the default.
dict for {key default} $defaults {
    set name SYNTH_[string toupper $key]
    set option($key) [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value] || ![dict exists $defaults $key]} {
        error "synth.tcl: $word is no known key=value"
    }
    set option($key) $value
}
foreach key {top files sdc netlist libs lefs} {
    if {$option($key) eq ""} {
        error "synth.tcl: $key is missing (key=value or SYNTH_[string toupper $key])"
    }
}

# LIBRARIES
# The first library sets the units; macros and hardened blocks come last.
set_thread_count $option(threads)
foreach lib [concat $option(libs) $option(macro_libs) $option(block_libs)] {
    read_liberty $lib
}
set_dont_use $option(dont_use)
if {$option(allow) ne ""} {
    unset_dont_use $option(allow)
}
read_lef {*}$option(lefs)

# REGISTERS
# Keep every register of the RTL, also constant and equal ones, so that sign-off's rtl check and the
# equivalence check can pair them by name; the complement is never stored.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# CLOCK GATES
# Instantiated gates stay as written; further ones are inferred only where they pay for their tree.
if {$option(clock_gate) ne ""} {
    set_clock_gating -auto -cells $option(clock_gate)
}

# DESIGN
set blackboxes {}
foreach module $option(blocks) {
    lappend blackboxes -blackbox $module
}
read_rtl -top $option(top) {*}$blackboxes {*}$option(files)
set MODE $option(mode)
read_sdc -read_dir /opt/signoff $option(sdc)

# The inner stages and the hints on registers guide the equivalence check.
if {$option(stages) ne ""} {
    synthesize -effort $option(effort) -stages $option(stages)
    write_hints $option(stages)
} else {
    synthesize -effort $option(effort)
}

# RESULTS
report_results
if {$option(report) ne ""} {
    report_cell_usage > $option(report).cells
    report_checks -path_count 5 > $option(report).paths
    report_results > $option(report).results
}
write_netlist $option(netlist)

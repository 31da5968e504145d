source [file dirname [info script]]/load.tcl
load_stage 1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "Scan: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc excluded {name} {
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set scan_enable [port_net $block scan_en]
set test_mode [port_net $block test_mode]

# SCAN FLOPS
# Each flop is replaced by the scan flop of the same drive and threshold voltage under the same name, so
# that the equivalence check and sign-off still pair it with its register. SI stays open until the
# chains are stitched by location after the first global placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF([HL])QNx(\d+)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive flavour]} {
        continue
    }
    set name [$inst getName]
    if {[excluded $name]} {
        lappend kept $name
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_$flavour]
    if {$scan_master eq "NULL"} {
        error "Scan: no scan flop for [$master getName]"
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# CLOCK GATES
# Gates that synthesis inferred have SE tied low; test_mode opens them for shift like the instantiated ones.
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        $pin disconnect
    }
    $pin connect $test_mode
    incr opened
}

puts "Scan: $swapped flops swapped to scan flops, [llength $kept] left out, $opened clock gates opened by test_mode"
save_stage 2_scan

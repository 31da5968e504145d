source [file dirname [info script]]/load.tcl

# NETLIST
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set db [ord::get_db]

# AREA OF THE TRIAL NETLIST
# Flops count at the size of the scan flop that replaces them after the floorplan.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
        set master [$db findMaster SDFHx${drive}_$flavour]
        incr flops
    }
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# The core holds cells, taps and the SRAM at CORE_UTILIZATION. The top places two rows of four banks
# around the spine, so its die is 4 w + G wide and 2 h + S tall, G being the channels and the crossbar
# column and S the spine. A die of TOP_ASPECT:1 with w h = A gives
#   2 r h^2 + (r S - G) h - 4 A = 0   (r = TOP_ASPECT)
# for the bank's core height h. Taps (two ends of each row and one in every TAP_DISTANCE over two rows)
# are estimated from a first outline and the sum is solved again.
set site_width 0.054
set row_height 0.270
set margin $::env(CORE_MARGIN)
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set ratio $::env(TOP_ASPECT)
set spine $::env(TOP_SPINE)
set gaps $::env(TOP_GAPS)
set tap_area [expr {[micron [[$db findMaster $::env(TAP_CELL_NAME)] getWidth]] * $row_height}]
set taps 0
for {set pass 0} {$pass < 2} {incr pass} {
    set area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
    set b [expr {$ratio * $spine - $gaps}]
    set height [expr {(-$b + sqrt($b * $b + 32.0 * $ratio * $area)) / (4.0 * $ratio)}]
    set width [expr {$area / $height}]
    set taps [expr {int(ceil($height / $row_height)) * (2 + $width / $::env(TAP_DISTANCE) / 2)}]
}
set sites [expr {int(round($width / $site_width))}]
set rows [expr {2 * int(round($height / $row_height / 2.0))}]
puts [format "Floorplan: cells %.1f um2 (%d flops as scan flops), SRAM %.1f um2, about %.0f taps" \
    $cell_area $flops $macro_area $taps]
puts [format "Floorplan: this netlist at %.0f%% would take a core of %.3f x %.3f um" \
    $::env(CORE_UTILIZATION) [expr {$sites * $site_width}] [expr {$rows * $row_height}]]

# The outline was frozen with the RTL, so the die comes from the settings and the estimate above is only
# reported.
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set rows [expr {int(round($core_height / $row_height))}]
set sites [expr {int(round($core_width / $site_width))}]
if {abs($rows * $row_height - $core_height) > 1e-6 || abs($sites * $site_width - $core_width) > 1e-6} {
    error "Floorplan: a die of $die_width x $die_height um leaves no whole rows and sites inside the margin"
}
set top_width [expr {4 * $die_width + $gaps}]
set top_height [expr {2 * $die_height + $spine}]
puts [format "Floorplan: core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um" \
    $core_width $core_height $rows $sites $die_width $die_height]
puts [format "Floorplan: top die about %.1f x %.1f um, %.2f:1" $top_width $top_height \
    [expr {$top_width / $top_height}]]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SRAM
# Against the south edge in the east corner, so that its pins, all on its west edge, face the logic.
set core [$block getCoreArea]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
        lappend srams $inst
    }
}
if {[llength $srams] != 1} {
    error "Floorplan: expected one $::env(SRAM_MASTER), found [llength $srams]"
}
set sram [lindex $srams 0]
set sram_width [micron [[$sram getMaster] getWidth]]
set sram_height [micron [[$sram getMaster] getHeight]]
set sram_x [expr {[micron [$core xMax]] - $sram_width}]

# The SRAM's pins run east to west on one layer at the pitch of its tracks; the router reaches them only
# where they lie on a track, so the SRAM is lifted onto the track grid.
set pin_shape [lindex [[lindex [[lindex [lmap mterm [[$sram getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set mterm
}] 0] getMPins] 0] getGeometry] 0]
set pin_layer [$pin_shape getTechLayer]
lassign [[$block findTrackGrid $pin_layer] getGridPatternY 0] track_origin track_count track_step
set pin_center [expr {([$pin_shape yMin] + [$pin_shape yMax]) / 2}]
set lowest [expr {[$core yMin] + $pin_center - $track_origin}]
set sram_y [micron [expr {int(ceil(double($lowest) / $track_step)) * $track_step + $track_origin - $pin_center}]]
place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] -orientation R0 -exact
$sram setPlacementStatus FIRM

# KEEP-OUT AT THE SRAM PINS
# Rows stop SRAM_HALO short of the SRAM. Beyond that a strip of SRAM_PIN_STRIP is kept free in global
# placement only, so that hold buffers for the SRAM inputs find sites next to the pins after the clock tree.
set strip_x [expr {$sram_x - $::env(SRAM_HALO) - $::env(SRAM_PIN_STRIP)}]
set strip [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $strip_x] [ord::microns_to_dbu $sram_y] \
    [ord::microns_to_dbu [expr {$sram_x - $::env(SRAM_HALO)}]] \
    [ord::microns_to_dbu [expr {$sram_y + $sram_height}]]]
$strip setSoft

# TAPS
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(SRAM_HALO) \
    -halo_width_y $::env(SRAM_HALO)

# PINS
# All ports on the north edge, grouped by interface in the order of the data flow. The places were frozen with
# the outline, since the top's spine is drawn to them, and are read from PIN_FILE.
set pins_placed 0
set channel [open $::env(PIN_FILE)]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign [split $line ,] name layer x y width height
    if {[get_ports -quiet $name] eq ""} {
        error "Floorplan: $::env(PIN_FILE) names $name, which the netlist lacks"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr pins_placed
}
close $channel
if {$pins_placed != [llength [get_ports *]]} {
    error "Floorplan: $::env(PIN_FILE) places $pins_placed of [llength [get_ports *]] ports"
}
set groups [list \
    store  {st_valid st_tag[*] st_seq[*] st_data[*] st_credit st_free} \
    probe  {pr_valid pr_tag[*] pr_chunk[*] pr_seq[*] pr_status[*] pr_data[*]} \
    check  {sc_valid sc_tag[*] sc_seq[*] sc_conflict sc_wait} \
    clock  {clk rst_n} \
    epoch  {ep_commit_valid ep_commit_seq[*] ep_rollback_valid ep_rollback_seq[*] ep_rollback_done} \
    drain  {dr_valid dr_ready dr_tag[*] dr_data[*] dr_done} \
    status {busy reset_done} \
    scan   {scan_en test_mode scan_in[*] scan_out[*]}]
foreach {name patterns} $groups {
    set xs [lmap port [get_ports $patterns] {
        set box [lindex [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBoxes] 0]
        micron [expr {([$box xMin] + [$box xMax]) / 2}]
    }]
    puts [format "Floorplan: %-6s %4d pins on x %.1f to %.1f um" $name [llength $xs] \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

# UTILIZATION
set tap_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
        incr tap_count
    }
}
set core_area [expr {$core_width * $core_height}]
puts [format "Floorplan: %d taps, utilization %.1f%% (cells at scan size, taps and SRAM over the core)" \
    $tap_count [expr {100.0 * ($cell_area + $macro_area + $tap_count * $tap_area) / $core_area}]]

save_stage 1_floorplan

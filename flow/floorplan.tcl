source flow/setup.tcl
load_netlist
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CORE SIZE
# The core is the fixed outline of the settings; the utilization that the netlist reaches in it is
# reported here and checked after placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
set keepout_area [expr {($keepout_x2 - $keepout_x1) * ($keepout_y2 - $keepout_y1)}]

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
lassign $core_size core_width core_height
foreach {size pitch what} [list $core_width $site_width "core width" $core_height $row_height "core height"] {
    set steps [expr {$size / $pitch}]
    if {abs($steps - round($steps)) > 1e-6} {
        error "$what $size um is not a whole number of steps of $pitch um"
    }
}
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height - $keepout_area)}]
puts [format "core size: cells %.1f um2, macros %.1f um2, keep-out %.1f um2" $cell_area $macro_area $keepout_area]
puts [format "core size: fixed %.3f x %.3f um, starting utilization %.1f%% (planned %.0f%%)" \
    $core_width $core_height [expr {100 * $start_utilization}] [expr {100 * $core_utilization}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# MACRO ROLES
set sram_width 0.0
set sram_height 0.0
set groups {}
set lru {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set cell [$master getName]
    if {$cell ni [list $sram_cell $lru_cell]} continue
    if {![regexp $bank_pattern $name -> bank]} {
        error "macro $name: no bank in its name"
    }
    if {$cell eq $lru_cell} {
        dict set lru $bank $name
        set lru_width [expr {double([$master getWidth]) / $dbu}]
        set lru_height [expr {double([$master getHeight]) / $dbu}]
        continue
    }
    set sram_width [expr {double([$master getWidth]) / $dbu}]
    set sram_height [expr {double([$master getHeight]) / $dbu}]
    set role [expr {[string match $tag_pattern $name] ? "tag" : "valid"}]
    dict lappend groups $bank,$role $name
}
foreach key [dict keys $groups] {
    if {[llength [dict get $groups $key]] != 4} {
        error "macros $key: [llength [dict get $groups $key]] found, 4 expected"
    }
}

# QUADS
# A quad is [tag | channel | core-valid][tag | channel | core-valid]. Every macro pin is on the west
# edge at R0, so tag macros are mirrored to face east into their channel and core-valid macros face
# west. The south quads are also flipped in y, so that their read data leave at the middle band.
set group_width [expr {2 * $sram_width + $macro_channel}]
set quad_width [expr {2 * $group_width}]
set centre_x1 $quad_width
set centre_x2 [expr {$core_width - $quad_width}]
if {$centre_x1 > $keepout_x1 || $centre_x2 < $keepout_x2} {
    error "the keep-out does not fit in the centre column ($centre_x1 to $centre_x2 um)"
}
set band_y1 $sram_height
set band_y2 [expr {$core_height - $sram_height}]
puts [format "quads: %.2f um wide; centre column %.2f to %.2f um; middle band %.2f to %.2f um" \
    $quad_width $centre_x1 $centre_x2 $band_y1 $band_y2]

# place_macro puts the pins on the routing tracks; a macro that this pushes past the core edge goes
# back by one M4 pitch.
proc place_at {name x y orient} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set inst [$block findInst $name]
    for {set try 0} {$try < 3} {incr try} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name $name -location [die_point $x $y] -orientation $orient
        set box [$inst getBBox]
        set shift_x [expr {max(0, [$core xMin] - [$box xMin]) - max(0, [$box xMax] - [$core xMax])}]
        set shift_y [expr {max(0, [$core yMin] - [$box yMin]) - max(0, [$box yMax] - [$core yMax])}]
        if {$shift_x == 0 && $shift_y == 0} break
        set x [expr {$x + ($shift_x > 0 ? 0.048 : $shift_x < 0 ? -0.048 : 0)}]
        set y [expr {$y + ($shift_y > 0 ? 0.048 : $shift_y < 0 ? -0.048 : 0)}]
    }
}

foreach bank {0 1} {
    set quad_x [expr {$bank == 0 ? 0.0 : $core_width - $quad_width}]
    set tags [lsort -dictionary [dict get $groups $bank,tag]]
    set valids [lsort -dictionary [dict get $groups $bank,valid]]
    foreach group {0 1 2 3} {
        set north [expr {$group < 2}]
        set x [expr {$quad_x + ($group % 2) * $group_width}]
        set y [expr {$north ? $core_height - $sram_height : 0.0}]
        place_at [lindex $tags $group] $x $y [expr {$north ? "MY" : "R180"}]
        place_at [lindex $valids $group] [expr {$x + $sram_width + $macro_channel}] $y [expr {$north ? "R0" : "MX"}]
    }
}

# LRU MACROS
# Each faces its own bank across the centre column, at the middle of the band.
set lru_y [expr {($core_height - $lru_height) / 2}]
place_at [dict get $lru 0] [expr {$centre_x1 + $lru_gap}] $lru_y R0
place_at [dict get $lru 1] [expr {$centre_x2 - $lru_gap - $lru_width}] $lru_y MY

# The LRU pins stand three M4 tracks apart. Where an M5 track runs through their middle, the router
# drops vias onto them whose M4 cover reaches into the macro's obstruction, and the first routes left
# 286 markers at LRU0's pins. With their middle a quarter track off, as LRU1's were, they are entered
# along M4 from outside without a marker.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_pitch
foreach bank {0 1} {
    set inst [$block findInst [dict get $lru $bank]]
    set box [$inst getBBox]
    set pin_x [expr {[$inst getOrient] eq "R0" ? [$box xMin] + [um 0.012] : [$box xMax] - [um 0.012]}]
    set shift [expr {($m5_pitch / 4 - ($pin_x - $m5_origin)) % $m5_pitch}]
    if {$shift > $m5_pitch / 2} {
        set shift [expr {$shift - $m5_pitch}]
    }
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus $status
}

# KEEP-OUT
set box [concat [die_point $keepout_x1 $keepout_y1] [die_point $keepout_x2 $keepout_y2]]
create_blockage -region $box
foreach layer $keepout_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        {*}[lmap value $box { um $value }]
}

# ROWS
# Rows are split around the keep-out and a halo, so that no tap or cell lands inside or next to it, where
# the blocked rails would leave it without supply.
set cut [concat [die_point [expr {$keepout_x1 - $row_halo}] [expr {$keepout_y1 - $row_halo}]] \
    [die_point [expr {$keepout_x2 + $row_halo}] [expr {$keepout_y2 + $row_halo}]]]
lassign [lmap value $cut { um $value }] box_x1 box_y1 box_x2 box_y2
foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMin] >= $box_y2 || [$bounds yMax] <= $box_y1} continue
    if {[$bounds xMin] >= $box_x2 || [$bounds xMax] <= $box_x1} continue
    set row_site [$row getSite]
    set pitch [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set x1 [$bounds xMin]
    set x2 [$bounds xMax]
    set y [$bounds yMin]
    odb::dbRow_destroy $row
    set left_sites [expr {($box_x1 - $x1) / $pitch}]
    if {$left_sites > 0} {
        odb::dbRow_create $block ${name}_west $row_site $x1 $y $orient HORIZONTAL $left_sites $pitch
    }
    set right_start [expr {$x1 + int(ceil(double($box_x2 - $x1) / $pitch)) * $pitch}]
    set right_sites [expr {($x2 - $right_start) / $pitch}]
    if {$right_sites > 0} {
        odb::dbRow_create $block ${name}_east $row_site $right_start $y $orient HORIZONTAL $right_sites $pitch
    }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $row_halo -halo_width_y $row_halo

# PINS
# Each interface sits on its own edge, within the centre column or the middle band, next to the logic
# that serves it. The clock enters at the middle of the north edge.
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

place_pin -pin_name $clock_port -layer $pin_layer_vertical \
    -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary
set column [format "%.3f-%.3f" [expr {$core_margin + $centre_x1 + 1}] [expr {$core_margin + $centre_x2 - 1}]]
set band [format "%.3f-%.3f" [expr {$core_margin + $band_y1 + 1}] [expr {$core_margin + $band_y2 - 1}]]
foreach {side patterns} $pin_sides {
    set names [ports_matching $patterns]
    set names [lsearch -all -inline -not -exact $names $clock_port]
    set span [expr {$side in {top bottom} ? $column : $band}]
    set_io_pin_constraint -pin_names $names -region $side:$span
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

report_design_area
save_stage floorplan

source flow/settings.tcl
set_thread_count $threads

foreach lef $lef_files {
    read_lef $lef
}
read_libraries
read_verilog $build/synth.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Synthesis buffers go, so that repair works from the placed netlist.
remove_buffers

# OUTLINE
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}
set margin $core_margin
set height $outline_height
set width [snap [expr {$aspect * $height}] 0.54]
set notch_x [snap [expr {$width - $notch_width * $height}] 0.54]
set notch_y [snap [expr {$height - $notch_height * $height}] 0.54]
set outline_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
puts [format "outline: H %.2f W %.2f notch corner (%.2f, %.2f) area %.0f um2, cells %.0f um2" \
    $height $width $notch_x $notch_y $outline_area $cell_area]

initialize_floorplan -site $site \
    -die_area [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] $margin \
        [expr {$width - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
        [expr {$notch_x - $margin}] [expr {$height - $margin}] $margin [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# The die is the L itself, but the router sees its bounding box, so the notch is closed on every layer.
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
        [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]
}

# MACROS
proc macros_matching {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "no $master instance matches $pattern"
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Macro origins sit on a 2.16 um grid, so that rows (0.27) and the M4 pin tracks (0.048) line up.
proc put_macro {inst x y orientation {rounding floor}} {
    global macro_halo
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {floor($x / 0.432) * 0.432}]
    set y [expr {[tcl::mathfunc::$rounding [expr {$y / 2.16 + ($rounding eq "floor" ? 1e-6 : -1e-6)}]] * 2.16}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# A pair of 64x256 macros, west and east, in the given orientations: R0 has its pins west, MY east.
proc put_pair {pattern x y orientations pair_channel {rounding floor}} {
    lassign [macros_matching fakeram7_64x256 $pattern] west east
    set macro_width [expr {[[$west getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    put_macro $west $x $y [lindex $orientations 0] $rounding
    put_macro $east [expr {$x + $macro_width + $pair_channel}] $y [lindex $orientations 1] $rounding
}

set sram [[ord::get_db] findMaster fakeram7_64x256]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set pair_width [expr {2 * $sram_width + $channel}]
set column_x [expr {$notch_x - $notch_clearance - $pair_width}]

# The column pairs stack down from the north edge, one pair pitch apart, and the height left under
# them is a corridor that takes the write data to the compare pair without crossing the mask pair.
# The north pair's halo runs past the core edge, so that no sliver of rows is left above it.
set column_top [expr {$height - $margin - $macro_halo - $sram_height}]
# The pitch rounds down to the 2.16 um grid, so that the halos overlap rather than leave a sliver of
# rows between the pairs that the power grid cannot strap.
set pair_pitch [expr {floor(($sram_height + 2 * $macro_halo) / 2.16) * 2.16}]
put_pair $old_image_macros $column_x $column_top [dict get $pair_orientations old_image] $channel ceil
set column_top [expr {ceil($column_top / 2.16) * 2.16}]
put_pair $payload_macros $column_x [expr {$column_top - $pair_pitch}] [dict get $pair_orientations payload] $channel
set column_bottom [expr {$column_top - 2 * $pair_pitch}]
put_pair $mask_macros $column_x $column_bottom [dict get $pair_orientations mask] $channel

# The compare pair stands in the south-east corner of the core, fed by the corridor.
set compare_width [expr {2 * $sram_width + $compare_channel}]
set compare_x [expr {$width - $margin - $macro_halo - $compare_width}]
put_pair $compare_macros $compare_x [expr {$margin + $macro_halo}] [dict get $pair_orientations compare] $compare_channel ceil

# The line table and metadata macros stand in the west strip, backs to the array column, pins west.
set strip_east [expr {$column_x - 2 * $macro_halo - $macro_gap}]
set line_macro [macros_matching fakeram_256x64 $line_table_macro]
set line_width [expr {[[$line_macro getMaster] getWidth] / double($dbu)}]
set line_height [expr {[[$line_macro getMaster] getHeight] / double($dbu)}]
put_macro $line_macro [expr {$strip_east - $line_width}] $column_bottom R0

set regfile [[ord::get_db] findMaster fakeregfile_64x64]
set regfile_width [expr {[$regfile getWidth] / double($dbu)}]
set regfile_height [expr {[$regfile getHeight] / double($dbu)}]
# The metadata macros stack down from the north edge, with only their halos between them.
set y [expr {$height - $margin - $macro_halo - $regfile_height}]
foreach inst [macros_matching fakeregfile_64x64 $metadata_macros] {
    put_macro $inst [expr {$strip_east - $regfile_width}] $y R0
    set y [expr {$y - $regfile_height - 2 * $macro_halo}]
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
proc bus_order {a b} {
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> name_a bit_a
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> name_b bit_b
    if {$name_a ne $name_b} {
        return [string compare $name_a $name_b]
    }
    return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}

proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [string map {\\ ""} [$bterm getName]]
            if {[string match $pattern $name] && $name ni $names} {
                lappend names $name
            }
        }
    }
    if {![llength $names]} {
        error "no port matches $patterns"
    }
    return [lsort -command bus_order $names]
}

# Spread ports evenly along one edge, alternating two layers, each pin on a track of its layer.
# side names where the die lies: west and south edges face out of it, east and north edges are the notch.
proc place_pin_row {patterns side edge from to layers} {
    global pin_depth
    set names [ports_matching $patterns]
    set step [expr {($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        set pin_width [expr {[$tech_layer getWidth] / 1000.0}]
        set along [expr {$from + ($index + 0.5) * $step}]
        if {$side in {west east}} {
            set grid [[ord::get_db_block] findTrackGrid $tech_layer]
            set offset [expr {[lindex [$grid getGridY] 0] / 1000.0}]
            set pitch [expr {([lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]) / 1000.0}]
            set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
            set across [expr {$side eq "west" ? $edge + $pin_depth / 2 : $edge - $pin_depth / 2}]
            place_pin -pin_name $name -layer $layer -location [list $across $along] -pin_size [list $pin_depth $pin_width]
        } else {
            set grid [[ord::get_db_block] findTrackGrid $tech_layer]
            set offset [expr {[lindex [$grid getGridX] 0] / 1000.0}]
            set pitch [expr {([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]) / 1000.0}]
            set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
            set across [expr {$side eq "south" ? $edge + $pin_depth / 2 : $edge - $pin_depth / 2}]
            place_pin -pin_name $name -layer $layer -location [list $along $across] -pin_size [list $pin_width $pin_depth]
        }
        incr index
    }
}

# Each edge: the side of the pins, the fixed coordinate, and the span along it.
set edges [dict create \
    west [list west 0 0 $height] \
    south [list south 0 0 $width] \
    notch_upright [list east $notch_x $notch_y $height] \
    notch_level [list north $notch_y $notch_x $width]]
foreach {patterns edge from to} $pin_groups {
    lassign [dict get $edges $edge] side position low high
    set start [expr {max($low + $pin_corner_keepout, $low + $from * ($high - $low))}]
    set stop [expr {min($high - $pin_corner_keepout, $low + $to * ($high - $low))}]
    set layers [expr {$side in {west east} ? $pin_layers_upright : $pin_layers_level}]
    place_pin_row $patterns $side $position $start $stop $layers
}

# REPORT
set macro_total 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_total [expr {$macro_total + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - ($width - $notch_x) * ($height - $notch_y)}]
puts [format "utilization: %.1f%% of the L, %.1f%% of its core" \
    [expr {100 * ($cell_area + $macro_total) / $outline_area}] [expr {100 * ($cell_area + $macro_total) / $core_area}]]

write_db $build/floorplan.odb

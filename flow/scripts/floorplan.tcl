# sift_fe floorplan

source flow/scripts/open.tcl
open_stage $build_dir/1_synth.odb
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
report_cell_count synthesized

# Remove dead logic and the synthesis buffers
eliminate_dead_logic
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 10 $library/$cell/$port
}
if {$remove_synthesis_buffers} {
    remove_buffers
}
set cell_area [report_cell_count floorplan]
require_constrained

# Outline
# The core corners sit on the site grid (0.48 um by 3.78 um) counted from the die origin. The small term keeps a
# quotient that is a whole number in decimal from rounding down a row.
set site_width 0.48
set row_height 3.78
set core_x0 [expr {ceil($core_margin_x / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_margin_y / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + floor(($die_width - 2 * $core_x0) / $site_width + 1e-6) * $site_width}]
set core_y1 [expr {$core_y0 + floor(($die_height - 2 * $core_y0) / $row_height + 1e-6) * $row_height}]
puts [format "sift_fe: die %.2f by %.2f um, core %.2f by %.2f um for %.0f um2 of cells at %.0f%%" \
    $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $cell_area_plan \
    [expr {100 * $target_utilization}]]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Tracks
# The platform's tracks miss the cell grid. Metal1 to Metal5 take 0.48 um in x and 0.42 um in y, both from the die origin, which the core margin keeps on the site grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
# TopMetal1 takes 3.28 um, its width and spacing of 1.64 um each. The technology LEF's pitch of 2.28 um puts
# neighbouring tracks 0.64 um apart, and 121 of the 180 violations left after twelve detailed passes were TopMetal1
# wires on neighbouring tracks or against a supply strap (run 12, H).
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Find the macros
set macros [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq "NULL" || ![[$inst getMaster] isBlock]} continue
    if {![regexp {(u_(ring|dog|grad)_mem_\d+)} [$inst getName] -> wrapper]} {
        error "sift_fe: macro [$inst getName] is in no known SRAM wrapper"
    }
    dict set macros $wrapper $inst
}
set wanted [concat $west_column $east_column]
foreach wrapper $wanted {
    if {![dict exists $macros $wrapper]} {
        error "sift_fe: no macro in $wrapper"
    }
}
if {[dict size $macros] != [llength $wanted]} {
    error "sift_fe: found [dict size $macros] macros, the floorplan has [llength $wanted]"
}
set master [[dict get $macros [lindex $wanted 0]] getMaster]
if {[$master getWidth] != round($macro_width * $dbu) || [$master getHeight] != round($macro_height * $dbu)} {
    error "sift_fe: [$master getName] is not $macro_width by $macro_height um as the outline assumes"
}

# Place the macro columns
# Going north from the south channel, the seventh macro (R0) comes first, then three pairs. In each pair the
# lower macro is MX and the upper R0, so their pins face each other across the pair channel. Pairs meet back to back.
set back_gap [expr {2 * $macro_halo}]
set x_west [expr {$core_x0 + round($logic_strip / $site_width) * $site_width}]
set x_east [expr {$x_west + $macro_width + round($column_channel / $site_width) * $site_width}]
foreach column [list $west_column $east_column] x [list $x_west $x_east] {
    set y [expr {$core_y0 + $south_channel}]
    set gaps [list $back_gap $pair_channel $back_gap $pair_channel $back_gap $pair_channel]
    foreach index {6 5 4 3 2 1 0} {
        set y [expr {$core_y0 + ceil(($y - $core_y0) / $row_height - 0.001) * $row_height}]
        set orient [expr {$index % 2 ? "MX" : "R0"}]
        set inst [dict get $macros [lindex $column $index]]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        puts [format "sift_fe: %-14s %s at %.2f %.2f" [lindex $column $index] $orient $x $y]
        if {$index > 0} {
            set y [expr {$y + $macro_height + [lindex $gaps [expr {6 - $index}]]}]
        }
    }
}
foreach inst [dict values $macros] {
    $inst setPlacementStatus FIRM
}
require_legal_macros

# Report the channels as placed
set north_gap [expr {$core_y1 - ([[[dict get $macros [lindex $west_column 0]] getBBox] yMax] / double($dbu))}]
set east_space [expr {$core_x1 - $x_east - $macro_width}]
puts [format "sift_fe: logic strip %.2f, column channel %.2f, east gap %.2f, north gap %.2f um" \
    [expr {$x_west - $core_x0}] [expr {$x_east - $x_west - $macro_width}] $east_space $north_gap]
foreach column [list $west_column $east_column] {
    set boxes [lmap wrapper $column { [dict get $macros $wrapper] getBBox }]
    set spans {}
    foreach upper [lrange $boxes 0 end-1] lower [lrange $boxes 1 end] {
        lappend spans [format %.2f [expr {([$upper yMin] - [$lower yMax]) / double($dbu)}]]
    }
    lappend spans [format %.2f [expr {[[lindex $boxes end] yMin] / double($dbu) - $core_y0}]]
    puts "sift_fe: gaps north to south [join $spans {, }] um"
}

# Keep cells off the macros and their halos
# Row pieces narrower than row_min_width would reach no TopMetal1 strap, so they go too.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# West pins, north to south
# They are spread evenly over the west edge beside the logic strip, on Metal3 tracks.
set west [expand_pins $west_pins]
set track 0.42
set top [expr {$core_y1 - $pin_edge_clearance}]
set pitch [expr {($top - $core_y0 - $pin_edge_clearance) / ([llength $west] - 1)}]
set index 0
foreach bterm $west {
    set y [expr {round(($top - $index * $pitch) / $track) * $track}]
    place_pin -pin_name [$bterm getName] -layer $west_pin_layer -location [list 0.5 $y] -pin_size {1.0 0.2}
    incr index
}

# South pins, west to east
set south [expand_pins $south_pins]
set track 0.48
set index 0
foreach bterm $south {
    set x [expr {round(($core_x0 + $pin_edge_clearance + $index * $south_pin_pitch) / $track) * $track}]
    place_pin -pin_name [$bterm getName] -layer $south_pin_layer -location [list $x 0.5] -pin_size {0.2 1.0}
    incr index
}

# Every port has its pin
set placed [llength [concat $west $south]]
if {$placed != [llength [$block getBTerms]]} {
    error "sift_fe: $placed pins placed for [llength [$block getBTerms]] ports"
}
puts "sift_fe: [llength $west] pins west, [llength $south] pins south"

save_stage $build_dir/2_floorplan.odb

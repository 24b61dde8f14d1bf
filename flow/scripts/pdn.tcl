# sift_fe power grid

source flow/scripts/open.tcl
open_stage $build_dir/2_scan.odb
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets
# The SRAM's periphery (VDD!) and array (VDDARRAY!) supplies both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal5 straps beside the macros
# pdngen takes rails that run parallel to Metal5 for unconnected and stops (PDN-0179), so the straps are drawn
# here, before the grid, clear of the macros and their halos. Each lies midway between two rails, where the rails'
# via stacks to TopMetal1 pass beside it.
set core [$block getCoreArea]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set row [expr {round(3.78 * $dbu)}]
set width [expr {round($metal5_width * $dbu)}]
set pitch [expr {$metal5_rows * $row}]
set shortest [expr {round(($topmetal1_pitch + $topmetal1_width) * $dbu)}]
set straps 0
foreach net_name {VDD VSS} first [list [expr {$row / 2}] [expr {$row / 2 + $pitch / 2}]] {
    set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    for {set centre [expr {[$core yMin] + $first}]} {$centre + $width / 2 <= [$core yMax]} {incr centre $pitch} {
        set y0 [expr {$centre - $width / 2}]
        set y1 [expr {$centre + $width / 2}]
        set spans [list [list [$core xMin] [$core xMax]]]
        foreach keepout $keepouts {
            lassign $keepout x0 k0 x1 k1
            if {$y1 <= $k0 || $y0 >= $k1} continue
            set cut {}
            foreach span $spans {
                lassign $span a b
                if {$b <= $x0 || $a >= $x1} {
                    lappend cut $span
                    continue
                }
                if {$a < $x0} { lappend cut [list $a $x0] }
                if {$b > $x1} { lappend cut [list $x1 $b] }
            }
            set spans $cut
        }
        foreach span $spans {
            lassign $span a b
            if {$b - $a < $shortest} continue
            odb::dbSBox_create $wire $metal5 $a $y0 $b $y1 STRIPE
            incr straps
        }
    }
}
puts "sift_fe: $straps Metal5 strap pieces beside the macros"

# Core grid
# The Metal1 rails reach TopMetal1 only through the via stacks under the straps, and a rail that runs on past the last
# strap of its net is fed from one side only: in run 10 the VSS rails ran 43 um past theirs at the logic strip's east
# end and dropped 34 mV there, and on run 20's final layout 70 um past at the core's west edge (3.02%). A uniform
# pattern can cover only one net at a given rail end, and the 5 um straps added at the other ends were dropped by
# pdngen, without a message, within 2 um of a strap of the other net (run 25). So each span between two rail ends takes
# a whole number of half pitches, with a strap centred on every end and the next strap pulled in (below), and the pitch
# stays within a few percent of the nominal one.
set core_x0 [expr {[$core xMin] / double($dbu)}]
set west_right 0
set east_left [$core xMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] + [$core dx] / 2} {
        set west_right [expr {max($west_right, [$box xMax])}]
    } else {
        set east_left [expr {min($east_left, [$box xMin])}]
    }
}

# Find the rail ends, where a group of rows starts or ends
set rail_ends {}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach x [list [$box xMin] [$box xMax]] {
        if {$x ni $rail_ends} {
            lappend rail_ends $x
        }
    }
}
set rail_ends [lsort -integer $rail_ends]
puts "sift_fe: rail ends at x [join [lmap x $rail_ends {format %.2f [expr {$x / double($dbu)}]}] {, }] um"

# Keep the straps at the core's edges inside the core, where pdngen draws them. Its bounds check (PDN-0185) counts a
# strap's offset to its left edge, though the strap is drawn centred on it, so the east one sits a width in.
set inset [expr {round($topmetal1_width * $dbu / 2)}]
set rail_ends [lreplace $rail_ends 0 0 [expr {max([lindex $rail_ends 0], [$core xMin] + $inset)}]]
set rail_ends [lreplace $rail_ends end end [expr {min([lindex $rail_ends end], [$core xMax] - 2 * $inset)}]]

# Place the straps span by span, alternating the nets
# Over the macro columns only TopMetal1 carries signals north and south. At the rows' 40 um pitch a gap between straps
# holds two signal wires, and in run 29 the ECO's routing left shorts over u_grad_mem_1 and u_grad_mem_2 that cost it
# two of its rounds. Spans over the macros keep run 26's 50 um pitch, four wires a gap; on run 29's tree stage this
# read ir_bist VSS 1.629% against 1.545% with 40 um throughout.
set grid_step [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set straps {}
set net_name VDD
foreach left [lrange $rail_ends 0 end-1] right [lrange $rail_ends 1 end] {
    set span [expr {($right - $left) / double($dbu)}]
    set middle [expr {($left + $right) / 2}]
    set half [expr {$topmetal1_pitch / 2}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] <= $middle && [[$inst getBBox] xMax] >= $middle} {
            set half [expr {$topmetal1_macro_pitch / 2}]
        }
    }

    # Pull the other net's strap in to a 5 um gap from the strap on a rail end inside the core
    # With a full step there, the rails of the other net ran 15 um past their last strap. In run 30 the VSS rails at
    # the logic strip's east end read 29.4 mV (2.450%) at the tree stage, and 17.4 mV with the step shortened.
    set positions [list $left]
    set first $left
    set last $right
    set end_step [expr {round($topmetal1_end_step * $dbu)}]
    if {$left != [lindex $rail_ends 0]} {
        set first [expr {$left + $end_step}]
        lappend positions $first
    }
    if {$right != [lindex $rail_ends end]} {
        set last [expr {$right - $end_step}]
    }
    set count [expr {max(1, round(($last - $first) / double($dbu) / $half))}]
    for {set step 1} {$step < $count} {incr step} {
        lappend positions [expr {$first + $step * ($last - $first) / double($count)}]
    }
    if {$last != $right} {
        lappend positions $last
    }
    puts [format "sift_fe: span %.2f to %.2f um, %d straps, %.2f um apart inside" [expr {$left / double($dbu)}] \
        [expr {$right / double($dbu)}] [llength $positions] [expr {($last - $first) / double($dbu) / $count}]]
    foreach position $positions {
        lappend straps [list $net_name [expr {$grid_step * round($position / $grid_step)}]]
        set net_name [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
    }
}
lappend straps [list $net_name [lindex $rail_ends end]]

# Fault for showing the strap check fail: a VSS strap 2 um from the first strap, which pdngen drops
if {[info exists ::env(PDN_FAULT)] && $::env(PDN_FAULT) eq "near_strap"} {
    set centre [expr {[lindex $straps 0 1] + round(($topmetal1_width / 2 + 2.0 + 2.5) * $dbu)}]
    lappend straps [list VSS $centre 5.0]
}

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
foreach strap $straps {
    lassign $strap net_name centre width
    if {$width eq ""} {
        set width $topmetal1_width
    }
    add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $topmetal1_pitch -nets $net_name \
        -number_of_straps 1 -offset [expr {$centre / double($dbu) - $core_x0}] -extend_to_boundary
}

# Each rail crossing takes four via columns on every layer, not the strap's full 10 um. A full-width stack blocks
# Metal2 and Metal4 under 40% of the logic strip at every rail, where the detailed router left most of its
# violations (run 11). With four columns global routing found 497,082 Metal2 resources against 344,523 (run 12).
# A crossing carries well under a milliampere, which four cuts on each layer take.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The macros' supply pins run upright on Metal4, in one band near the pin edge (VDD!) and over the array (VDDARRAY!).
# A 20 um pitch puts both rails across the 38.8 um periphery band, whether the macro is R0 or MX.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_metal5_width -pitch $sram_metal5_pitch \
    -spacing [expr {$sram_metal5_pitch / 2 - $sram_metal5_width}] -offset [expr {$sram_metal5_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# Check that pdngen kept every strap: it drops a strap that gets no via stack, and says nothing
foreach strap $straps {
    lassign $strap net_name centre width
    if {$width eq ""} {
        set width $topmetal1_width
    }
    set left [expr {$centre - round($width * $dbu / 2)}]
    set right [expr {$centre + round($width * $dbu / 2)}]
    set found 0
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"
                && abs([$box xMin] - $left) <= $grid_step && abs([$box xMax] - $right) <= $grid_step} {
                set found 1
            }
        }
    }
    if {!$found} {
        error [format "sift_fe: pdngen dropped the %s strap at x %.2f to %.2f um" $net_name \
            [expr {$left / double($dbu)}] [expr {$right / double($dbu)}]]
    }
}
puts "sift_fe: [llength $straps] TopMetal1 straps"

# Check the straps over the column channel
foreach net_name {VDD VSS} {
    set found 0
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"
                && [$box xMin] >= $west_right + $halo && [$box xMax] <= $east_left - $halo} {
                set found 1
            }
        }
    }
    if {!$found} {
        error "sift_fe: no $net_name TopMetal1 strap lies over the column channel"
    }
}

# Supply pins where the chip's TopMetal2 straps land
# Three TopMetal1 straps of each rail get a pin at the north edge and at the south edge, spread over the width.
set die [$block getDieArea]
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
set length [expr {round($supply_pin_length * $dbu)}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $topmetal1} continue
            if {[$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
                lappend straps [list [$box xMin] [$box xMax]]
            }
        }
    }
    if {[llength $straps] < $supply_pins_per_edge} {
        error "sift_fe: $net_name has [llength $straps] TopMetal1 straps across the die"
    }
    set straps [lsort -integer -index 0 $straps]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    if {[llength [$bterm getBPins]]} {
        error "sift_fe: $net_name already has pins"
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $net setSpecial
    for {set pin 0} {$pin < $supply_pins_per_edge} {incr pin} {
        set target [expr {[$die xMin] + ($pin + 0.5) * [$die dx] / $supply_pins_per_edge}]
        set best [lindex [lsort -real -index 0 [lmap strap $straps {
            list [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2.0 - $target)}] {*}$strap
        }]] 0]
        lassign $best distance x0 x1
        foreach {y0 y1} [list [$die yMin] [expr {[$die yMin] + $length}] [expr {[$die yMax] - $length}] [$die yMax]] {
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $topmetal1 $x0 $y0 $x1 $y1
            $bpin setPlacementStatus FIRM
        }
        puts [format "sift_fe: %s pins on the TopMetal1 strap at x %.2f um" $net_name [expr {($x0 + $x1) / 2.0 / $dbu}]]
    }
}

# Layer shares of each rail
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
foreach net_name {VDD VSS} {
    set area [dict create Metal5 0.0 TopMetal1 0.0]
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {![dict exists $area $layer]} continue
            dict set area $layer [expr {[dict get $area $layer] + double([$box getDX]) * [$box getDY]}]
        }
    }
    puts [format "sift_fe: %s takes %.1f%% of Metal5 and %.1f%% of TopMetal1 over the core" $net_name \
        [expr {100 * [dict get $area Metal5] / $core_area}] [expr {100 * [dict get $area TopMetal1] / $core_area}]]
}

# Connectivity of both rails
require_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage $build_dir/3_pdn.odb

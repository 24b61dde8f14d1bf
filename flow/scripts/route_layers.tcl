# sift_fe routing layers and their headroom, for every session that routes globally
# The global route stage's passes, its repair, and the ECO's incremental routes all take them from here, so that
# a net that the repair or the ECO routes again gets its guides on the same capacities as the first pass.

# Layers and their headroom, set in every session that routes
# Metal2 keeps 30% of its tracks free and Metal3 15%, because the detailed router, given the full layers, left
# 98,692 violations after its first pass, two thirds of them on Metal2. A five-pass probe with these figures
# left 1 overflow, as with none derated, and used 201,591 Metal2 resources against 264,028 in the full stage
# with none derated. Derating Metal2 by half and Metal3 by 30% left 56, which 30 more passes did not clear.
# TopMetal1 keeps half its tracks free and Metal5 15%: with both at full capacity the detailed router stalled
# at about 1,800 violations, most of them signal against signal on TopMetal1 and Metal5 over the two macro
# pairs that stand back to back in the upper half (run 12, G). With this derating the global routes over those
# pairs took 207,844 um2 of TopMetal1 guides against 743,671, with no overflow (run 12, H). The floorplan now
# lays TopMetal1 tracks at 3.28 um instead of 2.28 um, so 0.3 keeps H's capacity of about 0.22 tracks a micron.
# In run 15 the router left 25 overflow after 50 extra iterations (36 minutes), every one of them on Metal3
# and Metal5 in one column of routing cells at x 475 um, the mouth of the channel between u_ring_mem_2 and
# u_ring_mem_3, at one or two tracks a cell, and it proposed a Metal3 derating of 11%. Both horizontal layers
# now keep 10% free. TopMetal1 keeps half its tracks free again: in run 16 the detailed route was clean, but the
# finishing stage's diodes had the router rework eight nets that cross u_grad_mem_1 and u_grad_mem_2 on TopMetal1
# between the straps at x 1730 and 1755 um, and it left 78 shorts and spacing violations there, then 125 to 147 in
# its second round. Over the east macro column TopMetal1 is the only upright layer for signals.
# Clock nets route on Metal4 and above, the layers whose RC the tree stage estimates with. In run 15 the register
# tree's trunk routed on the lower layers around the channel mouths, each stage took about 0.25 pF and 0.4 ns at
# fast, and hold on the global routes read -2.479 ns against -0.189 ns at the tree stage, with the gates' tree
# arriving 2.9 ns ahead of the registers' tree.
#
# Two corners where the logic strip meets a channel between a macro pair keep more of their tracks free: the
# west end of u_ring_mem_2's south edge and the west end of u_ring_mem_1's north edge, the two pin edges whose
# channels hold the ring wrappers' registers. Global routing reported no overflow there, but the nets that run
# along the strip's east edge and turn into the channel, to the wrapper registers and to the macros' pins near
# their west ends, fit the routing cells' capacity and not the tracks that the pins and the supply vias leave.
# - u_ring_mem_2: in run 37 the detailed router's markers gathered there in every report, 979 of 1,786 after its
#   pass 4 and 7 of the 8 it left after pass 20, between x 350 and 400 um and y 1,800 and 1,890 um, 55% of them on
#   Metal2. Its finishing stage's first round then took 68 minutes there, and the ECO's first func round left 58
#   of its 61 violations after pass 4 in the same box and spent 51 minutes on pass 5.
# - u_ring_mem_1: with the first box alone (run 38, stopped in its detailed route) the first corner held no marker
#   after pass 4, and 68 of the 73 markers after pass 8 lay at the second, between x 355 and 435 um and y 2,555
#   and 2,603 um (49 of them on Metal2), where pass 9 ran on one thread for over 15 minutes; in run 37 that corner
#   had held 264 markers after pass 4.
# Each box is the markers' spread with a margin, in um from the west end of the pin edge: how far it reaches
# west, east, into the macro's side of the edge, and out into the channel.
set route_relief_corners {
    {u_ring_mem_2/u_macro south {35 15 35 75}}
    {u_ring_mem_1/u_macro north {35 55 35 50}}
}
set route_relief_adjustments {Metal2 0.6 Metal3 0.4 Metal4 0.4 Metal5 0.4}

proc set_route_layers {} {
    global min_routing_layer max_routing_layer clock_wire_layer
    global route_relief_corners route_relief_adjustments
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_wire_layer-$max_routing_layer
    set layer_adjustments {Metal2 0.3 Metal3 0.10 Metal4 0.0 Metal5 0.10 TopMetal1 0.5}
    dict for {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach corner $route_relief_corners {
        lassign $corner name edge offsets
        set macro [$block findInst $name]
        if {$macro eq "NULL"} {
            error "sift_fe: no macro $name for the routing relief"
        }
        set box [$macro getBBox]
        set x [expr {[$box xMin] / double($dbu)}]
        lassign $offsets west east inside outside
        if {$edge eq "south"} {
            set y [expr {[$box yMin] / double($dbu)}]
            set region [list [expr {$x - $west}] [expr {$y - $outside}] [expr {$x + $east}] [expr {$y + $inside}]]
        } elseif {$edge eq "north"} {
            set y [expr {[$box yMax] / double($dbu)}]
            set region [list [expr {$x - $west}] [expr {$y - $inside}] [expr {$x + $east}] [expr {$y + $outside}]]
        } else {
            error "sift_fe: routing relief edge $edge is neither south nor north"
        }
        dict for {layer adjustment} $route_relief_adjustments {
            set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
        }
        puts [format "sift_fe: routing relief %s on %.2f %.2f %.2f %.2f um" $route_relief_adjustments {*}$region]
    }
}

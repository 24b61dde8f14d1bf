# sift_fe clock trees

source flow/scripts/back_common.tcl
set step $::env(CTS_STEP)
set db [ord::get_db]

# Add a cell above a south edge port, in the given row
proc add_port_cell {master_name name port {row 0}} {
    global db
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [$pin xMin] [expr {[[$block getCoreArea] yMin] + $row * $height}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Put a delay cell between a port and its tree, leaving the given loads on the port
# The cell sits at its loads, so that the port's long wire keeps the port's driver and the cell drives a short one.
proc delay_root {port index {keep {}}} {
    global clock_delay_cell db
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port] getNet]
    set loads {}
    set x 0
    set y 0
    foreach iterm [$port_net getITerms] {
        if {[[$iterm getInst] getName] ni $keep} {
            lappend loads $iterm
            lassign [[$iterm getInst] getLocation] load_x load_y
            set x [expr {$x + $load_x}]
            set y [expr {$y + $load_y}]
        }
    }
    set cell [odb::dbInst_create $block [$db findMaster $clock_delay_cell] "${port}_root_delay_$index"]
    $cell setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads] + ($index + 1) * [[$cell getMaster] getHeight]}]
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${port}_root_delayed_$index"]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$cell findITerm A] connect $port_net
    [$cell findITerm X] connect $net
}

# Bring each clock leaf's driver to its registers
# The tree builder left tck leaf buffers far from their registers: in run 14 clkbuf_5_4__f_tck at (774, 98) um drove TAP
# registers at x 295 to 310 um and 1,203 to 1,235 um, y 544 to 563 um, and their clock pins saw 288 ps of slew at
# typical against sign-off's 150 ps. On each net that drives register, latch or clock-gate clock pins, the loads are
# grouped within the cluster diameter, and each group that lies further than that from the driver gets a buffer at its
# centroid, which takes the long wire off its pins.
proc pull_far_leaves {} {
    global cts_cluster_diameter cts_buffers
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pulled 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set loads {}
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend loads [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
                if {[[$iterm getMTerm] getName] in {CLK GATE GATE_N}} {
                    set leaf 1
                }
            }
        }
        if {$driver eq "" || !$leaf} continue
        lassign [$driver getAvgXY] found dx dy
        set dx [expr {$dx / double($dbu)}]
        set dy [expr {$dy / double($dbu)}]
        set net_name [$net getName]
        set sta_pins [dict create]
        foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction==input"] {
            dict set sta_pins [sta::sta_to_db_pin $pin] $pin
        }
        set group_index 0
        while {[llength $loads]} {
            lassign [lindex $loads 0] seed sx sy
            set group {}
            set rest {}
            foreach load $loads {
                lassign $load iterm x y
                if {hypot($x - $sx, $y - $sy) <= $cts_cluster_diameter} {
                    lappend group $load
                } else {
                    lappend rest $load
                }
            }
            set loads $rest
            set far 0.0
            set cx 0.0
            set cy 0.0
            foreach load $group {
                lassign $load iterm x y
                set far [expr {max($far, hypot($x - $dx, $y - $dy))}]
                set cx [expr {$cx + $x / [llength $group]}]
                set cy [expr {$cy + $y / [llength $group]}]
            }
            if {$far <= $cts_cluster_diameter} continue
            set pins [lmap load $group {dict get $sta_pins [lindex $load 0]}]
            insert_buffer -buffer_cell [lindex $cts_buffers 0] -load_pins $pins -location [list $cx $cy] \
                -buffer_name "clkleaf_pull_$pulled" -net_name "${net_name}_pulled_$group_index"
            puts [format "sift_fe: %s drove %d pins up to %.0f um away; buffer at (%.0f, %.0f)" \
                $net_name [llength $group] $far $cx $cy]
            incr pulled
            incr group_index
        }
    }
    puts "sift_fe: $pulled groups of clock leaves pulled to their registers"
}

if {$step eq "registers"} {
    open_back_stage $back_dir/5_scan.odb flow
    set block [ord::get_db_block]
    estimate_parasitics -placement

    # Take the macros' clock pins off clk
    # The tree builder balances any macro on the net against the registers, so the macros get a tree of their own
    # in the next step, tapped at the port.
    set taken 0
    foreach inst [macro_insts] {
        foreach pin $macro_clock_pins {
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "clk"} {
                error "sift_fe: [$inst getName]/$pin is not on clk"
            }
            $iterm disconnect
            incr taken
        }
    }
    puts "sift_fe: $taken macro clock pins taken off clk"

    # Build the register trees
    repair_clock_inverters
    clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
        -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
        -buf_list $cts_buffers -root_buf $cts_root_buffer -apply_ndr none -repair_clock_nets
    pull_far_leaves
    split_wide_clock_nets
    detailed_placement
    global_connect
    save_stage $back_dir/6_1_cts.odb
} elseif {$step eq "macros"} {
    open_back_stage $back_dir/6_1_cts.odb flow
    set block [ord::get_db_block]
    estimate_parasitics -placement

    # Hang the macros' clock pins on a tap at the port
    set clk_net [[$block findBTerm clk] getNet]
    set macro_root [add_port_cell $macro_clock_buffer macro_clock_root clk]
    set macro_net [odb::dbNet_create $block clk_macro]
    $macro_net setSigType CLOCK
    foreach inst [macro_insts] {
        foreach pin $macro_clock_pins {
            [$inst findITerm $pin] connect $macro_net
        }
    }
    [$macro_root findITerm A] connect $clk_net
    [$macro_root findITerm X] connect $macro_net

    # Build the macro tree
    clock_tree_synthesis -clk_nets clk_macro -buf_list $macro_clock_buffer -root_buf $macro_clock_buffer \
        -distance_between_buffers $cts_buffer_distance -apply_ndr none

    # Give each macro a leaf buffer in front of its clock pins
    # The tree builder leaves seven macros on one leaf net, whose wire runs past three macros and breaks the pins'
    # 0.38 ns slew limit.
    set dbu [$block getDbUnitsPerMicron]
    estimate_parasitics -placement
    foreach inst [macro_insts] {
        set name [regsub {/u_macro$} [$inst getName] ""]
        set x [expr {([lindex [[$inst findITerm A_CLK] getAvgXY] 1] + [lindex [[$inst findITerm A_BIST_CLK] getAvgXY] 1]) / 2.0 / $dbu}]
        set box [$inst getBBox]
        if {[$inst getOrient] eq "R0"} {
            set y [expr {[$box yMin] / double($dbu) - $macro_halo - 4.0}]
        } else {
            set y [expr {[$box yMax] / double($dbu) + $macro_halo}]
        }
        set loads [lmap pin $macro_clock_pins {get_pins [$inst getName]/$pin}]
        insert_buffer -buffer_cell $macro_clock_buffer -load_pins $loads -location [list $x $y] \
            -buffer_name "macro_clock_leaf_$name" -net_name "clk_macro_$name" -load_pins_on_diff_nets
    }

    # Legalize and check the macros' clock slew
    detailed_placement
    estimate_parasitics -placement
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    foreach inst [macro_insts] {
        foreach pin $macro_clock_pins {
            set slew [get_property [get_pins [$inst getName]/$pin] slew_max]
            if {$slew > 0.38} {
                error "sift_fe: [$inst getName]/$pin has a clock slew of $slew ns"
            }
        }
    }

    # Hold the registers back until the macros lead them with margin
    # Routing moves both trees by a tenth of a nanosecond or so, so the lead asked for here is above the
    # specification's by the margins in the settings. The macro tap stays ahead of the delay cells.
    set targets [dict create slow [expr {$macro_lead_slow + $macro_lead_margin_slow}] \
        fast [expr {$macro_lead_fast + $macro_lead_margin_fast}]]
    proc worst_lead {} {
        set lead [macro_clock_lead]
        return [dict map {corner macros} $lead {tcl::mathfunc::min {*}[dict values $macros]}]
    }
    set lead [worst_lead]
    set clk_cells 0
    if {[dict get $lead slow] < [dict get $targets slow] || [dict get $lead fast] < [dict get $targets fast]} {
        delay_root clk 0 macro_clock_root
        set clk_cells 1
        detailed_placement
        estimate_parasitics -placement
        set cell_step [dict map {corner value} [worst_lead] {expr {$value - [dict get $lead $corner]}}]
        set lead [worst_lead]
        set more 0
        dict for {corner target} $targets {
            if {[dict get $lead $corner] < $target} {
                set more [expr {max($more, int(ceil(($target - [dict get $lead $corner]) / [dict get $cell_step $corner])))}]
            }
        }
        for {set index 0} {$index < $more} {incr index} {
            delay_root clk $clk_cells macro_clock_root
            incr clk_cells
        }
        detailed_placement
        estimate_parasitics -placement
        set lead [worst_lead]
    }

    # Check the macro lead
    dict for {corner worst} $lead {
        set needed [expr {$corner eq "slow" ? $macro_lead_slow : $macro_lead_fast}]
        puts [format "sift_fe: macro clock pins lead the clk registers by at least %.3f ns at the %s corner with %d delay cells, %.1f ns needed" \
            $worst $corner $clk_cells $needed]
        if {$worst < $needed} {
            error "sift_fe: the macro tree leads by only [format %.3f $worst] ns at the $corner corner"
        }
    }

    # Bring pclk and tck to clk's mean arrival
    # Capture mode times the three clocks as one, so a tree that is a few nanoseconds early would need hold cells on
    # every crossing. A few delay cells at the root of the shorter trees cost far less. The cells are stacked above
    # the port, one a row, and the count is the one that leaves the smallest miss at both corners once legalized.
    set added [dict create pclk 0 tck 0]
    set step_delay [dict create]
    foreach clock {pclk tck} {
        set before {}
        foreach corner {slow fast} {
            lappend before [mean_clock_arrival $clock $corner]
        }
        delay_root $clock 0
        dict set added $clock 1
        detailed_placement
        estimate_parasitics -placement
        foreach corner {slow fast} first $before {
            dict lappend step_delay $clock [expr {[mean_clock_arrival $clock $corner] - $first}]
        }
    }
    for {set round 0} {$round < 3} {incr round} {
        set changed 0
        foreach clock {pclk tck} {
            set now {}
            set target {}
            foreach corner {slow fast} {
                lappend now [mean_clock_arrival $clock $corner]
                lappend target [mean_clock_arrival clk $corner]
            }
            set best 0
            set best_miss 1e9
            for {set more 0} {$more <= 24} {incr more} {
                set miss 0.0
                foreach first $now delay [dict get $step_delay $clock] goal $target {
                    set miss [expr {max($miss, abs($first + $more * $delay - $goal))}]
                }
                if {$miss < $best_miss} {
                    set best $more
                    set best_miss $miss
                }
            }
            for {set index 0} {$index < $best} {incr index} {
                delay_root $clock [dict get $added $clock]
                dict incr added $clock
                set changed 1
            }
        }
        if {!$changed} break
        detailed_placement
        estimate_parasitics -placement
    }
    foreach clock {pclk tck} {
        foreach corner {slow fast} {
            puts [format "sift_fe: %s mean arrival at %s %.3f ns with %d delay cells, clk %.3f ns" \
                $clock $corner [mean_clock_arrival $clock $corner] [dict get $added $clock] [mean_clock_arrival clk $corner]]
        }
    }

    # Legalize and report
    detailed_placement
    check_placement -verbose
    global_connect
    require_supplies
    estimate_parasitics -placement
    report_clock_trees cts
    save_stage $back_dir/6_cts.odb
} else {
    error "sift_fe: CTS_STEP must be registers or macros, not $step"
}

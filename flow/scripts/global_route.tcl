# sift_fe global route

source flow/scripts/back_common.tcl
source flow/scripts/route_layers.tcl
set step $::env(GRT_STEP)
file mkdir $back_reports

# Count the overflow in a congestion report
# The router writes the report only when some routing cell overflows, and each step removes the old one first,
# so a missing report means no overflow.
proc report_overflow {report} {
    set total 0
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {overflow:(\d+)} $line -> overflow]} {
            incr total $overflow
        }
    }
    close $file
    return $total
}

# Stop on more overflow than a pass accepts
# GRT_ACCEPT_OVERFLOW is 0 unless a pass is let on to detailed routing with a known overflow, which its run
# record then states.
proc require_overflow {report} {
    set accepted [expr {[info exists ::env(GRT_ACCEPT_OVERFLOW)] ? $::env(GRT_ACCEPT_OVERFLOW) : 0}]
    set overflow [report_overflow $report]
    if {$overflow > $accepted} {
        error "sift_fe: global route left $overflow overflow, $accepted accepted, see $report"
    }
    if {$overflow > 0} {
        puts "sift_fe: global route left $overflow overflow, accepted for this pass (GRT_ACCEPT_OVERFLOW $accepted)"
    } else {
        puts "sift_fe: global route has no overflow"
    }
}

# Route the clock nets first, then the signals around them, each pass in a session of its own
# Routed together, the register tree's trunk in the column channel lost the channel's tracks to signals and
# detoured through the logic strip (run 15d: hold -1.629 ns before repair). Routed alone, the clock nets keep a
# straight trunk (run 15e). In 15e the signal pass did not count the clocks' tracks as used, and the detailed
# router took 20 passes and lengthened signal nets: the gradient ring's select net behind _62946_ went from
# 0.290 pF on the global routes to 0.512 pF extracted. The router reads its capacities once a session, from the
# obstructions then in the database, so the signal pass runs in a session of its own, with a thin obstruction
# along each clock guide on Metal4 and above, one wire wide, taking one track in each routing cell that the clock
# passes. The obstructions are removed before the database is saved.
if {$step eq "route" && ![info exists ::env(GRT_PASS)]} {
    foreach pass {clocks signals} {
        puts "sift_fe: global route, $pass pass"
        set ::env(GRT_PASS) $pass
        exec openroad -no_splash -no_init -threads [sta::thread_count] -exit [info script] >@ stdout 2>@ stderr
    }
    exit
} elseif {$step eq "route" && $::env(GRT_PASS) eq "clocks"} {
    open_back_stage $back_dir/7_repair.odb func 1
    set_route_layers

    # Keep signals off Metal4 over the macros
    # The macros' Metal4 obstructions are upright bars with 3.3 um gaps, where their supply pins and the SRAM grid's
    # Via4 pads also lie. The detailed router put signal wires in the gaps: after eleven passes 1,965 of the 2,522
    # violations left were signal wires against VDD or VSS there, mostly Metal4 shorts (run 12). Global routing
    # already kept them free, so the blockage binds the detailed router. Over a macro, signals cross on Metal5 and
    # TopMetal1; the macros' signal pins are on Metal2 and stay reachable. The blockages stay in the database.
    set block [ord::get_db_block]
    set metal4 [[ord::get_db_tech] findLayer Metal4]
    set blocked 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr blocked
    }
    puts "sift_fe: Metal4 blocked for signals over $blocked macros"

    # Route the clock nets alone
    pin_access
    set clock_nets 0
    set signal_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        if {[$net getSigType] eq "CLOCK"} {
            incr clock_nets
        } else {
            lappend signal_nets $net
        }
    }
    foreach net $signal_nets {
        $net setSpecial
    }
    global_route -allow_congestion
    foreach net $signal_nets {
        $net clearSpecial
    }
    puts "sift_fe: $clock_nets clock nets routed first"
    save_stage $back_dir/8_0_clocks.odb
    exit
} elseif {$step eq "route" && $::env(GRT_PASS) eq "signals"} {
    open_back_stage $back_dir/8_0_clocks.odb func 1
    set_route_layers
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]

    # Take the clocks' tracks out of the signals' capacity
    set lowest [[$tech findLayer $clock_wire_layer] getRoutingLevel]
    set held [dict create]
    set obstructions {}
    set clock_nets {}
    set guided 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} continue
        lappend clock_nets $net
        if {[llength [$net getGuides]] > 0} {
            incr guided
        }
        foreach guide [$net getGuides] {
            set layer [$guide getLayer]
            if {[$layer getRoutingLevel] < $lowest} continue
            set box [$guide getBox]
            set half [expr {[$layer getWidth] / 2}]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set middle [expr {([$box yMin] + [$box yMax]) / 2}]
                set rect [list [$box xMin] [expr {$middle - $half}] [$box xMax] [expr {$middle + $half}]]
            } else {
                set middle [expr {([$box xMin] + [$box xMax]) / 2}]
                set rect [list [expr {$middle - $half}] [$box yMin] [expr {$middle + $half}] [$box yMax]]
            }
            set key "[$layer getName] $rect"
            if {[dict exists $held $key]} continue
            dict set held $key 1
            lappend obstructions [odb::dbObstruction_create $block $layer {*}$rect]
        }
    }
    puts "sift_fe: [llength $obstructions] clock guide tracks held for the signal pass"
    if {[llength $clock_nets] == 0 || [llength $obstructions] == 0} {
        error "sift_fe: the clock pass left no clock guides on $clock_wire_layer or above"
    }

    # Route the signals with the clock nets held
    pin_access
    file delete $back_reports/grt_congestion.rpt
    foreach net $clock_nets {
        $net setSpecial
    }
    global_route -congestion_report_file $back_reports/grt_congestion.rpt -allow_congestion -verbose
    foreach net $clock_nets {
        $net clearSpecial
    }
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    set kept 0
    foreach net $clock_nets {
        if {[llength [$net getGuides]] > 0} {
            incr kept
        }
    }
    if {$kept != $guided} {
        error "sift_fe: $guided clock nets had guides before the signal pass and $kept after it"
    }
    puts "sift_fe: global route overflow [report_overflow $back_reports/grt_congestion.rpt]"
    if {![file exists $back_reports/grt_congestion.rpt]} {
        close [open $back_reports/grt_congestion.rpt w]
    }
    save_stage $back_dir/8_1_grt.odb
    exit
} elseif {$step eq "repair"} {
    require_overflow $back_reports/grt_congestion.rpt
    open_back_stage $back_dir/8_1_grt.odb func 1
    set_route_layers

    # Time on the routes
    estimate_parasitics -global_routing
    report_stage_figures "global route" func

    # Repair what the routes broke
    # Cells that repair adds or moves are routed again incrementally. repair_design is left to the placement
    # estimate, because on global-route parasitics it ran for over 20 minutes without finishing a pass.
    global_route -start_incremental
    file delete $back_reports/grt_congestion_repair.rpt
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $back_reports/grt_congestion_repair.rpt
    require_overflow $back_reports/grt_congestion_repair.rpt

    # Protect the gates from antennas
    # A margin of 30 left 192 nets over the ratio on run 16's detailed routes, whose layers differ from these
    repair_antennas $antenna_cell -iterations 5 -ratio_margin 50
    check_placement -verbose
    check_antennas -report_file $back_reports/grt_antennas.rpt

    # Report and save
    global_connect
    require_supplies
    estimate_parasitics -global_routing
    report_stage_figures "global route repaired" func
    report_checks -scenes slow -path_delay max -group_path_count 20 -format end > $back_reports/grt_setup.rpt
    report_checks -scenes fast -path_delay min -group_path_count 20 -format end > $back_reports/grt_hold.rpt
    save_stage $back_dir/8_grt.odb
} else {
    error "sift_fe: GRT_STEP must be route or repair, not $step"
}

# sift_fe closing sweep over every mode on the ECO's result
#
# The ECO (eco.tcl) repairs capture and shift first and func last, and its last func round is not timed again. On
# run 40's final layout sign-off then read shift and capture hold at -0.0022 ns at fast (u_grad_mem_5's din_q[5] to
# rdata[5]), after the func rounds had sized and buffered on that layout, and one pin at 300.4 fF against 300 fF
# (place23193/X) after the fifth func round's sizing. This stage takes the ECO's result and sweeps capture, shift
# and func once more, each on a new extraction with eco.tcl's own extract and repair steps, until a whole sweep
# needs no repair, at most close_sweeps times. It then sizes up each driver that is still over its capacitance or
# slew limit by the limit checks' own slack, and writes the hand-off database, DEF and netlist.
#
# The ECO's counts (sta::max_capacitance_violation_count, report_check_types -violators) passed place23193/X at
# 300.4 fF against 300 fF on run 41's closing sweep, while report_check_types -verbose on the same session gave its
# slack as -0.0004 pF (VIOLATED), as sign-off did. The limits step reads the worst pin from the verbose report, one
# at a time.

source flow/scripts/back_common.tcl
set close_dir $back_dir/close
set eco_dir $back_dir/eco
set handoff_dir $back_dir/handoff
set close_sweeps 3
file mkdir $close_dir $handoff_dir

if {![info exists ::env(CLOSE_STEP)]} {
    proc run_script {script args} {
        puts "sift_fe: close step $script $args"
        foreach {name value} $args {
            set ::env($name) $value
        }
        exec openroad -no_splash -no_init -threads [sta::thread_count] -exit $script >@ stdout 2>@ stderr
    }
    file delete {*}[glob -nocomplain $close_dir/* $eco_dir/12_*.spef]
    set current $back_dir/final/sift_fe.odb
    set extracted 0
    set closed 0
    for {set sweep 1} {$sweep <= $close_sweeps && !$closed} {incr sweep} {
        set closed 1
        foreach mode {capture shift func} {
            set stem [file rootname [file tail $current]]
            if {!$extracted} {
                run_script flow/scripts/eco.tcl ECO_STEP extract ECO_INPUT $current
            }
            set output $close_dir/12_${mode}_$sweep.odb
            run_script flow/scripts/eco.tcl ECO_STEP repair ECO_INPUT $current ECO_MODE $mode ECO_OUTPUT $output \
                ECO_PORT_CLOCKS 0
            if {[file exists $output.clean]} {
                # The output is a copy of the input, so the input's extraction stands for it
                foreach corner {slow fast} {
                    file copy -force $eco_dir/${stem}_$corner.spef $eco_dir/[file rootname [file tail $output]]_$corner.spef
                }
                set extracted 1
            } else {
                set closed 0
                set extracted 0
            }
            set current $output
        }
        puts "sift_fe: closing sweep $sweep: [expr {$closed ? "no mode needed repair" : "repaired"}]"
    }
    if {!$closed} {
        puts "sift_fe: the last closing sweep still repaired; its result is not checked by a further sweep"
    }
    # Drivers over a limit by the checks' slack
    set stem [file rootname [file tail $current]]
    if {!$extracted} {
        run_script flow/scripts/eco.tcl ECO_STEP extract ECO_INPUT $current
    }
    set output $close_dir/13_limits.odb
    run_script flow/scripts/eco_close.tcl CLOSE_STEP limits CLOSE_INPUT $current CLOSE_OUTPUT $output
    if {![file exists $output.clean]} {
        set current $output
        run_script flow/scripts/eco.tcl ECO_STEP extract ECO_INPUT $current
        set output $close_dir/13_limits_check.odb
        run_script flow/scripts/eco_close.tcl CLOSE_STEP limits CLOSE_INPUT $current CLOSE_OUTPUT $output
        if {![file exists $output.clean]} {
            puts "sift_fe: drivers are still over a limit after the limits step; the second step's sizing is not checked"
        }
        set current $output
    }
    set drvs [string trim [read [set channel [open $current.drvs]]]]
    close $channel
    if {$drvs != 0} {
        puts "sift_fe: the last closing step ($current) left $drvs routing violations"
    }
    run_script flow/scripts/eco_close.tcl CLOSE_STEP write CLOSE_INPUT $current
    exit
}

if {$::env(CLOSE_STEP) eq "limits"} {
    source flow/scripts/route_layers.tcl
    set input $::env(CLOSE_INPUT)
    set output $::env(CLOSE_OUTPUT)
    open_stage $input
    set_corner_rc
    set_route_layers
    set_dont_use $dont_use_cells
    foreach corner {slow fast} {
        read_spef -corner $corner $eco_dir/[file rootname [file tail $input]]_$corner.spef
    }
    set ::clock_tree_built 1
    read_constraints flow/sdc/func.sdc
    set_propagated_clock [all_clocks]
    # The worst pin of one limit check and its slack, or nothing when it is met
    proc worst_limit_pin {check} {
        utl::redirectStringBegin
        report_check_types $check -verbose -digits 6
        set log [utl::redirectStringEnd]
        if {![regexp {Slack\s+(-[\d.]+) \(VIOLATED\)} $log -> slack]} {
            return {}
        }
        if {![regexp {Pin (\S+)} $log -> pin]} {
            error "sift_fe: no pin in the report of $check:\n$log"
        }
        return [list $pin $slack]
    }
    set block [ord::get_db_block]
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set sized {}
    remove_fillers
    global_route -start_incremental
    for {set count 0} {$count < 20} {incr count} {
        set worst {}
        foreach check {-max_capacitance -max_slew} {
            set worst [worst_limit_pin $check]
            if {[llength $worst]} break
        }
        if {![llength $worst]} break
        lassign $worst pin slack
        set cell [get_full_name [get_cells -of_objects [get_pins $pin]]]
        set master [get_property [get_cells $cell] ref_name]
        set stronger ""
        if {[regexp {^(sg13g2_\w+)_(\d+)$} $master -> base strength]} {
            foreach candidate [list [expr {$strength * 2}] [expr {$strength * 4}]] {
                if {"${base}_$candidate" ni $dont_use_cells && [llength [get_lib_cells -quiet */${base}_$candidate]]} {
                    set stronger ${base}_$candidate
                    break
                }
            }
        }
        if {$stronger eq "" || $cell in $sized} {
            error "sift_fe: $pin ($master) is over a limit by $slack and cannot be sized up"
        }
        replace_cell $cell [lindex [get_lib_cells */$stronger] 0]
        lappend sized $cell
        puts "sift_fe: $pin ($master) over a limit by $slack; now $stronger"
    }
    if {![llength $sized]} {
        global_route -end_incremental
        puts "sift_fe: no driver over a limit"
        file copy -force $input $output
        close [open $output.clean w]
        set channel [open $output.drvs w]
        puts $channel 0
        close $channel
        exit
    }
    # Legalize with only the sized cells free to move, then route the nets on every cell that changed or moved
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getName] ni $sized && [$inst getPlacementStatus] ne "LOCKED"} {
            lappend locked [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach entry $locked {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
    set dropped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name] || [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr dropped
            }
        }
    }
    puts "sift_fe: [llength $sized] drivers sized up; $dropped nets on changed cells lose their wires for rerouting"
    global_route -end_incremental -congestion_report_file $back_reports/close_limits_congestion.rpt
    filler_placement $fill_cells
    check_placement -verbose
    detailed_route -droute_end_iter 20 -output_drc $back_reports/close_limits_drc.rpt -verbose 1
    for {set round 1} {$round <= 2 && [check_antennas]} {incr round} {
        remove_fillers
        repair_antennas $antenna_cell -iterations 1 -ratio_margin 10
        filler_placement $fill_cells
        detailed_route -droute_end_iter 20 -output_drc $back_reports/close_limits_drc_$round.rpt -verbose 1
    }
    global_connect
    require_supplies
    set route_violations [detailed_route_num_drvs]
    puts "sift_fe: $route_violations routing violations after the limits step"
    save_stage $output
    set channel [open $output.drvs w]
    puts $channel $route_violations
    close $channel
    exit
}

if {$::env(CLOSE_STEP) ne "write"} {
    error "sift_fe: CLOSE_STEP must be limits or write, not $::env(CLOSE_STEP)"
}
# Write the hand-off database, DEF and netlist
# The ECO's write step has renamed nets that take a port's name; a net that a repair since then gave one is an error.
open_stage $::env(CLOSE_INPUT)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set other [$block findNet [$bterm getName]]
    if {$other ne "NULL" && $other ne [$bterm getNet]} {
        error "sift_fe: the net [$bterm getName] is not the port's own net"
    }
}
save_stage $handoff_dir/sift_fe.odb
write_def $handoff_dir/sift_fe.def
write_verilog $handoff_dir/sift_fe.v
puts "sift_fe: wrote $handoff_dir/sift_fe.def and $handoff_dir/sift_fe.v"

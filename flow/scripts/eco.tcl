# sift_fe routed repairs

source flow/scripts/back_common.tcl
source flow/scripts/port_clocks.tcl
source flow/scripts/route_layers.tcl
set eco_dir $back_dir/eco
file mkdir $eco_dir $back_reports $back_dir/final
# Capacitance of each timing corner against the kit's nominal extraction, as the sign-off corners take it
set rc_corner_factors {slow 1.12 fast 0.88}
# Func rounds at most, the first included
# Run 20's rounds found 146 slew and 117 capacitance misses, then 18 and 26, then 3 capacitance misses, and the third
# round's buffer on grad_req_wdata[151] left its driver place23169 at 300.3 fF against 300 fF on sign-off's
# extraction, with no round after it to see that. A round with little to change takes about a quarter of an hour.
set eco_func_rounds 5

# Run each mode's repair in sessions of its own
# A session holds one mode's constraints, and extraction must not share a session with the database it writes.
if {![info exists ::env(ECO_STEP)]} {
    proc run_step {args} {
        puts "sift_fe: eco step $args"
        foreach {name value} $args {
            set ::env($name) $value
        }
        exec openroad -no_splash -no_init -threads [sta::thread_count] -exit [info script] >@ stdout 2>@ stderr
    }
    set current $back_dir/10_finish.odb
    file delete {*}[glob -nocomplain $eco_dir/*.clean $eco_dir/*.drvs]
    # Func goes last: run 14's ECO, func first, met func setup at -0.122 ns on its own estimate, and sign-off of the
    # final layout read -0.911 ns (u_bist.cmp_index to the macros' fail_addr registers, 83 endpoints) after the
    # capture and shift rounds and their extraction. The last repair is now the one on the hardest target.
    # The first round also moves port registers whose clock arrives outside the window onto a nearer leaf (see
    # port_clocks.tcl); the later rounds report their spread on each new extraction.
    foreach mode {capture shift func} port_clocks {1 0 0} {
        run_step ECO_STEP extract ECO_INPUT $current
        run_step ECO_STEP repair ECO_INPUT $current ECO_MODE $mode ECO_OUTPUT $eco_dir/11_$mode.odb ECO_PORT_CLOCKS $port_clocks
        set current $eco_dir/11_$mode.odb
    }
    # Repeat the func round on each new extraction until it finds nothing to repair
    # A round times the nets that it changes on the placement estimate, which puts a net that detours past a macro at
    # about half its extracted capacitance, and a driver that it sizes up is timed on that estimate too. Run 17's
    # final layout, after one func round that reported 0 pins over a limit, failed 16 electrical and 6 slack items at
    # sign-off. A further round sees the extraction of the first round's wires. A round that finds nothing to repair
    # leaves the marker file <output>.clean.
    for {set round 2} {$round <= $eco_func_rounds} {incr round} {
        run_step ECO_STEP extract ECO_INPUT $current
        run_step ECO_STEP repair ECO_INPUT $current ECO_MODE func ECO_OUTPUT $eco_dir/11_func_$round.odb ECO_PORT_CLOCKS 0
        set current $eco_dir/11_func_$round.odb
        if {[file exists $current.clean]} {
            break
        }
    }
    if {![file exists $current.clean]} {
        puts "sift_fe: the last func round ($current) still repaired; its result is not checked by a further round"
    }
    if {[file exists $current.drvs]} {
        set drvs_file [open $current.drvs]
        set route_violations [string trim [read $drvs_file]]
        close $drvs_file
        if {$route_violations != 0} {
            puts "sift_fe: the last func round ($current) left $route_violations routing violations"
        }
    }
    run_step ECO_STEP write ECO_INPUT $current
    exit
}
set step $::env(ECO_STEP)
set input $::env(ECO_INPUT)

if {$step eq "write"} {
    # Write the final views
    open_stage $input

    # Rename nets that take a port's name without being its net
    # Verilog reads such a net as the port itself, which would join its driver to the port ahead of the port buffer.
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        set other [$block findNet [$bterm getName]]
        if {$other ne "NULL" && $other ne [$bterm getNet]} {
            $other rename "[$bterm getName]_inner"
            puts "sift_fe: renamed the net [$bterm getName], which is not the port's own net, to [$bterm getName]_inner"
        }
    }
    save_stage $back_dir/final/sift_fe.odb
    write_def $back_dir/final/sift_fe.def
    write_verilog $back_dir/final/sift_fe.v
    puts "sift_fe: wrote $back_dir/final/sift_fe.def and $back_dir/final/sift_fe.v"
    exit
} elseif {$step eq "extract"} {
    # Extract the routed layout at each corner
    # This session writes nothing but the SPEF, because extraction drops the router's patches from the database.
    # The kit's extraction rules are nominal; the sign-off corners take their capacitance times 1.12 at slow (maximum
    # RC) and 0.88 at fast (minimum RC). Run 13's ECO, repaired on the nominal figures, met setup at +0.013 ns, and
    # sign-off of the layout before it read -1.650 ns where the flow read -0.977 ns. adjust_rc scales the extracted
    # values from the nominal ones each time it is called.
    open_stage $input
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    foreach {corner factor} $rc_corner_factors {
        adjust_rc -cc_factor $factor -gndc_factor $factor
        write_spef $eco_dir/[file rootname [file tail $input]]_$corner.spef
        puts "sift_fe: wrote $eco_dir/[file rootname [file tail $input]]_$corner.spef, capacitance times $factor"
    }
    exit
}
if {$step ne "repair"} {
    error "sift_fe: ECO_STEP must be write, extract or repair, not $step"
}
set mode $::env(ECO_MODE)
set output $::env(ECO_OUTPUT)
set port_clocks $::env(ECO_PORT_CLOCKS)

# Time the extracted layout in one mode
# The SPEF is read ahead of the constraints, so that the port budgets count from the extracted clock arrivals.
open_stage $input
# Repairs estimate the wires that they change at sign-off's RC corners, as the stages before do; in run 14 the func
# repair estimated them at the platform's nominal figures, and capture mode then still read 52 pins over their slew
# limit and 88 over their capacitance limit on the extracted layout.
set_corner_rc
# The incremental routes below take the global route stage's headroom (see route_layers.tcl)
set_route_layers
set_dont_use $dont_use_cells
foreach {corner factor} $rc_corner_factors {
    read_spef -corner $corner $eco_dir/[file rootname [file tail $input]]_$corner.spef
}
# Set the estimator's source without estimating, so that untouched nets keep their extraction and the nets that
# the repairs change are estimated. With no source set, repair_design warns EST-0027 and gives changed nets no
# wire at all. On run 14's final layout with sign-off's extraction it then found 78 nets over their capacitance
# limit and changed none of them.
est::set_parasitics_src placement
set ::clock_tree_built 1
read_constraints flow/sdc/$mode.sdc
set_propagated_clock [all_clocks]
lassign [report_stage_figures "routed" $mode] setup tns hold
report_checks -scenes slow -path_delay max -group_path_count 20 -format end > $back_reports/eco_${mode}_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 -format end > $back_reports/eco_${mode}_hold.rpt
if {$mode eq "func"} {
    report_macro_clocks routed
    report_clock_trees routed
}
foreach clock {clk pclk tck} {
    report_port_register_spread routed $clock
}

# Slew and capacitance over Liberty's limits
# Routed wires are longer than the placement estimate that repair_design last saw: sign-off of run 13's layout
# before the ECO found 84 pins over their slew limit (the macros' BIST data inputs, up to 1.405 ns against 0.595 ns)
# and 77 over their capacitance limit at slow.
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
puts "sift_fe: routed $mode mode: $slew_violations pins over their slew limit, $cap_violations over their capacitance limit"

set wide_clocks [wide_clock_net_count]
puts "sift_fe: routed $mode mode: $wide_clocks clock nets over the fanout limit"

# Pass a clean layout on untouched
# Slew, capacitance and clock fanout are the same netlist's in every mode and are repaired in func alone.
set electrical_clean [expr {$slew_violations == 0 && $cap_violations == 0 && $wide_clocks == 0}]
# A layout that the last routing call left with violations is routed again, whatever its timing
# Each repair round's routing call ends after pass 20; in run 29's ECO the first func round left 24 shorts, which
# the next round's routing mended. A round that needs no repair would pass such a layout on as it is.
set route_violations 0
if {[file exists $input.drvs]} {
    set route_violations [string trim [read [set drvs_file [open $input.drvs]]]]
    close $drvs_file
}
puts "sift_fe: routed $mode mode: $route_violations routing violations left by the routing call that wrote the input"
if {$setup >= 0 && $hold >= 0 && ($electrical_clean || $mode ne "func") && !$port_clocks && $route_violations == 0} {
    puts "sift_fe: $mode mode needs no repair"
    file copy -force $input $output
    close [open $output.clean w]
    set drvs_file [open $output.drvs w]
    puts $drvs_file 0
    close $drvs_file
    exit
}

# Put a buffer after the driver of a net, beside it, and return the buffer
proc insert_driver_buffer {name buffer} {
    set block [ord::get_db_block]
    set driver [get_pins -of_objects [get_nets $name] -filter "direction==output"]
    set load [lindex [get_pins -of_objects [get_nets $name] -filter "direction==input"] 0]
    # The name stems are given: without them this OpenROAD version stops on signal 11 in dbBlock::makeNewInstName.
    # The database makes each name unique by a number after the stem.
    insert_buffer -net $name -buffer_cell $buffer -buffer_name eco_drive_buf_ -net_name eco_drive_net_
    set new [get_pins -of_objects [get_nets -of_objects $load] -filter "direction==output"]
    set inst [$block findInst [get_full_name [get_cells -of_objects $new]]]
    if {$inst eq "NULL" || [get_full_name $new] eq [get_full_name $driver]} {
        error "sift_fe: insert_buffer put no buffer between [get_full_name $driver] and [get_full_name $load]"
    }
    return $inst
}

# Buffer each net whose driver the extraction still puts over a limit after sizing
# A driver with no stronger variant that it may take stays over its limit. Run 29's sign-off found
# u_keypoint.u_grad_ring.pair_q[34] and u_bist.cmp_kind[0] (sg13g2_sdfrbpq_2, whose Liberty limit is 600 fF) at 678.5
# and 659.7 fF, and five pins over their slew limit behind _71093_ (sg13g2_o21ai_1) and u_ring_mem_1/_1463_
# (sg13g2_nand2_2); repair_design, which plans on the placement estimate, saw these nets within their limits, and
# rounds 4 and 5 of that ECO left all four. The driver now drives a buffer beside it, and the buffer the net.
proc buffer_overloaded_drivers {buffer} {
    utl::redirectStringBegin
    report_check_types -max_capacitance -max_slew -violators
    set log [utl::redirectStringEnd]
    set nets [dict create]
    foreach line [split $log \n] {
        if {![regexp {^(\S+/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
        dict set nets [get_full_name [get_nets -of_objects [get_pins $name]]] 1
    }
    set block [ord::get_db_block]
    set inserted {}
    dict for {name found} $nets {
        set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"]
        if {[llength $driver] != 1} {
            puts "sift_fe: $name has no single driving cell pin; not buffered"
            continue
        }
        set cell [get_full_name [get_cells -of_objects $driver]]
        set inst [insert_driver_buffer $name $buffer]
        lappend inserted $inst
        puts "sift_fe: [get_full_name $driver] ([get_property [get_cells $cell] ref_name]) drives $name over a limit; [$inst getName] ([[$inst getMaster] getName]) at [$inst getLocation] now drives its loads"
    }
    return $inserted
}

# Speed up each slow driver on a path that misses setup
# repair_timing here sizes and swaps pins but does not buffer (see below), and it stops once the estimate meets
# setup, which the next extraction did not bear out in run 29's ECO: its func rounds put
# u_datapath.u_vfilter.deriv_high_q[11] and u_datapath.u_extremum.pick[1] at -0.039 to -0.122 ns on one extraction
# after another, repaired each time by pin swaps on the estimate. On the first path _54997_ (sg13g2_o21ai_1, with no
# stronger variant) drives 121 fF at a 1.82 ns slew and its load takes 0.82 ns on that slew; on the second, two
# sg13g2_buf_2 drive 240 and 195 fF at 0.77 and 0.62 ns. A driver on such a path whose output slew at slow is over
# slew_floor (ns) is sized up to the strongest variant that it may take, at most four times its strength, or, with
# none, drives a buffer beside it that drives the net.
proc speed_up_slow_path_drivers {buffer slew_floor} {
    global dont_use_cells
    utl::redirectStringBegin
    report_checks -scenes slow -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0.0 \
        -fields {slew} -format full -digits 3
    set log [utl::redirectStringEnd]
    set drivers [dict create]
    foreach line [split $log \n] {
        if {![regexp {^\s+([\d.]+)\s+[-\d.]+\s+[-\d.]+\s+[v^]\s+(\S+/\S+)\s+\((\S+)\)$} $line -> slew name master]} continue
        if {$slew <= $slew_floor} continue
        set pin [get_pins $name]
        if {[get_property $pin direction] ne "output"} continue
        dict set drivers $name [list $master $slew]
    }
    set sized 0
    set buffered {}
    dict for {name found} $drivers {
        lassign $found master slew
        set cell [get_full_name [get_cells -of_objects [get_pins $name]]]
        set stronger ""
        if {[regexp {^(sg13g2_\w+)_(\d+)$} $master -> base strength]} {
            foreach candidate [list [expr {$strength * 4}] [expr {$strength * 2}]] {
                if {"${base}_$candidate" ni $dont_use_cells && [llength [get_lib_cells -quiet */${base}_$candidate]]} {
                    set stronger ${base}_$candidate
                    break
                }
            }
        }
        if {$stronger ne ""} {
            replace_cell $cell [lindex [get_lib_cells */$stronger] 0]
            incr sized
            puts "sift_fe: $name ($master) at $slew ns on a path that misses setup; now $stronger"
        } else {
            set net [get_full_name [get_nets -of_objects [get_pins $name]]]
            set inst [insert_driver_buffer $net $buffer]
            lappend buffered $inst
            puts "sift_fe: $name ($master) at $slew ns on a path that misses setup; [$inst getName] ([[$inst getMaster] getName]) now drives $net's loads"
        }
    }
    puts "sift_fe: [dict size $drivers] slow drivers on paths that miss setup: $sized sized up, [llength $buffered] buffered"
}

# Note each cell's master and place, and each net's pins
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {$iterm getId}]
}
set block [ord::get_db_block]
set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [net_pins $net]
}

# Repair with only new and resized cells free to move
remove_fillers
global_route -start_incremental
# Port registers outside the window trade leaves with a plain register nearby; the swapped nets are rerouted below
# with the rest, and the repairs that follow time them on the placement estimate.
if {$port_clocks} {
    foreach clock {clk pclk tck} {
        balance_port_register_leaves $clock $back_reports/eco_port_clocks_$clock.rpt
        report_port_register_spread "estimated after the swaps," $clock
    }
}
# A clock net over the fanout limit, as run 14's clkbuf_0_pclk with 32 loads, is split as in the tree stage.
if {$mode eq "func"} {
    split_wide_clock_nets
}
# Setup repair sizes, swaps pins and clones, but does not rebuffer: rebuffering builds each net's tree from its
# global route, which the routed database does not give back whole for every net. In run 13 it stopped on RSZ-0074
# ("found route to 1 pins, expected 7") on a horizontal filter input of seven pins, none of them a diode.
# Repair slew and capacitance in func only
# repair_design buffers without regard to timing. In run 14 B the capture round put a sg13g2_buf_1 (fanout38664)
# behind the BIST compare index's broadcast buffer, and func setup on the macros' fail_addr registers fell from
# -0.925 ns to -1.139 ns before the func round. In func, setup repair follows it and sizes what it added.
# repair_design finds a net over its limit on the extraction but plans its buffers on the Steiner estimate, which
# puts the wire of a net that detours past the macros at about half its extracted capacitance. A driver that the
# extraction puts over a limit is therefore sized up first, while every net still has its extracted parasitics:
# after repair_design the counts are no longer the extraction's. In run 20's third func round the extraction put
# place23169/X (a sg13g2_buf_1 on grad_req_wdata[151]) at 300.3 fF; after repair_design the round counted one driver
# over a limit, not this one, the net was left as it was, and sign-off read the same 300.3 fF on the final layout.
# The drivers sized here are kept from repair_design, which resizes on the estimate: in run 24's third and fourth
# func rounds place23166, sized up from the extraction, was a sg13g2_buf_1 again after repair_design, and the next
# extraction put the same pin over its limit again.
if {$mode eq "func" && ($slew_violations > 0 || $cap_violations > 0)} {
    set masters_before [dict create]
    foreach inst [$block getInsts] {
        dict set masters_before [$inst getName] [[$inst getMaster] getName]
    }
    size_overloaded_drivers
    set buffered [buffer_overloaded_drivers sg13g2_buf_8]
    set sized_first {}
    foreach inst [$block getInsts] {
        if {[dict exists $masters_before [$inst getName]] && [dict get $masters_before [$inst getName]] ne [[$inst getMaster] getName]} {
            lappend sized_first $inst
        }
    }
    lappend sized_first {*}$buffered
    # Their masters are put back after repair_design rather than held with dont_touch: in run 26's first func round
    # repair_design stopped on RSZ-3006 when it came to buffer ring_req_wdata[158] ahead of its loads, one of which,
    # place22614/A, was such a driver held with dont_touch (ODB-1211).
    set sized_masters [lmap inst $sized_first {list [$inst getName] [[$inst getMaster] getName]}]
    repair_design -cap_margin $repair_cap_margin -slew_margin $repair_slew_margin
    set restored 0
    foreach entry $sized_masters {
        lassign $entry name master
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            puts "sift_fe: $name, sized on the extraction, was removed by repair_design"
            continue
        }
        if {[[$inst getMaster] getName] ne $master} {
            replace_cell $name [lindex [get_lib_cells */$master] 0]
            incr restored
        }
    }
    puts "sift_fe: [llength $sized_first] drivers sized on the extraction were kept from repair_design ($restored resized by it and put back)"
    size_overloaded_drivers
    puts "sift_fe: repaired $mode mode: [sta::max_slew_violation_count] pins over their slew limit, [sta::max_capacitance_violation_count] over their capacitance limit"
}
if {$mode eq "func" && $setup < 0} {
    speed_up_slow_path_drivers sg13g2_buf_8 0.6
}
if {$setup < 0} {
    repair_timing -setup -setup_margin 0.0 -skip_buffer_removal -skip_buffering
}
if {$hold < 0} {
    repair_timing -hold -hold_margin 0.03
}
# Each cell gets its own status back afterwards: run 20's ECO left the macros PLACED, not FIRM as the floorplan set
# them, and the grid generator refuses a layout whose macros are not fixed (PDN-0235).
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] ne "LOCKED"} {
        lappend locked [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
}

# Drop the wires of every net whose pins changed or moved
set touched 0
set changed_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set before [dict get $cells [$inst getName]]
            if {$before ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
                set changed 1
                break
            }
        }
    }
    if {$changed} {
        incr changed_nets
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
}
# Run 29's ECO round 4 swapped pins on 3 cells and printed "0 nets lose their wires"; its databases before and after
# show the swapped nets on other pin ids, so this test found them changed and they had no wire left to drop. Both
# counts are printed.
puts "sift_fe: $changed_nets nets changed; $touched of them lose their wires here for rerouting, the others had none"
global_route -end_incremental -congestion_report_file $back_reports/eco_${mode}_congestion.rpt

# Fill, route the changes, then protect them from antennas
# Each routing call starts again from the router's first pass, which reworks more than the changed nets, so each
# call ends after pass 20. Run 14 first put diodes in on the global routes ahead of the routing call, and the router
# then stopped on DRT-1231 at one cell pin after another (sg13g2_a22oi_1 inputs A1, a scan flop's SCD), six times
# over; the finishing stage's rounds, which put diodes in on the detailed wires, had routed clean. The diodes now
# follow the routing in the same way, at most two rounds.
set last_pass 20

# Route, and mend a pin that the router finds no way into
# In run 14 the func repair's routing call stopped in the router's first pass on "[ERROR DRT-1231] Pin _158845_/A1
# does not have access point". The wires of every net on each cell so named are then dropped, their global routes
# kept, and the routing starts again, at most five times.
proc route_changes {report} {
    global last_pass
    set block [ord::get_db_block]
    for {set attempt 0} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -droute_end_iter $last_pass -output_drc $report -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
        if {![llength $pins] || $attempt == 5} {
            error "sift_fe: detailed routing stopped: $message"
        }
        set dropped 0
        foreach {line pin} $pins {
            set inst [$block findInst [regsub {/[^/]+$} $pin ""]]
            if {$inst eq "NULL"} {
                error "sift_fe: detailed routing stopped on $pin, which names no cell"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr dropped
                }
            }
            puts "sift_fe: the router found no access to $pin"
        }
        puts "sift_fe: $dropped nets on those cells lose their wires; routing again"
    }
}

filler_placement $fill_cells
check_placement -verbose
route_changes $back_reports/eco_${mode}_drc.rpt
for {set round 1} {$round <= 2 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas $antenna_cell -iterations 1 -ratio_margin 10
    filler_placement $fill_cells
    route_changes $back_reports/eco_${mode}_drc_$round.rpt
}
global_connect
require_supplies
set route_violations [detailed_route_num_drvs]
puts "sift_fe: $route_violations routing violations after the $mode repair"
save_stage $output
set drvs_file [open $output.drvs w]
puts $drvs_file $route_violations
close $drvs_file

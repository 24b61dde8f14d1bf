# sift_fe hand-off views

source flow/settings.tcl
set final_odb build/back/handoff/sift_fe.odb
set views_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/back/handoff/views"}]
file mkdir $views_dir
set step $::env(VIEW_STEP)
# Capacitance of each timing corner against the kit's nominal extraction, as the flow's ECO and sign-off take it
set rc_corner_factors {slow 1.12 fast 0.88}

proc view_fail {message} {
    puts "sift_fe: FAIL $message"
    exit 1
}

# Expected edge and layer of every signal pin
proc pin_plan {} {
    global west_pins south_pins west_pin_layer south_pin_layer
    set plan [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        regsub {\[\d+\]$} [$bterm getName] {} base
        if {$base in $west_pins} {
            dict set plan [$bterm getName] [list west $west_pin_layer]
        } elseif {$base in $south_pins} {
            dict set plan [$bterm getName] [list south $south_pin_layer]
        } elseif {[$bterm getSigType] ni {POWER GROUND}} {
            view_fail "port [$bterm getName] is on neither pin list of the floorplan"
        }
    }
    return $plan
}

# Check the abstract against the layout
# Every signal pin must sit on its edge and layer, the supply pins on TopMetal1 at the north and south edges, and
# Metal1 to TopMetal1 must be obstructed over the block with TopMetal2 left to the chip.
proc check_lef {path} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set width [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    set plan [pin_plan]
    set faults {}

    # Read the macro's pins and obstructions
    set channel [open $path]
    set pin ""
    set section ""
    set layer ""
    set size ""
    set pins [dict create]
    set obstructions [dict create]
    while {[gets $channel line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            SIZE { set size [list [lindex $words 1] [lindex $words 3]] }
            PIN { set pin [lindex $words 1]; set section pin }
            OBS { set section obs }
            LAYER { set layer [lindex $words 1] }
            RECT {
                set rect [lrange $words 1 4]
                if {$section eq "pin"} {
                    dict lappend pins $pin [list $layer {*}$rect]
                } elseif {$section eq "obs"} {
                    dict lappend obstructions $layer $rect
                }
            }
            END {
                if {$section eq "pin" && [lindex $words 1] eq $pin} {
                    set section ""
                } elseif {$section eq "obs"} {
                    set section ""
                }
            }
        }
    }
    close $channel

    # Outline
    if {$size eq "" || abs([lindex $size 0] - $width) > 0.001 || abs([lindex $size 1] - $height) > 0.001} {
        lappend faults "SIZE is '$size', the die is $width by $height um"
    }

    # Signal pins on their edge and layer
    set signals 0
    dict for {name want} $plan {
        lassign $want edge want_layer
        if {![dict exists $pins $name]} {
            lappend faults "signal pin $name is missing"
            continue
        }
        foreach shape [dict get $pins $name] {
            lassign $shape layer x0 y0 x1 y1
            set on_edge [expr {$edge eq "west" ? $x0 <= 0.0 : $y0 <= 0.0}]
            if {$layer ne $want_layer || !$on_edge} {
                lappend faults "$name is on $layer at ($x0 $y0 $x1 $y1), not on $want_layer at the $edge edge"
            }
        }
        incr signals
    }

    # Supply pins where the straps land
    foreach supply {VDD VSS} {
        set north 0
        set south 0
        foreach shape [expr {[dict exists $pins $supply] ? [dict get $pins $supply] : {}}] {
            lassign $shape layer x0 y0 x1 y1
            if {$layer ne "TopMetal1"} {
                lappend faults "$supply has a shape on $layer"
            } elseif {$y0 <= 0.0} {
                incr south
            } elseif {abs($y1 - $height) < 0.001} {
                incr north
            } else {
                lappend faults "$supply has a TopMetal1 shape off the north and south edges at ($x0 $y0)"
            }
        }
        if {$north != 3 || $south != 3} {
            lappend faults "$supply has $north pins on the north edge and $south on the south edge, not 3 and 3"
        }
    }
    set others [expr {[dict size $pins] - $signals - 2}]
    if {$others} {
        lappend faults "$others pins are neither planned signal pins nor supplies"
    }

    # Obstructions over the whole block, TopMetal2 free
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        set covered 0
        foreach rect [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
            lassign $rect x0 y0 x1 y1
            if {$x0 <= 1.0 && $y0 <= 1.0 && $x1 >= $width - 1.0 && $y1 >= $height - 1.0} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend faults "no obstruction on $layer spans the block"
        }
    }
    foreach layer {TopMetal2 TopVia2} {
        if {[dict exists $obstructions $layer]} {
            lappend faults "$layer is obstructed"
        }
        dict for {name shapes} $pins {
            if {[lsearch -index 0 $shapes $layer] >= 0} {
                lappend faults "pin $name has a shape on $layer"
            }
        }
    }

    if {[llength $faults]} {
        view_fail "$path: [llength $faults] faults:\n[join [lrange $faults 0 19] \n]"
    }
    puts "sift_fe: $path holds $signals signal pins on their edges and layers, 3 + 3 TopMetal1 pins for each rail,\
        obstructions over Metal1 to TopMetal1, and nothing on TopMetal2"
}

# Rename nets that take a port's name without being its net
# Verilog reads such a net as the port itself, which would join its driver to the port ahead of the port buffer.
proc rename_port_named_nets {} {
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        set other [$block findNet [$bterm getName]]
        if {$other ne "NULL" && $other ne [$bterm getNet]} {
            $other rename "[$bterm getName]_inner"
            puts "sift_fe: renamed the net [$bterm getName], which is not the port's own net, to [$bterm getName]_inner"
        }
    }
}

# Check a written netlist against the port rule
# A net that takes a port's name is written as the port itself, and the port's own net then hangs off an assign.
# Two ports on one net also need an assign.
proc check_netlist {path} {
    set block [ord::get_db_block]
    set ports [dict create]
    set faults {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        regsub {\[\d+\]$} [$bterm getName] {} base
        dict set ports $base 1
        if {$net eq "NULL"} {
            lappend faults "port [$bterm getName] has no net"
            continue
        }
        set other [$block findNet [$bterm getName]]
        if {$other ne "NULL" && $other ne $net} {
            lappend faults "net [$bterm getName] takes a port's name without being its net"
        }
        set shared [llength [$net getBTerms]]
        if {$shared > 1} {
            lappend faults "port [$bterm getName] shares its net with [expr {$shared - 1}] other ports"
        }
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    foreach {whole name} [regexp -all -inline -line {^\s*wire\s+(?:\[\d+:\d+\]\s*)?(\\?[^\s;]+)\s*;} $text] {
        regsub {\[\d+\]$} [string trimleft $name \\] {} base
        if {[dict exists $ports $base]} {
            lappend faults "wire $name takes a port's name"
        }
    }
    set assigns [regexp -all -line {^\s*assign\s} $text]
    if {$assigns} {
        lappend faults "$assigns assign statements"
    }
    if {[llength $faults]} {
        view_fail "$path: [llength $faults] nets break the port rule, first: [lindex $faults 0]"
    }
    puts "sift_fe: $path: no internal net takes a port's name, and no two ports share a net"
}

# Stretch every obstruction to the die
# The abstract bloats only the occupied area, which stops 5.1 um short of the east edge in run 14 B, and the chip
# must not route over any part of the block below TopMetal2.
proc obstruct_die {path} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set rect [format "RECT  %g %g %g %g ;" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
        [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set section ""
    set out {}
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] eq "OBS"} {
            set section obs
        } elseif {$section eq "obs" && [lindex $words 0] eq "END"} {
            set section ""
        } elseif {$section eq "obs" && [lindex $words 0] eq "RECT"} {
            set line "     $rect"
        }
        lappend out $line
    }
    set channel [open $path w]
    puts -nonewline $channel [join $out \n]
    close $channel
}

# Name of an SDC command
proc command_name {command} {
    regexp {^\s*(\S+)} $command -> name
    return $name
}

# Write the hand-off constraints as plain values
# The flow's budgets count from a register pin at the clock tree's mean arrival. That pin is inside the block, so
# each such delay is written against the clock at its port, with the pin's arrival at this corner added to an input
# delay and taken from an output delay. Commands on inner pins and cells stay behind, since the Liberty view already
# holds their effect. The derates stay, because write_timing_model leaves them out of the view's arcs. The clocks
# stay propagated, because OpenSTA takes the view's clock insertion out of every arc on an ideal clock.
proc write_handoff_sdc {path mode corner} {
    set raw $path.raw
    write_sdc -no_timestamp $raw
    set channel [open $raw]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    file delete $raw

    set kept {}
    set dropped 0
    set resolved 0
    foreach command [split $text \n] {
        set command [string trim [regsub -all {\s+} $command " "]]
        if {$command eq "" || [string index $command 0] eq "#"} continue
        set name [command_name $command]
        if {$name in {current_design set_driving_cell set_input_transition}} {
            continue
        }
        if {$name in {set_input_delay set_output_delay}} {
            if {[regexp {\s-reference_pin \[get_pins \{([^\}]+)\}\]} $command whole ref]} {
                set side [expr {[regexp {\s-min\s} $command] ? "min" : "max"}]
                set edge [expr {[regexp {\s-clock_fall\s} $command] ? "fall" : "rise"}]
                if {![regexp {^\S+\s+(\S+)\s+-clock \[get_clocks \{(\w+)\}\]} $command -> delay clock]} {
                    view_fail "cannot read the delay and clock of: $command"
                }
                set arrival [get_property [get_pins $ref] arrival_${side}_$edge]
                if {$edge eq "fall"} {
                    set arrival [expr {$arrival - [get_property [get_clocks $clock] period] / 2.0}]
                }
                if {$name eq "set_output_delay"} {
                    set arrival [expr {-$arrival}]
                }
                set command [string map [list $whole ""] $command]
                regsub {^(\S+)\s+\S+} $command "\\1 [format %.4f [expr {$delay + $arrival}]]" command
                incr resolved
            } elseif {[regexp {get_pins|get_cells|get_nets} $command]} {
                view_fail "cannot resolve: $command"
            }
            lappend kept $command
        } elseif {$name eq "set_multicycle_path" && [regexp {^(.*-from \[get_ports \{[^\}]+\}\]) -to (.*\]) (\d+)$} $command -> head targets cycles]} {
            # A port's multicycle to the asynchronous pins of every falling-edge register of one clock becomes a
            # multicycle to that clock's falling edge, which is how the view's recovery and removal arcs see it.
            set pins [lsort [regexp -all -inline {get_pins \{[^\}]+\}} $targets]]
            set pins [lmap pin $pins {string range $pin 10 end-1}]
            set translated ""
            foreach clock [all_clocks] {
                set falling [lsort [lmap pin [all_registers -fall_clock $clock -async_pins] {get_full_name $pin}]]
                if {$falling eq $pins} {
                    set translated "$head -fall_to \[get_clocks {[get_name $clock]}\] $cycles"
                }
            }
            if {$translated eq ""} {
                view_fail "cannot write against the view: $command"
            }
            lappend kept $translated
        } elseif {[regexp {get_pins|get_cells|get_nets} $command]} {
            incr dropped
        } else {
            lappend kept $command
        }
    }

    # Sort by clock and interface
    set channel [open $path w]
    puts $channel "# sift_fe $mode mode at the $corner corner, for the block's Liberty view sift_fe_${mode}_${corner}"
    puts $channel ""
    puts $channel "# Clocks at the block's pins"
    foreach command $kept {
        if {[command_name $command] in {create_clock set_clock_uncertainty set_propagated_clock}} {
            puts $channel $command
        }
    }
    puts $channel ""
    puts $channel "# On-chip variation"
    foreach command $kept {
        if {[command_name $command] eq "set_timing_derate"} {
            puts $channel $command
        }
    }
    puts $channel ""
    puts $channel "# Test controls"
    foreach command $kept {
        if {[command_name $command] eq "set_case_analysis"} {
            puts $channel $command
        }
    }
    puts $channel ""
    puts $channel "# Crossings and asynchronous inputs"
    foreach command $kept {
        if {[command_name $command] in {set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups}} {
            puts $channel $command
        }
    }
    puts $channel ""
    puts $channel "# Drivers and loads"
    puts $channel "# Each input is driven by an sg13g2_buf_4, the clocks excepted, because the view counts from the clock pins."
    set clock_ports {}
    foreach clock [get_clocks *] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    foreach port [get_ports -filter "direction==input" *] {
        if {[get_full_name $port] ni $clock_ports} {
            puts $channel "set_driving_cell -lib_cell sg13g2_buf_4 -pin X \[get_ports {[get_full_name $port]}\]"
        }
    }
    foreach command $kept {
        if {[command_name $command] eq "set_load"} {
            puts $channel $command
        }
    }
    puts $channel ""
    puts $channel "# Port budgets from the clock edge at each clock pin, with the block's mean insertion delay at $corner"
    foreach clock {clk pclk tck} {
        puts $channel [format "# %s: %.4f ns" $clock [mean_clock_arrival $clock]]
    }
    foreach command $kept {
        if {[command_name $command] in {set_input_delay set_output_delay}} {
            puts $channel $command
        }
    }
    set sorted {create_clock set_clock_uncertainty set_propagated_clock set_timing_derate set_case_analysis set_max_delay set_min_delay set_false_path
        set_multicycle_path set_clock_groups set_load set_input_delay set_output_delay}
    foreach command $kept {
        if {[command_name $command] ni $sorted} {
            view_fail "the hand-off constraints have no place for: $command"
        }
    }
    close $channel
    puts "sift_fe: $path: $resolved port delays resolved against the mean clock arrival, $dropped commands on inner pins left out"
}

if {$step eq "abstract"} {
    # Write the block's LEF
    read_db $final_odb
    write_abstract_lef -bloat_occupied_layers $views_dir/sift_fe.lef

    # Plant a fault on request
    # VIEW_FAULT=short_obs keeps the abstract's own obstructions, which leave the east edge open.
    if {[info exists ::env(VIEW_FAULT)] && $::env(VIEW_FAULT) eq "short_obs"} {
        puts "sift_fe: planted fault: obstructions left short of the die"
    } else {
        obstruct_die $views_dir/sift_fe.lef
    }
    puts "sift_fe: wrote $views_dir/sift_fe.lef"
    check_lef $views_dir/sift_fe.lef
} elseif {$step eq "netlist"} {
    # Write the netlist with and without supply pins
    read_db $final_odb
    set block [ord::get_db_block]

    # Plant a fault on request
    # VIEW_FAULT=port_net names the driver net of kp_tlast's port buffer kp_tlast, as an earlier netlist did.
    if {[info exists ::env(VIEW_FAULT)] && $::env(VIEW_FAULT) eq "port_net"} {
        set port_net [[$block findBTerm kp_tlast] getNet]
        set driver ""
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[[$iterm getInst] findITerm A] getNet]
            }
        }
        $port_net rename kp_tlast_port
        $driver rename kp_tlast
        puts "sift_fe: planted fault: the port buffer's input net is named kp_tlast"
    } else {
        rename_port_named_nets
    }
    write_verilog $views_dir/sift_fe.v
    write_verilog -include_pwr_gnd $views_dir/sift_fe_pg.v
    puts "sift_fe: wrote $views_dir/sift_fe.v and $views_dir/sift_fe_pg.v"
    check_netlist $views_dir/sift_fe.v
    check_netlist $views_dir/sift_fe_pg.v
} elseif {$step eq "spef"} {
    # Extract the routed layout once, then scale to each corner
    # This session writes nothing else, because extraction drops the router's patches from the database. adjust_rc
    # scales from the nominal values each time it is called.
    read_db $final_odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    foreach {corner factor} $rc_corner_factors {
        adjust_rc -cc_factor $factor -gndc_factor $factor
        write_spef $views_dir/sift_fe_$corner.spef
        puts "sift_fe: wrote $views_dir/sift_fe_$corner.spef, capacitance times $factor"
    }
} elseif {$step eq "liberty"} {
    # Load one corner only
    # With both loaded, the fast view takes the slow corner's clock-to-output.
    set corner $::env(VIEW_CORNER)
    set mode $::env(VIEW_MODE)
    foreach lib [dict get $corner_libs $corner] {
        read_liberty $lib
    }
    read_db $final_odb
    source $rc_script
    read_spef $views_dir/sift_fe_$corner.spef

    # Read the mode's constraints without the port drivers
    # write_timing_model counts a clock port's driving cell into every arc, so set_driving_cell is skipped while
    # the constraints are read and each arc starts from an ideal edge.
    rename ::set_driving_cell ::view_set_driving_cell
    proc ::set_driving_cell {args} {}
    set ::clock_tree_built 1
    source flow/sdc/$mode.sdc
    rename ::set_driving_cell {}
    rename ::view_set_driving_cell ::set_driving_cell
    set_propagated_clock [all_clocks]
    set_input_transition 0 [all_inputs]
    sta::worst_slack_cmd max

    # Write the hand-off constraints
    write_handoff_sdc $views_dir/sift_fe_${mode}_${corner}.sdc $mode $corner
    puts "sift_fe: wrote $views_dir/sift_fe_${mode}_${corner}.sdc"

    # Take the port loads off
    # write_timing_model adds its load index to the load in force, which counted the 20 fF twice in every output
    # arc. OpenSTA sees a changed load only once the parasitics are read again.
    set_load 0 [all_outputs]
    read_spef $views_dir/sift_fe_$corner.spef
    write_timing_model -library_name sift_fe_${mode}_${corner} -cell_name sift_fe $views_dir/sift_fe_${mode}_${corner}.lib
    puts "sift_fe: wrote $views_dir/sift_fe_${mode}_${corner}.lib"
} else {
    view_fail "VIEW_STEP must be abstract, netlist, spef or liberty, not $step"
}

# sift_fe port registers' clock arrival on the routed layout
#
# Sign-off holds the registers on each clock's port paths within 500 ps of the clock's mean arrival at every corner
# (3% of the period or 500 ps, since the block holds macros). The tree stage balances the whole tree on the placement
# estimate. On run 20's finishing-stage layout, with the ECO's own extraction at slow, three port registers stood over
# 0.5 ns late: u_ring_mem_1/din_q[0] at +0.561 ns, and the pixel input's beat_data_0[28] and [29] at +0.523 ns. Each
# sits at the far end of a level-7 net of seven leaf buffers that runs 0.2 to 0.4 pF, where the leaf buffer's input
# slew reaches 0.4 to 0.7 ns (design review D17). A tree of the port registers' own, balanced at the tree stage (run
# 21), held only for the estimate that it was balanced on.
#
# The routed repair here swaps clock leaves: a port register outside the window trades its clock pin's net with a
# plain register nearby whose leaf arrives near the mean at both corners. Leaf nets keep their fanout, no cell is
# added, and the two nets are routed again by the ECO round that makes the swap. The other register takes the port
# register's arrival; it is on no port path, so only its own setup and hold move, and the ECO's rounds time and
# repair those on their next extraction.

# Arrivals outside this window (ns from the mean, either side) are moved; sign-off's limit is 0.5 ns. On run 20's
# finishing-stage extraction, 48 of clk's 300 port registers, the pixel input's in the north-west corner, sat at
# +0.40 to +0.44 ns with every leaf around them, and the three over 0.5 ns stood 0.1 ns behind their neighbours.
set port_clock_window 0.45
# A swap partner's leaf arrives within this of the mean at both corners (ns), at least port_clock_gain nearer to it
# than the port register's own
set port_clock_partner_window 0.44
set port_clock_gain 0.08
# and sits within this distance of the port register (um, each axis); on run 20 the nearest partners of the three
# registers over 0.5 ns stood 22 to 83 um away, and their regions held no leaf nearer the mean than +0.39 ns
set port_clock_partner_reach 150
# The partner taken is the one with the least of its offset (the larger corner's) plus this much a micron of distance
# between the two registers (ns/um), which keeps the rerouted leaf wires short
set port_clock_distance_weight 0.001

# Ports whose paths are not port paths in sign-off's sense: clocks, and the resets, scan_en and test_mode, which are
# asynchronous, under set_max_delay, or constants in func and bist
set port_clock_skipped_ports {clk pclk tck rst_n preset_n trst_n scan_en test_mode}

# The timing pin of a database pin
proc port_clock_sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Names of the registers that a data port reaches through logic alone, or that reach a data port
# The walk goes forward from inputs and backward from outputs to the first register, latch, clock gate or macro;
# clock gates and macros are not counted.
proc port_path_registers {} {
    global port_clock_skipped_ports
    set block [ord::get_db_block]
    set regs [dict create]
    foreach direction {INPUT OUTPUT} {
        set seen [dict create]
        set frontier {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getName] in $port_clock_skipped_ports || [$bterm getSigType] in {POWER GROUND}} continue
            if {[$bterm getIoType] eq $direction && [$bterm getNet] ne "NULL"} {
                lappend frontier [$bterm getNet]
            }
        }
        while {[llength $frontier]} {
            set next {}
            foreach net $frontier {
                foreach iterm [$net getITerms] {
                    if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                    set inst [$iterm getInst]
                    if {[dict exists $seen [$inst getName]]} continue
                    dict set seen [$inst getName] 1
                    set master [$inst getMaster]
                    if {[$master isBlock] || [regexp {^sg13g2_s?lgcp} [$master getName]]} continue
                    if {[regexp {^sg13g2_(s?df|dl[hl])} [$master getName]]} {
                        dict set regs [$inst getName] 1
                        continue
                    }
                    foreach other [$inst getITerms] {
                        set on [expr {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]}]
                        if {$on && [$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
            set frontier $next
        }
    }
    return $regs
}

# The first clock gate above a clock net, or "root" where the walk reaches a port
# Two leaves swap only within one such domain, so that a register stays behind its own gate.
proc port_clock_domain {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return root
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Offsets of a pin's clock arrival from the clock's mean at slow and fast, or "" where it has none
proc port_clock_offsets {iterm means} {
    set pin [port_clock_sta_pin $iterm]
    set offsets {}
    foreach corner {slow fast} {
        set arrival [pin_clock_arrival $pin $corner]
        if {$arrival eq ""} {
            return ""
        }
        lappend offsets [expr {$arrival - [dict get $means $corner]}]
    }
    return $offsets
}

# Plan and make the swaps for one clock; returns the swaps made, {port_register partner} pairs by instance name
# The report file lists every port register outside the window, its arrival, and the partner taken or "none".
proc balance_port_register_leaves {clock report} {
    global port_clock_window port_clock_partner_window port_clock_partner_reach port_clock_gain port_clock_distance_weight
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    sta::worst_slack_cmd max
    set means [dict create slow [mean_clock_arrival $clock slow] fast [mean_clock_arrival $clock fast]]
    set port_regs [port_path_registers]

    # Flops of the clock, by 60 um bucket
    set bucket_size [expr {$port_clock_partner_reach * $dbu}]
    set buckets [dict create]
    set late {}
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set clocks [lmap c [get_property [port_clock_sta_pin $iterm] clocks] {get_full_name $c}]
        if {$clock ni $clocks} continue
        lassign [$inst getLocation] x y
        if {[dict exists $port_regs [$inst getName]]} {
            incr count
            set offsets [port_clock_offsets $iterm $means]
            if {$offsets eq ""} continue
            lassign $offsets slow fast
            if {abs($slow) > $port_clock_window || abs($fast) > $port_clock_window} {
                lappend late [list $iterm [expr {max(abs($slow), abs($fast))}] $slow $fast]
            }
        } else {
            dict lappend buckets "[expr {$x / $bucket_size}],[expr {$y / $bucket_size}]" $iterm
        }
    }
    set channel [open $report w]
    puts $channel [format "# %s: %d port registers, mean %.3f ns at slow and %.3f ns at fast, %d outside +/-%.2f ns" \
        $clock $count [dict get $means slow] [dict get $means fast] [llength $late] $port_clock_window]
    puts $channel [format "%-56s %7s %7s  %-56s %7s %7s %6s" register slow fast partner slow fast um]

    # Worst first; each partner and each leaf net serves once
    set taken [dict create]
    set used_nets [dict create]
    set swaps {}
    foreach entry [lsort -real -decreasing -index 1 $late] {
        lassign $entry iterm worst slow fast
        set inst [$iterm getInst]
        set net [$iterm getNet]
        set domain [port_clock_domain $net]
        lassign [$inst getLocation] x y
        set bx [expr {$x / $bucket_size}]
        set by [expr {$y / $bucket_size}]
        set best ""
        set best_score 1e18
        set best_distance 0
        set limit [expr {min($port_clock_partner_window, $worst - $port_clock_gain)}]
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
                if {![dict exists $buckets $key]} continue
                foreach other [dict get $buckets $key] {
                    set other_net [$other getNet]
                    if {$other_net eq $net || [dict exists $used_nets [$other_net getName]]} continue
                    set other_inst [$other getInst]
                    if {[dict exists $taken [$other_inst getName]]} continue
                    lassign [$other_inst getLocation] ox oy
                    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
                    if {abs($ox - $x) > $bucket_size || abs($oy - $y) > $bucket_size} continue
                    set distance_score [expr {$port_clock_distance_weight * $distance / double($dbu)}]
                    if {$distance_score >= $best_score} continue
                    set offsets [port_clock_offsets $other $means]
                    if {$offsets eq ""} continue
                    lassign $offsets oslow ofast
                    set offset [expr {max(abs($oslow), abs($ofast))}]
                    if {$offset > $limit || $offset + $distance_score >= $best_score} continue
                    if {[port_clock_domain $other_net] ne $domain} continue
                    set best [list $other $oslow $ofast]
                    set best_score [expr {$offset + $distance_score}]
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} {
            puts $channel [format "%-56s %7.3f %7.3f  none" [$inst getName] $slow $fast]
            continue
        }
        lassign $best other oslow ofast
        set other_net [$other getNet]
        puts $channel [format "%-56s %7.3f %7.3f  %-56s %7.3f %7.3f %6.1f" [$inst getName] $slow $fast \
            [[$other getInst] getName] $oslow $ofast [expr {$best_distance / double($dbu)}]]
        dict set taken [[$other getInst] getName] 1
        dict set used_nets [$net getName] 1
        dict set used_nets [$other_net getName] 1
        # Both nets' wires no longer match their pins: they are dropped here and routed again with the round's changes
        foreach changed [list $net $other_net] {
            if {[$changed getWire] ne "NULL"} {
                odb::dbWire_destroy [$changed getWire]
            }
        }
        $iterm disconnect
        $other disconnect
        $iterm connect $other_net
        $other connect $net
        lappend swaps [list [$inst getName] [[$other getInst] getName]]
    }
    close $channel
    puts "sift_fe: $clock: [llength $late] of $count port registers outside +/-$port_clock_window ns; [llength $swaps] swapped onto a nearer leaf (see $report)"
    return $swaps
}

# Spread of a clock's port registers against its mean, by corner: {corner {min max count}}
proc port_register_spread {clock} {
    sta::worst_slack_cmd max
    set port_regs [port_path_registers]
    set block [ord::get_db_block]
    set spread [dict create]
    set means [dict create slow [mean_clock_arrival $clock slow] fast [mean_clock_arrival $clock fast]]
    set lists {slow {} fast {}}
    foreach name [dict keys $port_regs] {
        set inst [$block findInst $name]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm GATE]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set clocks [lmap c [get_property [port_clock_sta_pin $iterm] clocks] {get_full_name $c}]
        if {$clock ni $clocks} continue
        set offsets [port_clock_offsets $iterm $means]
        if {$offsets eq ""} continue
        dict lappend lists slow [lindex $offsets 0]
        dict lappend lists fast [lindex $offsets 1]
    }
    foreach corner {slow fast} {
        set values [dict get $lists $corner]
        if {![llength $values]} {
            error "sift_fe: no port register of $clock has a clock arrival at $corner"
        }
        dict set spread $corner [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
    }
    return $spread
}

# Print the spread in one line a corner
proc report_port_register_spread {stage clock} {
    dict for {corner range} [port_register_spread $clock] {
        lassign $range low high count
        puts [format "sift_fe: %s %s port registers at %s: %+.3f to %+.3f ns from the mean (%d registers)" \
            $stage $clock $corner $low $high $count]
    }
}

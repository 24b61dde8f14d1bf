# Port timing of the Liberty views against the layout

set check_name port_timing
source scripts/checks_common.tcl
source flow/settings.tcl

set mode [expr {[info exists ::env(PORT_MODE)] ? $::env(PORT_MODE) : ""}]
set corner [expr {[info exists ::env(PORT_CORNER)] ? $::env(PORT_CORNER) : ""}]
set step [expr {[info exists ::env(PORT_STEP)] ? $::env(PORT_STEP) : ""}]
if {$mode ni {func bist shift capture} || $corner ni {slow fast} || $step ni {block view}} {
    check_stop "set PORT_MODE (func, bist, shift, capture), PORT_CORNER (slow, fast) and PORT_STEP (block, view)"
}
set views_dir [expr {[info exists ::env(PORT_VIEWS)] ? $::env(PORT_VIEWS) : "build/back/handoff/views"}]
set work_dir build/checks/port_timing
file mkdir $work_dir
set block_slacks $work_dir/block_${mode}_${corner}.txt
# The view's setup and hold arcs hold no on-chip variation, so its input checks may read better than the layout's by
# as much as the derates take from them on the layout. Otherwise it must agree within the tolerance, which covers
# the view's table interpolation and its lumped port net.
set tolerance 0.050

# Worst setup and hold slack of every port but the clocks (ns), "-" where no path is timed
proc port_slacks {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set slacks [dict create]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_ports || $name in {VDD VSS}} continue
        # An input that drives nothing reads as its own endpoint, with the input delay as negative slack.
        if {$::step eq "block" && [get_property $port direction] eq "input"
            && ![llength [[[[ord::get_db_block] findBTerm $name] getNet] getITerms]]} {
            dict set slacks $name {- -}
            continue
        }
        set pair {}
        foreach side {max min} {
            set slack [get_property $port slack_$side]
            lappend pair [expr {$slack eq "" || abs($slack) > 1e6 ? "-" : $slack}]
        }
        dict set slacks $name $pair
    }
    return $slacks
}

if {$step eq "block"} {
    # Time the extracted layout with the flow's constraints
    set odb [check_input PORT_ODB build/back/handoff/sift_fe.odb]
    set spef [check_input PORT_SPEF $views_dir/sift_fe_$corner.spef]
    check_open $odb $corner
    check_say "reading $spef"
    read_spef $spef
    set ::clock_tree_built 1
    source flow/sdc/$mode.sdc
    set_propagated_clock [all_clocks]

    # Read the parasitics again
    # OpenSTA leaves out a set_load that comes after read_spef until the parasitics are read again.
    read_spef $spef
    sta::worst_slack_cmd max

    # Time again without derates
    # The view's arcs hold no on-chip variation, so its input checks may lie anywhere between the two.
    set slacks [port_slacks]
    unset_timing_derate
    set nominal [port_slacks]
    set channel [open $block_slacks w]
    dict for {name pair} $slacks {
        puts $channel "$name $pair [dict get $nominal $name]"
    }
    close $channel
    check_say "$mode $corner: wrote the slack of [dict size $slacks] ports on the layout to $block_slacks"
    check_say "PASS layout timed"
    exit 0
}

# Build a wrapper around the view's cell
set lib [check_input PORT_LIB $views_dir/sift_fe_${mode}_${corner}.lib]
set sdc [check_input PORT_SDC $views_dir/sift_fe_${mode}_${corner}.sdc]
set netlist [check_input PORT_NETLIST $views_dir/sift_fe.v]
if {![file exists $block_slacks]} {
    check_stop "$block_slacks does not exist; run PORT_STEP=block first"
}
set channel [open $netlist]
set header ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(wire|sg13g2_|RM_IHP)} $line]} break
    append header $line\n
}
close $channel
if {![regexp {module\s+sift_fe\s*\(([^;]*)\);} $header -> port_list]} {
    check_stop "no module header in $netlist"
}
set ports [regexp -all -inline {[^\s,]+} $port_list]
set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s.*;} $header]
set wrapper $work_dir/wrapper_${mode}_${corner}.v
set channel [open $wrapper w]
puts $channel "module sift_fe_wrapper ([join $ports {, }]);"
puts $channel [join $declarations \n]
puts $channel " sift_fe u_block ([join [lmap port $ports {string cat .$port ($port)}] {, }]);"
puts $channel "endmodule"
close $channel
check_say "$mode $corner: wrapper of [llength $ports] ports around $lib"

# Time the wrapper with the hand-off constraints
# The block's own abstract gives the wrapper its cell, so the LEF's pins must match the view's.
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef [check_input PORT_LEF $views_dir/sift_fe.lef]
foreach cell_lib [dict get $corner_libs $corner] {
    read_liberty $cell_lib
}
read_liberty $lib
read_verilog $wrapper
link_design sift_fe_wrapper
source $sdc
sta::worst_slack_cmd max
set view [port_slacks]
set outputs [lmap port [get_ports -filter "direction==output" *] {get_full_name $port}]

# Compare port by port
set block [dict create]
set channel [open $block_slacks]
while {[gets $channel line] >= 0} {
    dict set block [lindex $line 0] [lrange $line 1 4]
}
close $channel
# Leave out ports held by case analysis, and the asynchronous resets, which have only a bound
# The view holds no arc for a set_max_delay -ignore_clock_latency path, so the bound stands in the constraints alone.
set channel [open $sdc]
set text [read $channel]
close $channel
set held [dict values [regexp -all -inline {set_case_analysis \S+ \[get_ports \{?([^\}\]]+)\}?\]} $text]]
set bound {}
foreach line [regexp -all -inline -line {^set_max_delay .*get_ports.*$} $text] {
    lappend bound {*}[dict values [regexp -all -inline {get_ports \{?([^\}\]]+)\}?\]} $line]]
}
check_say "$mode $corner: held by case analysis: $held; bound only: $bound"

set compared 0
set worst_name ""
set worst 0.0
foreach side {setup hold} index {0 1} {
    set tight($side) [list "" 1e9 1e9]
}
dict for {name pair} $block {
    if {$name in $held || $name in $bound} continue
    if {![dict exists $view $name]} {
        check_miss "$name is not a port of the view"
        continue
    }
    foreach side {setup hold} index {0 1} {
        set on_layout [lindex $pair $index]
        set without [lindex $pair [expr {$index + 2}]]
        if {$without eq "-"} {
            set without $on_layout
        }
        set on_view [lindex [dict get $view $name] $index]
        if {$on_layout eq "-" && $on_view eq "-"} continue
        if {$on_layout eq "-" || $on_view eq "-"} {
            check_miss "$name $side is timed on the [expr {$on_layout eq "-" ? "view" : "layout"}] only"
            continue
        }
        incr compared
        set difference [expr {$on_view - $on_layout}]
        set key "[expr {[lsearch -exact $outputs $name] >= 0 ? "output" : "input"}] $side"
        lappend spread($key) $difference
        lappend variation($key) [expr {$without - $on_layout}]
        if {abs($difference) > abs($worst)} {
            set worst $difference
            set worst_name "$name $side"
        }
        if {$on_layout < [lindex $tight($side) 1]} {
            set tight($side) [list $name $on_layout $on_view]
        }
        set share [expr {max(0.0, $without - $on_layout)}]
        if {$on_view < $on_layout - $tolerance || $on_view > $on_layout + $share + $tolerance} {
            check_miss [format "%s %s slack %.3f ns on the view, %.3f ns on the layout (%.3f ns without derates)" \
                $name $side $on_view $on_layout $without]
        }
    }
}
foreach key [lsort [array names spread]] {
    set values [lsort -real $spread($key)]
    set shares [lsort -real $variation($key)]
    check_say [format "%s %s: %s view less layout from %+.3f to %+.3f ns over %d ports, derates take up to %.3f ns" \
        $mode $corner $key [lindex $values 0] [lindex $values end] [llength $values] [lindex $shares end]]
}
if {!$compared} {
    check_stop "$mode $corner: no port slack to compare"
}
foreach side {setup hold} {
    lassign $tight($side) name on_layout on_view
    if {$name ne ""} {
        check_say [format "%s %s: worst %s slack %.3f ns on the layout, %.3f ns on the view (%s)" \
            $mode $corner $side $on_layout $on_view $name]
    }
}
check_end [format "%s %s: %d port checks within %.3f ns of the layout, inputs also within the derates' share, largest difference %+.3f ns (%s)" \
    $mode $corner $compared $tolerance $worst $worst_name]

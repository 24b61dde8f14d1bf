# Static IR drop under BIST activity

set check_name ir_bist
source scripts/checks_common.tcl
set limit_pct 2.0
set supply 1.2
set out_dir build/checks/ir_bist
file mkdir $out_dir

# Typical corner views
source flow/settings.tcl
set typical_libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib ${sram_lib}_typ_1p20V_25C.lib]
foreach lib $typical_libs {
    if {![file exists $lib]} {
        check_stop "Liberty $lib does not exist"
    }
    read_liberty $lib
}
set odb [check_input IR_ODB ""]
check_say "reading $odb"
read_db $odb
source $rc_script
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints of the bist mode, for the clocks
set ::clock_tree_built 1
source flow/sdc/bist.sdc
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]

# Access energy of one macro cycle
# March C- writes and reads in equal numbers, so a BIST cycle costs the mean of the Liberty's write and read energy on
# A_BIST_CLK. The timer would weigh the enables' when conditions as independent, which March C- is not, so the access
# power is given to the grid solver per macro and the timer sees the macros' enables low.
set lib_text [read [open ${sram_lib}_typ_1p20V_25C.lib]]
set bist_clock [string range $lib_text [string first "pin(A_BIST_CLK)" $lib_text] end]
set energy {}
foreach when {{A_BIST_MEN  & A_BIST_WEN  & !A_BIST_REN} {A_BIST_MEN  & !A_BIST_WEN & A_BIST_REN}} {
    set at [string first "when : \"$when\"" $bist_clock]
    if {$at < 0 || ![regexp {rise_power\("scalar"\)\s*\{\s*values \(([0-9.]+)\)} [string range $bist_clock $at end] -> value]} {
        check_stop "no A_BIST_CLK energy for $when in the macro's Liberty"
    }
    lappend energy $value
}
set access_pj [expr {([lindex $energy 0] + [lindex $energy 1]) / 2.0}]
set macro_access_w [expr {$access_pj * 1e-12 / ($period * 1e-9)}]
check_say [format "macro access %.2f pJ (write %.2f, read %.2f), %.2f mW a macro at %.2f ns" \
    $access_pj {*}$energy [expr {1e3 * $macro_access_w}] $period]

# BIST activity
# The datapath idles during BIST, so its registers toggle in 5% of clk cycles. The BIST controller, the wrappers' BIST
# input registers and comparators toggle in half of them. Register outputs are set one by one, because the timer's
# global activity would also override the macros' enable pins.
set_power_activity -input -activity 0.05 -duty 0.5
set_power_activity -pins [all_registers -output_pins] -activity 0.05 -duty 0.5
set busy_cells {}
foreach cell [get_cells *] {
    if {[regexp {^u_bist[./]|^u_(ring|dog|grad)_mem_\d+/(bist_|fail|read_q|rdata)} [get_full_name $cell]]} {
        lappend busy_cells $cell
    }
}
set busy [get_pins -of_objects $busy_cells -filter "direction == output"]
set_power_activity -pins $busy -activity 0.5 -duty 0.5
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 14} {
    check_stop "[llength $macros] macros found, 14 expected"
}
# The timer reads an input pin's activity from its net's driver.
proc set_driver_activity {pins activity duty} {
    foreach pin $pins {
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers]} {
            set_power_activity -pins $drivers -activity $activity -duty $duty
        }
    }
}
foreach inst $macros {
    set name [$inst getName]
    set_driver_activity [get_pins "$name/A_MEN $name/A_WEN $name/A_REN $name/A_BIST_MEN $name/A_BIST_WEN $name/A_BIST_REN"] 0 0
    set_driver_activity [get_pins $name/A_BIST_EN] 0 1
}
check_say "activity: [llength $busy] BIST register outputs at 50%, the rest at 5%, 14 macros accessing every cycle"

# Parasitics for the timer's slews
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/ir_bist.spef
    read_spef $out_dir/ir_bist.spef
} else {
    estimate_parasitics -placement
}

# Plant a fault on request
# CHECK_FAULT=one_pad feeds each rail from its middle north pad alone.
set fault [check_fault]
if {$fault ni {"" one_pad}} {
    check_stop "unknown fault $fault"
}

# Power: the timer's for the cells, the macros' access added per instance
utl::teeStringBegin
report_power
set power_report [utl::teeStringEnd]
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> total]
    || ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> macro_pins]} {
    check_stop "report_power gave no total or macro line"
}
# Stop if the timer still counts the accesses, which the grid solver would then see twice.
if {$macro_pins > 0.1 * 14 * $macro_access_w} {
    check_stop [format "the timer gives the macros %.1f mW, so their accesses would count twice" [expr {1e3 * $macro_pins}]]
}
set macro_total [expr {14 * $macro_access_w}]
check_say [format "cells %.1f mW, macro pins and leakage %.1f mW, macro accesses %.1f mW, BIST total %.1f mW" \
    [expr {1e3 * ($total - $macro_pins)}] [expr {1e3 * $macro_pins}] [expr {1e3 * $macro_total}] \
    [expr {1e3 * ($total + $macro_total)}]]
# Give each macro its access power plus what the timer found on its pins, which the solver's figure replaces.
foreach inst $macros {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_access_w + $macro_pins / 14.0}]
}

# Sources: the six TopMetal1 pads of each rail, from the database's power pins
set worst 0.0
foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    if {$net eq "NULL"} {
        check_stop "no net $rail"
    }
    set pads {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
                set side [expr {[$box yMin] > [[$block getDieArea] yCenter] ? "north" : "south"}]
                lappend pads [list $side [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [expr {min([$box getDX], [$box getDY]) / double($dbu)}]]
            }
        }
    }
    set north [llength [lsearch -all -index 0 $pads north]]
    set south [llength [lsearch -all -index 0 $pads south]]
    if {$north != 3 || $south != 3} {
        check_stop "$rail has $north north and $south south TopMetal1 pads, three each are expected"
    }
    if {$fault eq "one_pad"} {
        set pads [lrange [lsort -real -index 1 [lsearch -all -inline -index 0 $pads north]] 1 1]
        check_say "planted fault: $rail fed from the pad at [format %.1f [lindex $pads 0 1]] um alone"
    }
    set vsrc $out_dir/$rail.vsrc
    set channel [open $vsrc w]
    foreach pad $pads {
        lassign $pad side x y size
        puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y $size [expr {$rail eq "VDD" ? $supply : 0.0}]]
    }
    close $channel
    check_say "$rail sources: [join [lmap pad $pads {format {%s %.0f} {*}[lrange $pad 0 1]}] {, }] (x in um)"

    # Solve the rail
    set_pdnsim_net_voltage -net $rail -voltage [expr {$rail eq "VDD" ? $supply : 0.0}]
    utl::teeStringBegin
    analyze_power_grid -net $rail -vsrc $vsrc -voltage_file $out_dir/$rail.voltage.csv
    set report [utl::teeStringEnd]
    if {![regexp -line {Worstcase IR drop\s*:\s*(\S+) V} $report -> drop]
        || ![regexp -line {Total power\s*:\s*(\S+) W} $report -> solved_power]} {
        check_stop "analyze_power_grid gave no worst-case drop for $rail"
    }
    if {abs($solved_power - $total - $macro_total) > 0.02 * ($total + $macro_total)} {
        check_stop [format "the grid solver took %.1f mW, not the %.1f mW estimated" [expr {1e3 * $solved_power}] \
            [expr {1e3 * ($total + $macro_total)}]]
    }
    # Find the worst cell pin. The report gives the drop to three digits only (2.40e-02 V), which read 2.00% for a pin
    # at 24.025 mV in run 27's probe, so the drop is the larger of the report's and the worst pin's.
    set channel [open $out_dir/$rail.voltage.csv]
    gets $channel
    set worst_pin ""
    set worst_level [expr {$rail eq "VDD" ? 1e9 : -1e9}]
    set pins 0
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] inst term layer x y voltage
        if {![string is double -strict $voltage]} {
            check_stop "unreadable line in $rail.voltage.csv: $line"
        }
        incr pins
        if {($rail eq "VDD" && $voltage < $worst_level) || ($rail eq "VSS" && $voltage > $worst_level)} {
            set worst_level $voltage
            set worst_pin [format "%s at (%.0f, %.0f) um" [string map {\\ ""} $inst] $x $y]
        }
    }
    close $channel
    if {$pins == 0} {
        check_stop "$rail.voltage.csv holds no cell pin"
    }
    set pin_drop [expr {$rail eq "VDD" ? $supply - $worst_level : $worst_level}]
    set drop [expr {max($drop, $pin_drop)}]
    set drop_pct [expr {100.0 * $drop / $supply}]
    set worst [expr {max($worst, $drop_pct)}]
    check_say [format "%s worst drop %.3f mV, %.3f%% of %.2f V, limit %.0f%%, worst cell %s" $rail [expr {1e3 * $drop}] \
        $drop_pct $supply $limit_pct $worst_pin]
    if {$drop_pct > $limit_pct} {
        set note [expr {$fault eq "one_pad" ? ", fed from one pad" : ""}]
        check_miss [format "%s drops %.3f%% under BIST activity, the limit is %.0f%%%s" $rail $drop_pct $limit_pct $note]
    }
}

check_end [format "worst static drop %.3f%% of %.2f V under BIST activity (limit %.0f%% a rail)" $worst $supply $limit_pct]

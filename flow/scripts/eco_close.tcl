# sift_fe closing sweep over every mode on the ECO's result
#
# The ECO (eco.tcl) repairs capture and shift first and func last, and its last func round is not timed again. On
# run 40's final layout sign-off then read shift and capture hold at -0.0022 ns at fast (u_grad_mem_5's din_q[5] to
# rdata[5]), after the func rounds had sized and buffered on that layout, and one pin at 300.4 fF against 300 fF
# (place23193/X) after the fifth func round's sizing. This stage takes the ECO's result and sweeps capture, shift
# and func once more, each on a new extraction with eco.tcl's own extract and repair steps, until a whole sweep
# needs no repair, at most close_sweeps times. It then writes the hand-off database, DEF and netlist.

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
    set drvs [string trim [read [set channel [open $current.drvs]]]]
    close $channel
    if {$drvs != 0} {
        puts "sift_fe: the last closing step ($current) left $drvs routing violations"
    }
    run_script flow/scripts/eco_close.tcl CLOSE_STEP write CLOSE_INPUT $current
    exit
}

if {$::env(CLOSE_STEP) ne "write"} {
    error "sift_fe: CLOSE_STEP must be write, not $::env(CLOSE_STEP)"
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

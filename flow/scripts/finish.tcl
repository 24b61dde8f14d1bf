# sift_fe antennas, fill and final views

source flow/scripts/back_common.tcl
open_back_stage $back_dir/9_route.odb func 1
file mkdir $back_reports

# Repair antennas the routes still break
# Diodes need free sites, so the fill comes out first and goes back before the changed nets are routed again. Each
# round's routing is bounded to eight passes, since the router does not stop on a plateau by itself (64 passes).
# Each round runs the router's passes again from the first, and the routing stage's first three took 42 minutes
# (run 12, H), so there are at most two rounds.
set route_passes 8
set route_rounds 2
set round 0
while {[check_antennas -report_file $back_reports/finish_antennas_$round.rpt] && $round < $route_rounds} {
    incr round
    remove_fillers
    repair_antennas $antenna_cell -iterations 1 -ratio_margin 10
    check_placement -verbose
    filler_placement $fill_cells
    global_connect
    detailed_route -droute_end_iter $route_passes \
        -output_drc $back_reports/finish_drc_$round.rpt -verbose 1
}
set antennas [ant::antenna_violation_count]
puts "sift_fe: $antennas antenna violations after $round repair rounds"

# Stop on what the layout must never leave
check_placement -verbose
global_connect
require_supplies
require_legal_macros
puts "sift_fe: [detailed_route_num_drvs] routing violations"

# Write the views
# The database and DEF are written before any extraction, which would drop the router's patches.
save_stage $back_dir/10_finish.odb
write_def $back_dir/10_finish.def
write_verilog $back_dir/10_finish.v
puts "sift_fe: wrote $back_dir/10_finish.def and $back_dir/10_finish.v"

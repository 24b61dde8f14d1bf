# sift_fe antennas, fill and final views

source flow/scripts/back_common.tcl
open_back_stage $back_dir/9_route.odb func 1
file mkdir $back_reports

# Repair antennas and go on routing
# Diodes need free sites, so the fill comes out first and goes back before the changed nets are routed again. Each
# round routes again and ends after pass 20, since the router does not stop on a plateau by itself. On a routed
# database a round's first pass reworks the regions with markers or changed nets, and more. In run 13 two rounds
# that ended after pass 8 took 38 minutes: the first, with 332 diodes, took the 180 violations that the routing
# stage left to 155 (4,528 after its first pass, 202 after its fourth), and the second, with 20 more diodes, left
# 295 (923 after its first pass). Rounds go on while antennas or routing violations are left, up to three. The
# first always runs, so that the count below is this layout's.
set last_pass 20
set route_rounds 3
set round 0
set violations -1
while {$round < $route_rounds} {
    set antenna_nets [check_antennas -report_file $back_reports/finish_antennas_$round.rpt]
    if {$round > 0 && $antenna_nets == 0 && $violations == 0} {
        break
    }
    incr round
    if {$antenna_nets} {
        remove_fillers
        repair_antennas $antenna_cell -iterations 1 -ratio_margin 10
        check_placement -verbose
        filler_placement $fill_cells
        global_connect
    }
    detailed_route -droute_end_iter $last_pass \
        -output_drc $back_reports/finish_drc_$round.rpt -verbose 1
    set violations [detailed_route_num_drvs]
    puts "sift_fe: finishing round $round left $violations routing violations"
}
check_antennas -report_file $back_reports/finish_antennas.rpt
set antennas [ant::antenna_violation_count]
puts "sift_fe: $antennas antenna violations after $round finishing rounds"

# Stop on what the layout must never leave
check_placement -verbose
global_connect
require_supplies
require_legal_macros
puts "sift_fe: $violations routing violations"

# Write the views
# The database and DEF are written before any extraction, which would drop the router's patches.
save_stage $back_dir/10_finish.odb
write_def $back_dir/10_finish.def
write_verilog $back_dir/10_finish.v
puts "sift_fe: wrote $back_dir/10_finish.def and $back_dir/10_finish.v"

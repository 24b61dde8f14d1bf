# sift_fe detailed route

source flow/scripts/back_common.tcl
open_back_stage $back_dir/8_grt.odb func 1
file mkdir $back_reports
if {![grt::have_routes]} {
    error "sift_fe: 8_grt.odb holds no global routes"
}

# Fill the rows before routing
# Plain fill only, because the kit's decap cells break M1.b. Fill placed now is routed around and stays clean.
filler_placement $fill_cells
check_placement -verbose
global_connect
require_supplies

# Route
# The router stops when no violation is left or after a given last pass, 64 unless told, counting from 0; it does
# not stop on a plateau. A pass costs little once a few hundred violations are left: in run 13 H's passes 4 to 12
# took under a minute each at 14 threads, from 411 violations down to 180. Where it stalls on thousands it costs
# much more: G took up to 16 minutes a pass at 1,800 (run 12). The stage ends after pass 20, twenty-one passes, and
# the finishing stage's rounds go on from what is left.
set last_pass 20
detailed_route -droute_end_iter $last_pass \
    -output_drc $back_reports/route_drc.rpt -drc_report_iter_step 4 -verbose 1

# Report and save
set violations [detailed_route_num_drvs]
puts "sift_fe: detailed route left $violations violations"
check_antennas -report_file $back_reports/route_antennas.rpt
save_stage $back_dir/9_route.odb

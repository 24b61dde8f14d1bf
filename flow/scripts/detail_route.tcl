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
detailed_route \
    -output_drc $back_reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1

# Report and save
set violations [detailed_route_num_drvs]
puts "sift_fe: detailed route left $violations violations"
check_antennas -report_file $back_reports/route_antennas.rpt
save_stage $back_dir/9_route.odb

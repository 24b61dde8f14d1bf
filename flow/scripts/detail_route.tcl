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
# The router stops when no violation is left or after a given number of passes, 64 unless told; it does not stop
# on a plateau. Over the macro pairs that stand back to back it gained about 2% a pass after the tenth, at 10 to
# 16 minutes a pass with 14 threads (run 12, G), so the stage is bounded to twelve passes, about 100 minutes. The
# finishing stage's routing rounds go on from what is left.
set route_passes 12
detailed_route -droute_end_iter $route_passes \
    -output_drc $back_reports/route_drc.rpt -drc_report_iter_step 4 -verbose 1

# Report and save
set violations [detailed_route_num_drvs]
puts "sift_fe: detailed route left $violations violations"
check_antennas -report_file $back_reports/route_antennas.rpt
save_stage $back_dir/9_route.odb

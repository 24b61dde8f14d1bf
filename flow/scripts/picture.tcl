# sift_fe layout picture of the final database
# save_image renders off screen without the GUI. The supply grid is hidden so that the cells and signal wires show.

source flow/settings.tcl
set odb build/back/handoff/sift_fe.odb
if {![file exists $odb]} {
    error "sift_fe: $odb does not exist"
}
read_db $odb
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    build/back/handoff/sift_fe.png
puts "sift_fe: wrote build/back/handoff/sift_fe.png"

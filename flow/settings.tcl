# sift_fe flow settings

# Kit and views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist
# The SRAM's Liberty comes from the PDK, whose A_DOUT limit is 0.064 pF. The platform's copy states 6.4e-14 pF.
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$sram_master
set corner_libs [dict create \
    slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram_lib}_slow_1p08V_125C.lib] \
    fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram_lib}_fast_1p32V_m55C.lib]]
set rc_script $platform_dir/setRC.tcl

# Constraints read by every stage
set flow_sdc flow/sdc/flow.sdc

# Floorplan: netlist clean-up
# ABC leaves about one buffer for every logic cell on IHP. They are stripped before placement and repair buffers anew.
set remove_synthesis_buffers 1

# Floorplan: macro columns
# Each column is listed north to south. The first six form pairs across a channel, the seventh faces the south channel.
set macro_size {784.48 336.46}
set column_channel 100.0
set pair_channel 175.0
set south_channel 100.0
set macro_halo 10.0
set east_gap $macro_halo
set row_min_width 20.0
set west_column {u_ring_mem_0 u_ring_mem_1 u_ring_mem_2 u_ring_mem_3 u_dog_mem_0 u_dog_mem_1 u_dog_mem_2}
set east_column {u_grad_mem_0 u_grad_mem_1 u_grad_mem_2 u_grad_mem_3 u_grad_mem_4 u_grad_mem_5 u_dog_mem_3}

# Floorplan: outline
# The die is 1.5 times as tall as it is wide, long side west. Its core holds the macros with their halos and the
# measured cell area (scan flops included, before placement repair) at the target utilization beside them. The
# macro stack stands on the south channel, what is left above it is the north strip, and what is left west of the
# macros is the logic strip.
# The die is the outline declared at RTL freeze, derived from the starting cell area measured after the BIST
# broadcast change (design review D5): 1,335,271 um2 placed, less 91,878 um2 of placement buffers. The RTL changes
# after freeze (design review D7, D14 and D15) brought the starting cell area down to 1,211,958 um2 (run 31), so the
# core is derived from that figure and the rest of the frozen outline is taken as a wider margin around the core.
set freeze_cell_area 1243393.0
set cell_area_plan 1211958.0
set target_utilization 0.53
set aspect_ratio 1.5
set core_margin 10.08
lassign $macro_size macro_width macro_height
set macro_keepout [expr {14 * ($macro_width + 2 * $macro_halo) * ($macro_height + 2 * $macro_halo)}]
set freeze_core_width [expr {sqrt(($freeze_cell_area / $target_utilization + $macro_keepout) / $aspect_ratio)}]
set die_width [expr {ceil((2 * $core_margin + $freeze_core_width) / 0.48) * 0.48}]
set die_height [expr {ceil((2 * ceil($core_margin / 3.78) * 3.78 + $aspect_ratio * $freeze_core_width) / 3.78) * 3.78}]
set core_area [expr {$cell_area_plan / $target_utilization + $macro_keepout}]
set core_width [expr {sqrt($core_area / $aspect_ratio)}]
set core_height [expr {$aspect_ratio * $core_width}]
set core_margin_x [expr {$core_margin + floor(($die_width - ceil((2 * $core_margin + $core_width) / 0.48) * 0.48) / 0.96) * 0.48}]
set core_margin_y [expr {ceil($core_margin / 3.78) * 3.78
    + floor(($die_height - ceil((2 * ceil($core_margin / 3.78) * 3.78 + $core_height) / 3.78) * 3.78) / 7.56 + 1e-6) * 3.78}]
set logic_strip [expr {floor(($core_width - 2 * $macro_width - $column_channel - $east_gap) / 0.48) * 0.48}]

# Floorplan: pins
# A bus name stands for all its bits, LSB first.
set west_pins {
    pix_tdata pix_tuser pix_tlast pix_tvalid pix_tready
    kp_tdata kp_tlast kp_tvalid kp_tready
    apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata apb_prdata apb_pready apb_pslverr
}
set south_pins {
    clk rst_n pclk preset_n tck trst_n tms tdi tdo tdo_en test_mode scan_en scan_in scan_out
}
set west_pin_layer Metal3
set south_pin_layer Metal4
set south_pin_pitch 10.0
set pin_edge_clearance 20.0

# Routing layers (TopMetal2 belongs to the chip)
set min_routing_layer Metal2
set max_routing_layer TopMetal1

# Power grid
# Each pitch holds one VDD and one VSS strap, so width over pitch is the share of the layer each rail takes. With six
# taps a rail, most of the BIST drop is taken spreading out from the taps, across on Metal5 (0.103 ohm/sq) and along
# on TopMetal1 (0.021 ohm/sq), and the rest on the Metal1 rails between straps. Metal5 straps every fourth row and
# TopMetal1 at 40 um with 10 um straps took ir_bist on run 28's tree-stage layout from 1.87% (every sixth row, 50 um)
# to 1.65%. Signals use 6% of Metal5 after global routing, so the denser Metal5 costs little. Over the macro columns
# TopMetal1 keeps a 50 um pitch for the signals that cross them (see pdn.tcl).
set rail_width 0.44
set rail_via_columns 4
set metal5_width 2.5
set metal5_rows 4
set topmetal1_width 10.0
set topmetal1_pitch 40.0
set topmetal1_macro_pitch 50.0
set topmetal1_end_step 15.0
set sram_metal5_width 3.0
set sram_metal5_pitch 40.0
set supply_pins_per_edge 3
set supply_pin_length 10.0

# Placement
set place_density 0.60
set scan_stitch_tcl ""

# Repair margins (percent of Liberty's limits)
# The placement estimate takes a net's wire from its Steiner tree. On run 14's final layout, nets that it put at
# 150 to 400 fF of wire extract at a median 1.14 to 1.22 times that at slow, and one in ten at 1.65 to 1.85 times.
# The nets that failed sign-off route 1.5 to 1.9 times their Steiner length. repair_design works to the limits
# less these margins, which cover the median error, and the routed ECO sizes up any driver that the extraction
# still puts over a limit.
set repair_cap_margin 20
set repair_slew_margin 20

# Stage databases
set build_dir build/flow
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

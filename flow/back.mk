# sift_fe physical flow from scan stitching to GDS

BACK_BUILD := build/back
# The ECO's result, and the hand-off database that the closing sweep writes from it
BACK_ECO := $(BACK_BUILD)/final
BACK_FINAL := $(BACK_BUILD)/handoff
# Threads of run 14; the detailed router's result repeats only at the same count, and a stage's stamp holds its
# command line, so another count builds the stage again
BACK_THREADS ?= 8
BACK_ROUTE_THREADS ?= 14
# Overflow that a pass may take on to detailed routing; 0 unless a run record states otherwise
GRT_ACCEPT_OVERFLOW ?= 0
BACK_OPENROAD = openroad -no_splash -no_init -threads $(BACK_THREADS) -exit
BACK_COMMON = $(FLOW_COMMON) flow/scripts/back_common.tcl

.PHONY: scan-stitch cts repair global-route detail-route finish eco close gds views picture back signoff signoff-run

# Scan chains
scan-stitch: $(BACK_BUILD)/5_scan.odb
$(BACK_BUILD)/5_scan.odb: $(FLOW_BUILD)/4_place.odb flow-force
	@$(FLOW_STAMP) scan_stitch $@ $< $(BACK_COMMON) flow/scripts/scan_stitch.tcl -- \
	  $(BACK_OPENROAD) flow/scripts/scan_stitch.tcl

# Clock trees, registers first, then the macros' tap and the tree balance
cts: $(BACK_BUILD)/6_cts.odb
$(BACK_BUILD)/6_1_cts.odb: $(BACK_BUILD)/5_scan.odb flow-force
	@$(FLOW_STAMP) cts_registers $@ $< $(BACK_COMMON) flow/scripts/cts.tcl -- \
	  env CTS_STEP=registers $(BACK_OPENROAD) flow/scripts/cts.tcl
$(BACK_BUILD)/6_cts.odb: $(BACK_BUILD)/6_1_cts.odb flow-force
	@$(FLOW_STAMP) cts_macros $@ $< $(BACK_COMMON) flow/scripts/cts.tcl -- \
	  env CTS_STEP=macros $(BACK_OPENROAD) flow/scripts/cts.tcl

# Timing repair, one mode at a time
repair: $(BACK_BUILD)/7_repair.odb
$(BACK_BUILD)/7_1_func.odb: $(BACK_BUILD)/6_cts.odb flow-force
	@$(FLOW_STAMP) repair_first $@ $< $(BACK_COMMON) flow/scripts/repair.tcl -- \
	  env REPAIR_STEP=first $(BACK_OPENROAD) flow/scripts/repair.tcl
$(BACK_BUILD)/7_2_capture.odb: $(BACK_BUILD)/7_1_func.odb flow-force
	@$(FLOW_STAMP) repair_capture $@ $< $(BACK_COMMON) flow/scripts/repair.tcl -- \
	  env REPAIR_STEP=capture $(BACK_OPENROAD) flow/scripts/repair.tcl
$(BACK_BUILD)/7_3_shift.odb: $(BACK_BUILD)/7_2_capture.odb flow-force
	@$(FLOW_STAMP) repair_shift $@ $< $(BACK_COMMON) flow/scripts/repair.tcl -- \
	  env REPAIR_STEP=shift $(BACK_OPENROAD) flow/scripts/repair.tcl
$(BACK_BUILD)/7_repair.odb: $(BACK_BUILD)/7_3_shift.odb flow-force
	@$(FLOW_STAMP) repair_final $@ $< $(BACK_COMMON) flow/scripts/repair.tcl -- \
	  env REPAIR_STEP=final $(BACK_OPENROAD) flow/scripts/repair.tcl

# Global route
global-route: $(BACK_BUILD)/8_grt.odb
$(BACK_BUILD)/8_1_grt.odb: $(BACK_BUILD)/7_repair.odb flow-force
	@$(FLOW_STAMP) global_route $@ $< $(BACK_COMMON) flow/scripts/route_layers.tcl flow/scripts/global_route.tcl -- \
	  env GRT_STEP=route $(BACK_OPENROAD) flow/scripts/global_route.tcl
$(BACK_BUILD)/8_grt.odb: $(BACK_BUILD)/8_1_grt.odb flow-force
	@$(FLOW_STAMP) global_route_repair $@ $< $(BACK_BUILD)/reports/grt_congestion.rpt $(BACK_COMMON) flow/scripts/route_layers.tcl flow/scripts/global_route.tcl -- \
	  env GRT_STEP=repair GRT_ACCEPT_OVERFLOW=$(GRT_ACCEPT_OVERFLOW) $(BACK_OPENROAD) flow/scripts/global_route.tcl

# Detailed route
detail-route: $(BACK_BUILD)/9_route.odb
$(BACK_BUILD)/9_route.odb: $(BACK_BUILD)/8_grt.odb flow-force
	@$(FLOW_STAMP) detail_route $@ $< $(BACK_COMMON) flow/scripts/detail_route.tcl -- \
	  openroad -no_splash -no_init -threads $(BACK_ROUTE_THREADS) -exit flow/scripts/detail_route.tcl

# Antennas, fill and the final views
finish: $(BACK_BUILD)/10_finish.odb
$(BACK_BUILD)/10_finish.odb: $(BACK_BUILD)/9_route.odb flow-force
	@$(FLOW_STAMP) finish $@ $< $(BACK_COMMON) flow/scripts/finish.tcl -- \
	  openroad -no_splash -no_init -threads $(BACK_ROUTE_THREADS) -exit flow/scripts/finish.tcl

# Last repairs on the routed layout
eco: $(BACK_ECO)/sift_fe.odb
$(BACK_ECO)/sift_fe.odb: $(BACK_BUILD)/10_finish.odb flow-force
	@$(FLOW_STAMP) eco $@ $< $(BACK_COMMON) flow/scripts/port_clocks.tcl flow/scripts/route_layers.tcl flow/scripts/eco.tcl -- \
	  openroad -no_splash -no_init -threads $(BACK_ROUTE_THREADS) -exit flow/scripts/eco.tcl

# A closing sweep of capture, shift and func on the ECO's result, each on a new extraction (see eco_close.tcl)
close: $(BACK_FINAL)/sift_fe.odb
$(BACK_FINAL)/sift_fe.odb: $(BACK_ECO)/sift_fe.odb flow-force
	@$(FLOW_STAMP) eco_close $@ $< $(BACK_COMMON) flow/scripts/port_clocks.tcl flow/scripts/route_layers.tcl flow/scripts/eco.tcl flow/scripts/eco_close.tcl -- \
	  openroad -no_splash -no_init -threads $(BACK_ROUTE_THREADS) -exit flow/scripts/eco_close.tcl

# Stream the layout
gds: $(BACK_FINAL)/sift_fe.gds
$(BACK_FINAL)/sift_fe.gds: $(BACK_FINAL)/sift_fe.odb flow-force
	@$(FLOW_STAMP) gds $@ $< $(BACK_FINAL)/sift_fe.def flow/scripts/gds.py -- \
	  klayout -b -r flow/scripts/gds.py -rd def_file=$(BACK_FINAL)/sift_fe.def -rd out_file=$@

# Hand-off views
include flow/views.mk

# Picture of the final layout, for the run records
picture: $(BACK_FINAL)/sift_fe.png
$(BACK_FINAL)/sift_fe.png: $(BACK_FINAL)/sift_fe.odb flow-force
	@$(FLOW_STAMP) picture $@ $< flow/scripts/picture.tcl -- \
	  env QT_QPA_PLATFORM=offscreen $(BACK_OPENROAD) flow/scripts/picture.tcl

back: gds views picture

# Everything from synthesis, then the sign-off run and the project's own checks side by side
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the same run, after a change that moves its figures.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
signoff: back
	$(MAKE) -k -j 2 signoff-run checks

signoff-run:
	signoff run signoff/sift_fe.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/full

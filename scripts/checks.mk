# sift_fe check scripts

CHECKS_BUILD := build/checks
CHECKS_OPENROAD = openroad -no_splash -no_init -threads 4 -exit
CHECKS_RUN = scripts/run_check.sh
CHECKS_BAD = scripts/expect_fail.sh

# Inputs: the final database, else the latest back-end stage, unless given
CHECKS_LATEST := $(or $(wildcard build/back/handoff/sift_fe.odb),$(shell ls build/back/[0-9]*_*.odb 2>/dev/null | sort -V | tail -1))
SCAN_NETLIST ?= $(wildcard build/back/handoff/sift_fe.v)
SCAN_ODB ?= $(CHECKS_LATEST)
SCAN_SOURCE = $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST),--odb $(SCAN_ODB))
CHAIN_ODB ?= $(CHECKS_LATEST)
HOLD_ODB ?= $(CHECKS_LATEST)
UTIL_ODB ?= build/flow/4_place.odb
CLOCK_ODB ?= $(CHECKS_LATEST)
IR_ODB ?= $(CHECKS_LATEST)
PIN_DEF ?= build/back/handoff/sift_fe.def
PORT_MODES ?= func bist shift capture
PORT_CORNERS ?= slow fast
PORT_OPENROAD = openroad -no_splash -no_init -threads 2 -exit

CHECKS = scan_sim xprop_sim hold_share scan_chains utilization clock_offset ir_bist pin_table port_timing

.PHONY: checks checks-bad $(CHECKS) $(addsuffix -bad,$(CHECKS))

# Every check, then every bad-input demonstration
checks: $(CHECKS)

checks-bad: $(addsuffix -bad,$(CHECKS))

# Scan shift and capture on the final netlist
scan_sim:
	$(CHECKS_RUN) scan_sim 3600 $(CHECKS_BUILD)/scan_sim.log \
	  python3 scripts/scan_sim.py $(SCAN_SOURCE) --out $(CHECKS_BUILD)/scan_sim

scan_sim-bad:
	$(CHECKS_BAD) scan_sim "u_grad_mem_4: .*did not take its functional inputs" 3600 $(CHECKS_BUILD)/scan_sim_bad.log \
	  python3 scripts/scan_sim.py $(SCAN_SOURCE) --fault rdata --out $(CHECKS_BUILD)/scan_sim_bad

# Control outputs after reset, four-state
xprop_sim:
	$(CHECKS_RUN) xprop_sim 900 $(CHECKS_BUILD)/xprop_sim.log \
	  python3 scripts/xprop_sim.py --out $(CHECKS_BUILD)/xprop_sim

xprop_sim-bad:
	$(CHECKS_BAD) xprop_sim "UNKNOWN tdo_en" 900 $(CHECKS_BUILD)/xprop_sim_bad.log \
	  python3 scripts/xprop_sim.py --fault tdo_en --out $(CHECKS_BUILD)/xprop_sim_bad

# Hold buffer share of the cell area
hold_share:
	$(CHECKS_RUN) hold_share 600 $(CHECKS_BUILD)/hold_share.log \
	  env HOLD_ODB=$(HOLD_ODB) $(CHECKS_OPENROAD) scripts/hold_share.tcl

hold_share-bad:
	$(CHECKS_BAD) hold_share "MISS hold buffers take" 600 $(CHECKS_BUILD)/hold_share_bad.log \
	  env HOLD_ODB=$(HOLD_ODB) CHECK_FAULT=hold $(CHECKS_OPENROAD) scripts/hold_share.tcl

# Chain lengths and lockup latches, traced from the database
scan_chains:
	$(CHECKS_RUN) scan_chains 900 $(CHECKS_BUILD)/scan_chains.log \
	  python3 scripts/scan_chains.py --odb $(CHAIN_ODB) --out $(CHECKS_BUILD)/scan_chains

scan_chains-bad:
	$(CHECKS_BAD) scan_chains "MISS chain [0-9]+: 0 lockup latches between" 900 $(CHECKS_BUILD)/scan_chains_bad.log \
	  python3 scripts/scan_chains.py --odb $(CHAIN_ODB) --fault lockup --out $(CHECKS_BUILD)/scan_chains_bad

# Starting utilization of the placed database
utilization:
	$(CHECKS_RUN) utilization 600 $(CHECKS_BUILD)/utilization.log \
	  env UTIL_ODB=$(UTIL_ODB) $(CHECKS_OPENROAD) scripts/utilization.tcl

utilization-bad:
	$(CHECKS_BAD) utilization "MISS starting utilization .* of it planted" 600 $(CHECKS_BUILD)/utilization_bad.log \
	  env UTIL_ODB=$(UTIL_ODB) CHECK_FAULT=cells $(CHECKS_OPENROAD) scripts/utilization.tcl

# Macro clock offset and port register skew, one corner a session
clock_offset:
	@status=0; \
	for corner in slow fast; do \
	  $(CHECKS_RUN) clock_offset 1800 $(CHECKS_BUILD)/clock_offset_$$corner.log \
	    env CLOCK_ODB=$(CLOCK_ODB) CHECK_CORNER=$$corner $(CHECKS_OPENROAD) scripts/clock_offset.tcl || status=1; \
	done; \
	exit $$status

clock_offset-bad:
	$(CHECKS_BAD) clock_offset "MISS u_ring_mem_0 A_CLK leads the registers by" 1800 $(CHECKS_BUILD)/clock_offset_bad.log \
	  env CLOCK_ODB=$(CLOCK_ODB) CHECK_CORNER=slow CHECK_FAULT=late_macro $(CHECKS_OPENROAD) scripts/clock_offset.tcl

# Static IR drop under BIST activity
ir_bist:
	$(CHECKS_RUN) ir_bist 3600 $(CHECKS_BUILD)/ir_bist.log \
	  env IR_ODB=$(IR_ODB) $(CHECKS_OPENROAD) scripts/ir_bist.tcl

ir_bist-bad:
	$(CHECKS_BAD) ir_bist "MISS VDD drops .* fed from one pad" 3600 $(CHECKS_BUILD)/ir_bist_bad.log \
	  env IR_ODB=$(IR_ODB) CHECK_FAULT=one_pad $(CHECKS_OPENROAD) scripts/ir_bist.tcl

# Pin order on the final DEF; PIN_DOC and PIN_LABEL also rewrite a document's generated table
pin_table:
	$(CHECKS_RUN) pin_table 300 $(CHECKS_BUILD)/pin_table.log \
	  python3 scripts/pin_table.py --def $(PIN_DEF) $(if $(PIN_DOC),--doc $(PIN_DOC) --label "$(PIN_LABEL)")

pin_table-bad:
	$(CHECKS_BAD) pin_table "MISS kp_tdata\[0\] does not follow kp_tdata\[1\]" 300 $(CHECKS_BUILD)/pin_table_bad.log \
	  python3 scripts/pin_table.py --def $(PIN_DEF) --fault swap

# Port slack of each Liberty view against the extracted layout, one mode and corner a session
port_timing:
	@status=0; \
	for mode in $(PORT_MODES); do \
	  for corner in $(PORT_CORNERS); do \
	    $(CHECKS_RUN) port_timing 1800 $(CHECKS_BUILD)/port_timing_layout_$${mode}_$$corner.log \
	      env PORT_STEP=block PORT_MODE=$$mode PORT_CORNER=$$corner $(PORT_OPENROAD) scripts/port_timing.tcl && \
	    $(CHECKS_RUN) port_timing 600 $(CHECKS_BUILD)/port_timing_$${mode}_$$corner.log \
	      env PORT_STEP=view PORT_MODE=$$mode PORT_CORNER=$$corner $(PORT_OPENROAD) scripts/port_timing.tcl || status=1; \
	  done; \
	done; \
	exit $$status

port_timing-bad:
	$(CHECKS_RUN) port_timing 1800 $(CHECKS_BUILD)/port_timing_layout_func_slow.log \
	  env PORT_STEP=block PORT_MODE=func PORT_CORNER=slow $(PORT_OPENROAD) scripts/port_timing.tcl
	$(CHECKS_BAD) port_timing "MISS .* slack .* on the view, .* on the layout" 600 $(CHECKS_BUILD)/port_timing_bad.log \
	  env PORT_STEP=view PORT_MODE=func PORT_CORNER=slow PORT_LIB=build/back/handoff/views/sift_fe_func_fast.lib \
	  $(PORT_OPENROAD) scripts/port_timing.tcl

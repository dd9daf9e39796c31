# Synthesis through routing
#
# Each stage reruns when the content of its inputs changes. A stage's .hash file holds
# the checksums of its inputs and is rewritten only when they differ, so a touched but
# unchanged file, or an earlier stage that wrote the same database again, starts nothing.

FLOW_BUILD ?= build/flow
# Global placement's result depends on the thread count, so the count is pinned: the
# placement of run P31, routed in R31, was made at 14.
FLOW_THREADS ?= 14
FLOW_HOME ?= /opt/orfs/flow

FLOW_RTL := design.json $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC := constraints/sws_flow.sdc constraints/sws_func.sdc
FLOW_REMOVE_ABC_BUFFERS := $(shell sed -n 's/^export REMOVE_ABC_BUFFERS *= *//p' flow/config.mk)
FLOW_OPENROAD = NUM_CORES=$(FLOW_THREADS) FLOW_BUILD=$(FLOW_BUILD) REMOVE_ABC_BUFFERS=$(FLOW_REMOVE_ABC_BUFFERS) \
	openroad -no_init -exit -threads $(FLOW_THREADS)

ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_BUILD))/orfs \
	RESULTS_DIR=$(abspath $(FLOW_BUILD))/results \
	NUM_CORES=$(FLOW_THREADS)

.PHONY: synth floorplan place cts route eco final handoff flow-shift-ir flow-clocks flow-recon-hop flow-final-checks flow-ci flow-check flow-faults flow-timing flow-timing-final flow-early flow-image FORCE

synth: $(FLOW_BUILD)/results/1_synth.v
floorplan: $(FLOW_BUILD)/2_4_pdn.odb
place: $(FLOW_BUILD)/3_5_place_dp.odb
cts: $(FLOW_BUILD)/4_1_cts.odb
route: $(FLOW_BUILD)/5_2_route_cont.odb
eco: $(FLOW_BUILD)/$(FLOW_ECO_LAST).odb
final: $(FLOW_BUILD)/final.gds

# CI: placed database, its checks, the checks' own faults and the early sign-off
flow-ci: flow-check flow-faults flow-timing flow-early flow-image

# Content stamps
# $(call stamp,NAME,INPUTS) writes $(FLOW_BUILD)/NAME.hash from the inputs' checksums.
define stamp
$(FLOW_BUILD)/$(1).hash: $(2) FORCE
	@mkdir -p $$(@D)/logs
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Synthesis
$(eval $(call stamp,1_synth,$(FLOW_RTL) flow/config.mk))
$(FLOW_BUILD)/results/1_synth.v: $(FLOW_BUILD)/1_synth.hash
	mkdir -p $(FLOW_BUILD)/logs
	$(ORFS_MAKE) do-yosys-canonicalize do-yosys > $(FLOW_BUILD)/logs/1_synth.log 2>&1 || (tail -20 $(FLOW_BUILD)/logs/1_synth.log; exit 1)
	cp $(FLOW_BUILD)/results/1_2_yosys.v $@

# Floorplan
FLOORPLAN_INPUTS = flow/load.tcl flow/constraints.tcl flow/floorplan.tcl flow/config.mk
$(eval $(call stamp,2_1_floorplan,$(FLOW_BUILD)/results/1_synth.v $(FLOORPLAN_INPUTS)))
$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/2_1_floorplan.hash
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/2_1_floorplan.log flow/floorplan.tcl

$(eval $(call stamp,2_2_macro_place,$(FLOW_BUILD)/2_1_floorplan.odb flow/load.tcl flow/constraints.tcl flow/macro_place.tcl))
$(FLOW_BUILD)/2_2_macro_place.odb: $(FLOW_BUILD)/2_2_macro_place.hash
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/2_2_macro_place.log flow/macro_place.tcl

$(eval $(call stamp,2_3_pin_place,$(FLOW_BUILD)/2_2_macro_place.odb flow/load.tcl flow/constraints.tcl flow/pin_place.tcl))
$(FLOW_BUILD)/2_3_pin_place.odb: $(FLOW_BUILD)/2_3_pin_place.hash
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/2_3_pin_place.log flow/pin_place.tcl

$(eval $(call stamp,2_4_pdn,$(FLOW_BUILD)/2_3_pin_place.odb flow/load.tcl flow/constraints.tcl flow/pdn.tcl))
$(FLOW_BUILD)/2_4_pdn.odb: $(FLOW_BUILD)/2_4_pdn.hash
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/2_4_pdn.log flow/pdn.tcl

# Scan and placement
$(eval $(call stamp,3_1_scan,$(FLOW_BUILD)/2_4_pdn.odb flow/load.tcl flow/constraints.tcl flow/scan.tcl flow/scan_chains.tcl))
$(FLOW_BUILD)/3_1_scan.odb: $(FLOW_BUILD)/3_1_scan.hash
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/3_1_scan.log flow/scan.tcl

$(eval $(call stamp,3_3_place_gp,$(FLOW_BUILD)/3_1_scan.odb flow/load.tcl flow/constraints.tcl flow/global_place.tcl flow/scan_chains.tcl $(FLOW_SDC)))
$(FLOW_BUILD)/3_3_place_gp.odb: $(FLOW_BUILD)/3_3_place_gp.hash
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/3_3_place_gp.log flow/global_place.tcl

$(eval $(call stamp,3_5_place_dp,$(FLOW_BUILD)/3_3_place_gp.odb flow/load.tcl flow/constraints.tcl flow/detail_place.tcl $(FLOW_SDC)))
$(FLOW_BUILD)/3_5_place_dp.odb: $(FLOW_BUILD)/3_5_place_dp.hash
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/3_5_place_dp.log flow/detail_place.tcl

# Clock tree and routing
# Each run is held to FLOW_CPUS when that names a CPU list for taskset.
FLOW_CPUS ?=
FLOW_PIN = $(if $(FLOW_CPUS),taskset -c $(FLOW_CPUS))
FLOW_PINNED_OPENROAD = NUM_CORES=$(FLOW_THREADS) FLOW_BUILD=$(FLOW_BUILD) $(FLOW_PIN) openroad -no_init -exit -threads $(FLOW_THREADS)

$(eval $(call stamp,4_1_cts,$(FLOW_BUILD)/3_5_place_dp.odb flow/load.tcl flow/constraints.tcl flow/cts.tcl flow/clock_taps.tcl $(FLOW_SDC)))
$(FLOW_BUILD)/4_1_cts.odb: $(FLOW_BUILD)/4_1_cts.hash
	$(FLOW_PINNED_OPENROAD) -log $(FLOW_BUILD)/logs/4_1_cts.log flow/cts.tcl

$(eval $(call stamp,5_1_grt,$(FLOW_BUILD)/4_1_cts.odb flow/load.tcl flow/constraints.tcl flow/loadless.tcl flow/route_markers.tcl flow/global_route.tcl flow/clock_route.tcl $(FLOW_SDC)))
$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/5_1_grt.hash
	$(FLOW_PINNED_OPENROAD) -log $(FLOW_BUILD)/logs/5_1_grt.log flow/global_route.tcl

# Detailed route
# The router writes its database only after its last pass, and its late passes take 35 to
# 50 minutes each here (run R85), so the route runs in two stages: the first passes
# (FLOW_ROUTE_PASSES, 5 by default, that is six passes, as run R87), then a route on from
# their database (flow/route_continue.tcl), which writes a database after every pass.
FLOW_ROUTE_PASSES ?= 5
$(eval $(call stamp,5_2_route,$(FLOW_BUILD)/5_1_grt.odb flow/load.tcl flow/constraints.tcl flow/detail_route.tcl flow/balance_bank_rows.py flow/route_schedule.tcl flow/route_markers.tcl))
$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/5_2_route.hash
	FLOW_ROUTE_PASSES=$(FLOW_ROUTE_PASSES) $(FLOW_PINNED_OPENROAD) -log $(FLOW_BUILD)/logs/5_2_route.log flow/detail_route.tcl

$(eval $(call stamp,5_2_route_cont,$(FLOW_BUILD)/5_2_route.odb flow/load.tcl flow/constraints.tcl flow/route_continue.tcl flow/route_markers.tcl))
$(FLOW_BUILD)/5_2_route_cont.odb: $(FLOW_BUILD)/5_2_route_cont.hash
	$(FLOW_PINNED_OPENROAD) -log $(FLOW_BUILD)/logs/5_2_route_cont.log flow/route_continue.tcl

# ECO rounds
# Each round repairs on the routes of the round before and routes only what it changed
# (flow/eco.tcl), then repairs antennas in a session of its own (flow/eco_antennas.tcl).
# A round's repair estimates its own changes from placement, so each round's routes read
# worse than its repair did (run E50: -0.126 ns at the repair, -1.033 ns at sign-off), and
# the next round repairs on those routes.
FLOW_ECO_INPUTS := flow/load.tcl flow/constraints.tcl flow/corner_spef.tcl flow/loadless.tcl \
	flow/clock_taps.tcl flow/clock_fanout.tcl flow/eco.tcl flow/route_markers.tcl flow/router_wires.tcl \
	flow/macro_pins.tcl flow/spef_without.py $(FLOW_SDC)
FLOW_ECO_ANTENNA_INPUTS := flow/load.tcl flow/constraints.tcl flow/corner_spef.tcl flow/route_markers.tcl \
	flow/eco_antennas.tcl $(FLOW_SDC)
FLOW_ECO_LAST := 5_5_eco

# $(call eco_round,IN,OUT): the round that reads IN.odb and writes OUT.odb
define eco_round
$(call stamp,$(2),$(FLOW_BUILD)/$(1).odb $(FLOW_ECO_INPUTS))
$(FLOW_BUILD)/$(2)_routed.odb: $(FLOW_BUILD)/$(2).hash
	ECO_IN=$(1) ECO_OUT=$(2) $$(FLOW_PINNED_OPENROAD) -log $(FLOW_BUILD)/logs/$(2).log flow/eco.tcl

$(call stamp,$(2)_antennas,$(FLOW_BUILD)/$(2)_routed.odb $(FLOW_ECO_ANTENNA_INPUTS))
$(FLOW_BUILD)/$(2).odb: $(FLOW_BUILD)/$(2)_antennas.hash
	ECO_OUT=$(2) $$(FLOW_PINNED_OPENROAD) -log $(FLOW_BUILD)/logs/$(2)_antennas.log flow/eco_antennas.tcl
endef
$(eval $(call eco_round,5_2_route_cont,5_3_eco))
$(eval $(call eco_round,5_3_eco,5_4_eco))
$(eval $(call eco_round,5_4_eco,5_5_eco))

$(eval $(call stamp,final,$(FLOW_BUILD)/$(FLOW_ECO_LAST).odb flow/load.tcl flow/constraints.tcl flow/corner_spef.tcl flow/final.tcl))
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.hash
	ECO_OUT=$(FLOW_ECO_LAST) $(FLOW_PINNED_OPENROAD) -log $(FLOW_BUILD)/logs/final.log flow/final.tcl

# GDS
# KLayout reads the LEFs named in its technology file relative to the DEF's folder.
FLOW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
FLOW_LEFS = $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach sram,$(FLOW_SRAMS),$(FLOW_SRAM_DIR)/lef/$(sram).lef)
FLOW_GDS = $(FLOW_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach sram,$(FLOW_SRAMS),$(FLOW_SRAM_DIR)/gds/$(sram).gds)

$(FLOW_BUILD)/klayout.lyt: $(FLOW_PLATFORM)/sg13g2.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(FLOW_LEFS) --reference-dir $(FLOW_BUILD) --map-files $(FLOW_PLATFORM)/sg13g2.map

# The SRAM LEFs also describe bit-cell kit cells that the macros' GDS does not hold and the
# design never places, so those are let through empty as the platform does.
FLOW_GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='$(FLOW_GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=sws -rd in_def=$(FLOW_BUILD)/final.def -rd in_files="$(FLOW_GDS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/klayout.lyt \
	  -rd layer_map=$(FLOW_PLATFORM)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py \
	  > $(FLOW_BUILD)/logs/final_gds.log 2>&1 || (tail -20 $(FLOW_BUILD)/logs/final_gds.log; exit 1)

include flow/handoff.mk

# Static IR drop of full-toggle shift on the final database
flow-shift-ir: $(FLOW_BUILD)/final.odb
	mkdir -p $(FLOW_BUILD)/reports
	DB=$(FLOW_BUILD)/final.odb SPEF=$(FLOW_BUILD)/final.spef OUT=$(FLOW_BUILD)/reports $(FLOW_PINNED_OPENROAD) \
	  -log $(FLOW_BUILD)/logs/shift_ir.log flow/check_shift_ir.tcl
	python3 flow/ir_map.py $(FLOW_BUILD)/reports/ir_VDD.csv $(FLOW_BUILD)/reports/ir_VDD.png 1.2
	python3 flow/ir_map.py $(FLOW_BUILD)/reports/ir_VSS.csv $(FLOW_BUILD)/reports/ir_VSS.png 0.0

# Clock report on a built stage (STAGE=4_1_cts, 5_1_grt, 5_2_route or final)
STAGE ?= 4_1_cts
flow-clocks: $(FLOW_BUILD)/$(STAGE).odb
	STAGE=$(STAGE) $(FLOW_PINNED_OPENROAD) -log $(FLOW_BUILD)/logs/clocks_$(STAGE).log flow/report_clocks.tcl

# Slack of the reconstruction bus's full-period hop on a built stage (STAGE=5_1_grt or final)
flow-recon-hop: $(FLOW_BUILD)/$(STAGE).odb
	STAGE=$(STAGE) $(FLOW_PINNED_OPENROAD) -log $(FLOW_BUILD)/logs/recon_hop_$(STAGE).log flow/report_recon_hop.tcl

# Targets that sign-off does not measure, on the final database
flow-final-checks: $(FLOW_BUILD)/final.odb
	DB=$(FLOW_BUILD)/final.odb $(FLOW_PINNED_OPENROAD) flow/check_hold_area.tcl
	for corner in slow fast; do \
	  DB=$(FLOW_BUILD)/final.odb CORNER=$$corner $(FLOW_PINNED_OPENROAD) flow/check_shift_edges.tcl || exit 1; \
	done
	FLOORPLAN=$(FLOW_BUILD)/2_1_floorplan.odb DB=$(FLOW_BUILD)/final.odb $(FLOW_PINNED_OPENROAD) flow/check_utilization.tcl

# Checks on the placed database
flow-check: $(FLOW_BUILD)/3_5_place_dp.odb
	python3 flow/check_floorplan.py $(FLOW_BUILD)/3_5_place_dp.odb

FLOW_MODES = func shift capture bist
flow-timing: $(FLOW_BUILD)/3_5_place_dp.odb
	for mode in $(FLOW_MODES); do \
	  MODE=$$mode $(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/timing_$$mode.log flow/report_timing.tcl || exit 1; \
	done

# Setup and hold of every mode on the final database, one corner a session
flow-timing-final: $(FLOW_BUILD)/final.odb
	for mode in $(FLOW_MODES); do \
	  for corner in slow fast; do \
	    STAGE=final MODE=$$mode CORNER=$$corner $(FLOW_PINNED_OPENROAD) \
	      -log $(FLOW_BUILD)/logs/timing_final_$${mode}_$$corner.log flow/report_timing.tcl || exit 1; \
	  done; \
	done
	grep -h "^Timing final" $(FLOW_BUILD)/logs/timing_final_*.log | tee $(FLOW_BUILD)/reports/timing_final.txt

flow-faults: $(FLOW_BUILD)/3_5_place_dp.odb
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/flow_faults.log tests/cases/flow_faults.tcl
	python3 tests/cases/floorplan_faults.py $(FLOW_BUILD)

flow-image: $(FLOW_BUILD)/3_5_place_dp.odb
	python3 flow/layout_image.py $(FLOW_BUILD)/3_5_place_dp.odb $(FLOW_BUILD)/placed.png

flow-early: $(FLOW_BUILD)/3_5_place_dp.odb
	signoff run signoff/sws.toml --early $(FLOW_BUILD)/3_5_place_dp.odb

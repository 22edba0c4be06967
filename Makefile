# huntite-lrx implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

FLOW_THREADS ?= 4
export FLOW_THREADS
export PDK_ROOT ?= /opt/pdk

FLOW := build/flow
LANE := $(FLOW)/lrx_lane
TOP := $(FLOW)/lrx_top
OPENROAD := openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)

json_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
LANE_RTL ?= $(call json_files,designs/lrx_lane.json)
TOP_RTL ?= $(call json_files,design.json)

# A stage reruns when the content of its inputs changes, not their dates: each stage
# depends on a checksum file that is rewritten only when the checksums differ.
define checksum
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo "$(1)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

LIB_TCL := flow/lib/common.tcl

.PHONY: all synth-lane floorplan-lane grid-lane global-lane place-lane abstract-lane \
	synth-top floorplan-top grid-top global-top place-top \
	early early-lane early-top check-floorplan check-floorplan-lane check-floorplan-top ci-flow \
	cts-lane shift-lane groute-lane route-lane eco-lane final-lane views-lane cts-top shift-top groute-top route-top eco-top final-top views-top \
	views signoff \
	clean-flow FORCE

all: final-lane views-lane final-top views

# lane synthesis
synth-lane: $(LANE)/synth.v
$(LANE)/synth.sum: $(LANE_RTL) flow/lib/synth.tcl FORCE
	$(call checksum,period 7142 flat)
$(LANE)/synth.v: $(LANE)/synth.sum
	$(if $(strip $(LANE_RTL)),,$(error no RTL for lrx_lane: designs/lrx_lane.json lists none))
	BLOCK=lrx_lane OUT=$@ RTL_FILES="$(LANE_RTL)" ABC_PERIOD_PS=7142 BLACK_BOXES= \
	SRAM_MACROS="RM_IHPSG13_1P_256x48_c2_bm_bist" \
	yosys -c flow/lib/synth.tcl > $(LANE)/synth.log 2>&1 || { grep -i error $(LANE)/synth.log; exit 1; }

# lane floorplan, grid and placement
floorplan-lane: $(LANE)/2_floorplan.odb
$(LANE)/2_floorplan.sum: $(LANE)/synth.v $(LIB_TCL) flow/lib/floorplan.tcl flow/lib/scan.tcl \
		flow/lrx_lane/setup.tcl flow/lrx_lane/floorplan.tcl constraints/lrx_lane.func.sdc FORCE
	$(call checksum)
$(LANE)/2_floorplan.odb: $(LANE)/2_floorplan.sum
	BLOCK=lrx_lane $(OPENROAD) flow/lib/floorplan.tcl 2>&1 | tee $(LANE)/2_floorplan.log

grid-lane: $(LANE)/3_grid.odb
$(LANE)/3_grid.sum: $(LANE)/2_floorplan.odb $(LIB_TCL) flow/lib/grid.tcl flow/lrx_lane/setup.tcl \
		flow/lrx_lane/grid.tcl constraints/lrx_lane.func.sdc FORCE
	$(call checksum)
$(LANE)/3_grid.odb: $(LANE)/3_grid.sum
	BLOCK=lrx_lane $(OPENROAD) flow/lib/grid.tcl 2>&1 | tee $(LANE)/3_grid.log

global-lane: $(LANE)/4_1_global.odb
$(LANE)/4_1_global.sum: $(LANE)/3_grid.odb $(LIB_TCL) flow/lib/global_place.tcl flow/lib/scan.tcl \
		flow/lrx_lane/setup.tcl constraints/lrx_lane.func.sdc FORCE
	$(call checksum)
$(LANE)/4_1_global.odb: $(LANE)/4_1_global.sum
	BLOCK=lrx_lane $(OPENROAD) flow/lib/global_place.tcl 2>&1 | tee $(LANE)/4_1_global.log

place-lane: $(LANE)/4_place.odb
$(LANE)/4_place.sum: $(LANE)/4_1_global.odb $(LIB_TCL) flow/lib/place.tcl flow/lrx_lane/setup.tcl \
		constraints/lrx_lane.func.sdc FORCE
	$(call checksum)
$(LANE)/4_place.odb: $(LANE)/4_place.sum
	BLOCK=lrx_lane $(OPENROAD) flow/lib/place.tcl 2>&1 | tee $(LANE)/4_place.log

# lane clock tree and repair against it
cts-lane: $(LANE)/5_cts.odb
$(LANE)/5_cts.sum: $(LANE)/4_place.odb $(LIB_TCL) flow/lib/cts.tcl flow/lrx_lane/setup.tcl flow/lrx_lane/clock.tcl \
		constraints/lrx_lane.func.sdc FORCE
	$(call checksum)
$(LANE)/5_cts.odb: $(LANE)/5_cts.sum
	BLOCK=lrx_lane $(OPENROAD) flow/lib/cts.tcl 2>&1 | tee $(LANE)/5_cts.log

# The top is placed against the lane's views from its database with trees until the routed ones exist.
abstract-lane: $(LANE)/lrx_lane.lef
$(LANE)/abstract.sum: $(LANE)/5_cts.odb $(LIB_TCL) flow/lib/abstract.tcl flow/lrx_lane/setup.tcl \
		constraints/lrx_lane.func.sdc FORCE
	$(call checksum)
$(LANE)/lrx_lane.lef: $(LANE)/abstract.sum
	BLOCK=lrx_lane CORNER=slow STAGE=5_cts $(OPENROAD) flow/lib/abstract.tcl 2>&1 | tee $(LANE)/abstract_slow.log
	BLOCK=lrx_lane CORNER=typ STAGE=5_cts $(OPENROAD) flow/lib/abstract.tcl 2>&1 | tee $(LANE)/abstract_typ.log
	BLOCK=lrx_lane CORNER=fast STAGE=5_cts $(OPENROAD) flow/lib/abstract.tcl 2>&1 | tee $(LANE)/abstract_fast.log

# Top synthesis, with the lane as a box. The lane's SRAM is named too, because its wrapper is among the files.
synth-top: $(TOP)/synth.v
$(TOP)/synth.sum: $(TOP_RTL) flow/lib/synth.tcl FORCE
	$(call checksum,period 7142 lrx_lane boxed no generic abc)
$(TOP)/synth.v: $(TOP)/synth.sum
	$(if $(strip $(TOP_RTL)),,$(error no RTL for lrx_top: design.json lists none))
	BLOCK=lrx_top OUT=$@ RTL_FILES="$(TOP_RTL)" ABC_PERIOD_PS=7142 BLACK_BOXES=lrx_lane GENERIC_ABC=0 \
	SRAM_MACROS="RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist" \
	yosys -c flow/lib/synth.tcl > $(TOP)/synth.log 2>&1 || { grep -i error $(TOP)/synth.log; exit 1; }

# top floorplan, grid and placement
floorplan-top: $(TOP)/2_floorplan.odb
$(TOP)/2_floorplan.sum: $(TOP)/synth.v $(LANE)/lrx_lane.lef $(LIB_TCL) flow/lib/floorplan.tcl flow/lib/scan.tcl \
		flow/lrx_top/setup.tcl flow/lrx_top/floorplan.tcl constraints/lrx_top.func.sdc FORCE
	$(call checksum)
$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.sum
	BLOCK=lrx_top $(OPENROAD) flow/lib/floorplan.tcl 2>&1 | tee $(TOP)/2_floorplan.log

grid-top: $(TOP)/3_grid.odb
$(TOP)/3_grid.sum: $(TOP)/2_floorplan.odb $(LIB_TCL) flow/lib/grid.tcl flow/lrx_top/setup.tcl \
		flow/lrx_top/grid.tcl constraints/lrx_top.func.sdc FORCE
	$(call checksum)
$(TOP)/3_grid.odb: $(TOP)/3_grid.sum
	BLOCK=lrx_top $(OPENROAD) flow/lib/grid.tcl 2>&1 | tee $(TOP)/3_grid.log

global-top: $(TOP)/4_1_global.odb
LANE_VIEWS := $(LANE)/lrx_lane_slow.lib $(LANE)/lrx_lane_typ.lib $(LANE)/lrx_lane_fast.lib
LANE_ROUTED := $(LANE)/routed/lrx_lane.lef
LANE_ROUTED_VIEWS := $(LANE)/routed/lrx_lane_slow.lib $(LANE)/routed/lrx_lane_typ.lib $(LANE)/routed/lrx_lane_fast.lib
$(LANE_VIEWS): $(LANE)/lrx_lane.lef

$(TOP)/4_1_global.sum: $(TOP)/3_grid.odb $(LANE_VIEWS) $(LIB_TCL) flow/lib/global_place.tcl flow/lib/scan.tcl \
		flow/lrx_top/setup.tcl constraints/lrx_top.func.sdc FORCE
	$(call checksum)
$(TOP)/4_1_global.odb: $(TOP)/4_1_global.sum
	BLOCK=lrx_top $(OPENROAD) flow/lib/global_place.tcl 2>&1 | tee $(TOP)/4_1_global.log

place-top: $(TOP)/4_place.odb
$(TOP)/4_place.sum: $(TOP)/4_1_global.odb $(LANE_VIEWS) $(LIB_TCL) flow/lib/place.tcl flow/lrx_top/setup.tcl \
		constraints/lrx_top.func.sdc FORCE
	$(call checksum)
$(TOP)/4_place.odb: $(TOP)/4_place.sum
	BLOCK=lrx_top $(OPENROAD) flow/lib/place.tcl 2>&1 | tee $(TOP)/4_place.log

# Top clock trees against the lanes' views. The delay ahead of the top's root follows the routed lane's
# clock-tree path, so this stage waits for the lane's routing.
cts-top: $(TOP)/5_cts.odb
$(TOP)/5_cts.sum: $(TOP)/4_place.odb $(LANE_VIEWS) $(LANE)/5_cts.odb $(LANE_ROUTED_VIEWS) $(LIB_TCL) flow/lib/cts.tcl flow/lrx_top/setup.tcl \
		flow/lrx_top/clock.tcl constraints/lrx_top.func.sdc FORCE
	$(call checksum)
$(TOP)/5_cts.odb: $(TOP)/5_cts.sum
	BLOCK=lrx_top $(OPENROAD) flow/lib/cts.tcl 2>&1 | tee $(TOP)/5_cts.log

# Setup repair in the shift mode, whose reset paths the functional constraints leave untimed
shift-lane: $(LANE)/5_2_shift.odb
$(LANE)/5_2_shift.sum: $(LANE)/5_cts.odb $(LIB_TCL) flow/lib/shift.tcl flow/lrx_lane/setup.tcl \
		constraints/lrx_lane.shift.sdc FORCE
	$(call checksum)
$(LANE)/5_2_shift.odb: $(LANE)/5_2_shift.sum
	BLOCK=lrx_lane $(OPENROAD) flow/lib/shift.tcl 2>&1 | tee $(LANE)/5_2_shift.log

shift-top: $(TOP)/5_2_shift.odb
$(TOP)/5_2_shift.sum: $(TOP)/5_cts.odb $(LANE_VIEWS) $(LIB_TCL) flow/lib/shift.tcl flow/lrx_top/setup.tcl \
		constraints/lrx_top.shift.sdc FORCE
	$(call checksum)
$(TOP)/5_2_shift.odb: $(TOP)/5_2_shift.sum
	BLOCK=lrx_top $(OPENROAD) flow/lib/shift.tcl 2>&1 | tee $(TOP)/5_2_shift.log

# Global routing with repair on its estimates and antenna diodes, then fill and detailed routing. The
# router runs on ROUTE_THREADS, because it is most of the flow's time.
ROUTE_THREADS ?= 8
ROUTE := openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)

groute-lane: $(LANE)/6_1_groute.odb
$(LANE)/6_1_groute.sum: $(LANE)/5_2_shift.odb $(LIB_TCL) flow/lib/groute.tcl flow/lrx_lane/setup.tcl \
		constraints/lrx_lane.func.sdc FORCE
	$(call checksum)
$(LANE)/6_1_groute.odb: $(LANE)/6_1_groute.sum
	BLOCK=lrx_lane $(OPENROAD) flow/lib/groute.tcl 2>&1 | tee $(LANE)/6_1_groute.log

route-lane: $(LANE)/6_2_route.odb
$(LANE)/6_2_route.sum: $(LANE)/6_1_groute.odb $(LIB_TCL) flow/lib/route.tcl flow/lib/parasitics.tcl flow/lrx_lane/setup.tcl \
		constraints/lrx_lane.func.sdc FORCE
	$(call checksum)
$(LANE)/6_2_route.odb: $(LANE)/6_2_route.sum
	BLOCK=lrx_lane FLOW_THREADS=$(ROUTE_THREADS) $(ROUTE) flow/lib/route.tcl 2>&1 | tee $(LANE)/6_2_route.log

# final database, DEF, netlist and parasitics, then the GDS by KLayout with the kit's layer map
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
KIT_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
KIT_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
LANE_MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist
TOP_MACROS := RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
stream = klayout -zz -r flow/lib/stream.py -rd def_file=$(1)/final.def -rd top_cell=$(2) -rd layer_map=$(KIT_MAP) \
	-rd "lefs=$(3)" -rd "gds=$(4)" -rd out_file=$(1)/final.gds > $(1)/stream.log 2>&1 || { tail $(1)/stream.log; exit 1; }

# repair on the routed wires' extracted parasitics, then incremental routing, in three rounds
eco-lane: $(LANE)/6_3_eco.odb
$(LANE)/6_3_eco.sum: $(LANE)/6_2_route.odb $(LIB_TCL) flow/lib/parasitics.tcl flow/lib/eco.tcl \
		flow/lrx_lane/setup.tcl constraints/lrx_lane.func.sdc FORCE
	$(call checksum)
$(LANE)/6_3_eco.odb: $(LANE)/6_3_eco.sum
	BLOCK=lrx_lane ECO_IN=6_2_route ECO_OUT=6_3_eco_1 FLOW_THREADS=$(ROUTE_THREADS) $(ROUTE) flow/lib/eco.tcl 2>&1 \
		| tee $(LANE)/6_3_eco_1.log
	BLOCK=lrx_lane ECO_IN=6_3_eco_1 ECO_OUT=6_3_eco FLOW_THREADS=$(ROUTE_THREADS) $(ROUTE) flow/lib/eco.tcl 2>&1 \
		| tee $(LANE)/6_3_eco.log

final-lane: $(LANE)/final.odb
LANE_SPEFS := $(LANE)/final_slow.spef $(LANE)/final_typ.spef $(LANE)/final_fast.spef
$(LANE_SPEFS): $(LANE)/final.odb
$(LANE)/final.sum: $(LANE)/6_3_eco.odb $(LIB_TCL) flow/lib/parasitics.tcl flow/lib/final.tcl flow/lib/stream.py \
		flow/lrx_lane/setup.tcl constraints/lrx_lane.func.sdc FORCE
	$(call checksum)
$(LANE)/final.odb: $(LANE)/final.sum
	BLOCK=lrx_lane $(OPENROAD) flow/lib/final.tcl 2>&1 | tee $(LANE)/final.log
	$(call stream,$(LANE),lrx_lane,$(KIT_LEFS) $(LANE_MACROS:%=$(KIT)/sg13g2_sram/lef/%.lef),\
		$(KIT_GDS) $(LANE_MACROS:%=$(KIT)/sg13g2_sram/gds/%.gds))

# The routed lane's views, one corner a session and each on its own corner's SPEF, for the top's routing and sign-off.
$(LANE_ROUTED_VIEWS): $(LANE_ROUTED)
views-lane: $(LANE_ROUTED)
$(LANE)/routed.sum: $(LANE)/final.odb $(LANE_SPEFS) $(LIB_TCL) flow/lib/abstract.tcl flow/lrx_lane/setup.tcl \
		constraints/lrx_lane.func.sdc FORCE
	$(call checksum)
$(LANE_ROUTED): $(LANE)/routed.sum
	BLOCK=lrx_lane CORNER=slow STAGE=final $(OPENROAD) flow/lib/abstract.tcl 2>&1 | tee $(LANE)/routed_slow.log
	BLOCK=lrx_lane CORNER=typ STAGE=final $(OPENROAD) flow/lib/abstract.tcl 2>&1 | tee $(LANE)/routed_typ.log
	BLOCK=lrx_lane CORNER=fast STAGE=final $(OPENROAD) flow/lib/abstract.tcl 2>&1 | tee $(LANE)/routed_fast.log

# The top is routed against the routed lane's views.
groute-top: $(TOP)/6_1_groute.odb
$(TOP)/6_1_groute.sum: $(TOP)/5_2_shift.odb $(LANE_ROUTED_VIEWS) $(LIB_TCL) flow/lib/groute.tcl flow/lrx_top/setup.tcl \
		constraints/lrx_top.func.sdc FORCE
	$(call checksum)
$(TOP)/6_1_groute.odb: $(TOP)/6_1_groute.sum
	BLOCK=lrx_top $(OPENROAD) flow/lib/groute.tcl 2>&1 | tee $(TOP)/6_1_groute.log

route-top: $(TOP)/6_2_route.odb
$(TOP)/6_2_route.sum: $(TOP)/6_1_groute.odb $(LANE_ROUTED_VIEWS) $(LIB_TCL) flow/lib/route.tcl flow/lib/parasitics.tcl flow/lrx_top/setup.tcl \
		constraints/lrx_top.func.sdc FORCE
	$(call checksum)
$(TOP)/6_2_route.odb: $(TOP)/6_2_route.sum
	BLOCK=lrx_top FLOW_THREADS=$(ROUTE_THREADS) $(ROUTE) flow/lib/route.tcl 2>&1 | tee $(TOP)/6_2_route.log

# repair on the routed wires' extracted parasitics, then incremental routing, in three rounds
eco-top: $(TOP)/6_3_eco.odb
$(TOP)/6_3_eco_2.sum: $(TOP)/6_2_route.odb $(LANE_ROUTED_VIEWS) $(LIB_TCL) flow/lib/parasitics.tcl \
		flow/lib/eco.tcl flow/lrx_top/setup.tcl constraints/lrx_top.func.sdc FORCE
	$(call checksum,two rounds)
$(TOP)/6_3_eco_2.odb: $(TOP)/6_3_eco_2.sum
	BLOCK=lrx_top ECO_IN=6_2_route ECO_OUT=6_3_eco_1 FLOW_THREADS=$(ROUTE_THREADS) $(ROUTE) flow/lib/eco.tcl 2>&1 \
		| tee $(TOP)/6_3_eco_1.log
	BLOCK=lrx_top ECO_IN=6_3_eco_1 ECO_OUT=6_3_eco_2 FLOW_THREADS=$(ROUTE_THREADS) $(ROUTE) flow/lib/eco.tcl 2>&1 \
		| tee $(TOP)/6_3_eco_2.log

# The top takes a third round, which buffers weak drivers before its setup repair (flow/lib/eco_fix.tcl).
$(TOP)/6_3_eco.sum: $(TOP)/6_3_eco_2.odb $(LANE_ROUTED_VIEWS) $(LIB_TCL) flow/lib/parasitics.tcl \
		flow/lib/eco_fix.tcl flow/lrx_top/setup.tcl constraints/lrx_top.func.sdc FORCE
	$(call checksum,third round)
$(TOP)/6_3_eco.odb: $(TOP)/6_3_eco.sum
	BLOCK=lrx_top ECO_IN=6_3_eco_2 ECO_OUT=6_3_eco FLOW_THREADS=$(ROUTE_THREADS) $(ROUTE) flow/lib/eco_fix.tcl 2>&1 \
		| tee $(TOP)/6_3_eco.log

final-top: $(TOP)/final.odb
TOP_SPEFS := $(TOP)/final_slow.spef $(TOP)/final_typ.spef $(TOP)/final_fast.spef
$(TOP_SPEFS): $(TOP)/final.odb
$(TOP)/final.sum: $(TOP)/6_3_eco.odb $(LANE_ROUTED_VIEWS) $(LANE)/final.odb $(LIB_TCL) flow/lib/parasitics.tcl \
		flow/lib/final.tcl flow/lib/stream.py flow/lrx_top/setup.tcl constraints/lrx_top.func.sdc FORCE
	$(call checksum)
$(TOP)/final.odb: $(TOP)/final.sum
	BLOCK=lrx_top $(OPENROAD) flow/lib/final.tcl 2>&1 | tee $(TOP)/final.log
	$(call stream,$(TOP),lrx_top,$(KIT_LEFS) $(TOP_MACROS:%=$(KIT)/sg13g2_sram/lef/%.lef) $(abspath $(LANE_ROUTED)),\
		$(KIT_GDS) $(TOP_MACROS:%=$(KIT)/sg13g2_sram/gds/%.gds) $(LANE)/final.gds)

# checks before routing
early: early-lane early-top
early-lane: $(LANE)/4_1_global.odb
	signoff run signoff/lrx_lane.toml --early $<
early-top: $(TOP)/4_1_global.odb
	signoff run signoff/lrx_top.toml --early $<

check-floorplan: check-floorplan-lane check-floorplan-top
check-floorplan-lane: $(LANE)/4_place.odb
	BLOCK=lrx_lane STAGE=4_place $(OPENROAD) scripts/check_floorplan.tcl
check-floorplan-top: $(TOP)/4_place.odb $(LANE)/4_place.odb
	BLOCK=lrx_top STAGE=4_place $(OPENROAD) scripts/check_floorplan.tcl

# The flow's part of CI: both levels through placement, the floorplan and scan check of both, and the
# early sign-off checks of the lane's and the top's globally placed databases.
ci-flow: check-floorplan early

# Sign-off of both levels on their final databases, the lane first, because the top's check of levels
# reads the lane's verdict.
# A release passes SIGNOFF_FLAGS=--release, which compares the figures with runs/signoff.csv; the figures are
# recorded beforehand by a run with SIGNOFF_FLAGS=--record, since the command refuses both together.
SIGNOFF_FLAGS ?=
signoff: cases final-lane final-top
	@failed=0; \
	signoff run signoff/lrx_lane.toml $(SIGNOFF_FLAGS) || failed=1; \
	signoff run signoff/lrx_top.toml $(SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) checks || failed=1; \
	[ $$failed -eq 0 ]

# The block's power on the bench's workload run, with the lanes nearly idle, each level in a folder of its own.
# The top counts each lane at the lane's workload figure through power.macro_mw, which a file in build/ adds to
# the committed configuration, because sign-off takes no hardened block's figure from a partial run and reads
# no [vars] entry as a number there.
POWER_WORKLOAD := build/power_workload
.PHONY: power-workload
power-workload: $(LANE)/final.odb $(LANE_ROUTED) $(TOP)/final.odb
	signoff run signoff/lrx_lane.workload.toml --only power -j $(FLOW_THREADS) --out $(POWER_WORKLOAD)/lrx_lane
	lane_mw=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
		$(POWER_WORKLOAD)/lrx_lane/report.json); \
	printf 'include = "signoff/lrx_top.workload.toml"\npower.macro_mw.lrx_lane = %s\n' $$lane_mw \
		> $(POWER_WORKLOAD)/lrx_top.workload.toml
	signoff run $(POWER_WORKLOAD)/lrx_top.workload.toml --only power -j $(FLOW_THREADS) --out $(POWER_WORKLOAD)/lrx_top
	@python3 -c 'import json, sys; lane, top = (json.load(open(path))["figures"]["power_mw"] for path in sys.argv[1:]); \
		print(f"power-workload: block {top:.2f} mW, each lane {lane:.2f} mW, top alone {top - 4 * lane:.2f} mW")' \
		$(POWER_WORKLOAD)/lrx_lane/report.json $(POWER_WORKLOAD)/lrx_top/report.json

# The routed top's own abstract and timing views, one corner a session on that corner's SPEF, read against
# the routed lane's.
TOP_ROUTED := $(TOP)/routed/lrx_top.lef
TOP_ROUTED_VIEWS := $(TOP)/routed/lrx_top_slow.lib $(TOP)/routed/lrx_top_typ.lib $(TOP)/routed/lrx_top_fast.lib
$(TOP_ROUTED_VIEWS): $(TOP_ROUTED)
views-top: $(TOP_ROUTED)
$(TOP)/routed.sum: $(TOP)/final.odb $(TOP_SPEFS) $(LANE_ROUTED_VIEWS) $(LIB_TCL) flow/lib/abstract.tcl \
		flow/lrx_top/abstract.tcl flow/lrx_top/setup.tcl constraints/lrx_top.func.sdc FORCE
	$(call checksum)
$(TOP_ROUTED): $(TOP)/routed.sum
	BLOCK=lrx_top CORNER=slow STAGE=final $(OPENROAD) flow/lib/abstract.tcl 2>&1 | tee $(TOP)/routed_slow.log
	BLOCK=lrx_top CORNER=typ STAGE=final $(OPENROAD) flow/lib/abstract.tcl 2>&1 | tee $(TOP)/routed_typ.log
	BLOCK=lrx_top CORNER=fast STAGE=final $(OPENROAD) flow/lib/abstract.tcl 2>&1 | tee $(TOP)/routed_fast.log

# The hand-off views of both levels in build/views/LEVEL/: GDS, abstract LEF, the final netlist, and at each
# corner the Liberty (written in a session of its own), the SPEF (LEVEL_CORNER.spef) and the SDC of both modes
# (LEVEL_CORNER.MODE.sdc). The SPEFs come from one extraction with the kit's rules, and their C_UNIT carries the
# corner's capacitance factor (slow 1.12, typ 1, fast 0.88). Each SDC is written by OpenSTA from the committed
# one on the final database at its corner, with the port budgets' reference pins written out, so that it
# reads no file of the sign-off command.
VIEWS := build/views
views: $(LANE_ROUTED) $(TOP_ROUTED) $(LANE)/final.odb $(TOP)/final.odb $(LANE_SPEFS) $(TOP_SPEFS) $(LIB_TCL) \
		flow/lib/views_sdc.tcl
	rm -rf $(VIEWS)
	for level in lrx_lane lrx_top; do \
		mkdir -p $(VIEWS)/$$level; \
		cp $(FLOW)/$$level/final.gds $(VIEWS)/$$level/$$level.gds; \
		cp $(FLOW)/$$level/routed/$$level.lef $(VIEWS)/$$level/$$level.lef; \
		for corner in slow typ fast; do \
			cp $(FLOW)/$$level/routed/$${level}_$$corner.lib $(VIEWS)/$$level/$${level}_$$corner.lib; \
			cp $(FLOW)/$$level/final_$$corner.spef $(VIEWS)/$$level/$${level}_$$corner.spef; \
			for mode in func shift; do \
				BLOCK=$$level CORNER=$$corner MODE=$$mode OUT=$(VIEWS)/$$level/$${level}_$$corner.$$mode.sdc \
					$(OPENROAD) flow/lib/views_sdc.tcl > $(FLOW)/$$level/views_sdc_$${corner}_$$mode.log 2>&1 \
					|| { tail $(FLOW)/$$level/views_sdc_$${corner}_$$mode.log; exit 1; }; \
			done; \
		done; \
		cp $(FLOW)/$$level/final.v $(VIEWS)/$$level/$$level.v; \
	done
	@ls -l $(VIEWS)/*

clean-flow:
	rm -rf $(FLOW)

FORCE:

# Continuous integration: the function checks of both levels, then the flow through placement.
.PHONY: ci ci-function
ci: ci-function ci-flow
	@echo "ci: 3 passed, 0 failed"

# The lane-clock run's cases are about 10 MB, so they are generated here rather than committed.
MODEL := model/gen_cases.py model/lrx_model.py model/lane.py model/lane_dsp.py model/fitter.py model/fitter_tables.py
.PHONY: cases
cases: tests/cases/lane_clock.expect3.hex
tests/cases/lane_clock.expect3.hex: $(MODEL)
	python3 model/gen_cases.py lane_clock

# Proofs outside CI: the upper bits of the fitter's P accumulators reach no output; the fitter with its
# multiplier operands registered after their selects equals that of release 1.0; the report FIFO with its
# pop-lagged count, and that of release 1.0, each equal the FIFO before the review's finding F4; each lane
# unit with clock gates, and the lane, equal those of release 1.2 (the threshold, capture and lane as they
# stood at release 1.4); the pointer delay line equals the shift line once filled, and the threshold on shift
# lines equals that of release 1.4; the capture history likewise, and the capture on the shift history equals
# that of release 1.4. All but the first and the two pointer buffers read older commits from the
# repository's history.
.PHONY: proofs
proofs:
	@mkdir -p build
	yosys -q -c tb/lrx_fit_p_cone.tcl > build/formal_p_cone.log 2>&1 || { tail -20 build/formal_p_cone.log; exit 1; }
	yosys -q -c tb/lrx_fit_operands.tcl > build/formal_operands.log 2>&1 || { tail -20 build/formal_operands.log; exit 1; }
	yosys -q -c tb/lrx_report_fifo_count.tcl > build/formal_fifo_count.log 2>&1 \
		|| { tail -20 build/formal_fifo_count.log; exit 1; }
	GATE_REFERENCE=d30d916 yosys -q -c tb/lrx_report_fifo_count.tcl > build/formal_fifo_release.log 2>&1 \
		|| { tail -20 build/formal_fifo_release.log; exit 1; }
	MODULE=lrx_elastic yosys -q -c tb/lrx_lane_gates.tcl > build/formal_gates_elastic.log 2>&1 \
		|| { tail -20 build/formal_gates_elastic.log; exit 1; }
	MODULE=lrx_marker_align yosys -q -c tb/lrx_lane_gates.tcl > build/formal_gates_marker_align.log 2>&1 \
		|| { tail -20 build/formal_gates_marker_align.log; exit 1; }
	MODULE=lrx_threshold GATE_REFERENCE=ced73bc yosys -q -c tb/lrx_lane_gates.tcl > build/formal_gates_threshold.log 2>&1 \
		|| { tail -20 build/formal_gates_threshold.log; exit 1; }
	MODULE=lrx_capture GATE_REFERENCE=ced73bc yosys -q -c tb/lrx_lane_gates.tcl > build/formal_gates_capture.log 2>&1 \
		|| { tail -20 build/formal_gates_capture.log; exit 1; }
	MODULE=lrx_readout yosys -q -c tb/lrx_lane_gates.tcl > build/formal_gates_readout.log 2>&1 \
		|| { tail -20 build/formal_gates_readout.log; exit 1; }
	MODULE=lrx_lane GATE_REFERENCE=ced73bc yosys -q -c tb/lrx_lane_gates.tcl > build/formal_gates_lane.log 2>&1 \
		|| { tail -20 build/formal_gates_lane.log; exit 1; }
	yosys -q -c tb/lrx_delay_line.tcl > build/formal_delay_line.log 2>&1 || { tail -20 build/formal_delay_line.log; exit 1; }
	yosys -q -c tb/lrx_threshold_lines.tcl > build/formal_threshold_lines.log 2>&1 \
		|| { tail -20 build/formal_threshold_lines.log; exit 1; }
	yosys -q -c tb/lrx_capture_history.tcl > build/formal_capture_history.log 2>&1 \
		|| { tail -20 build/formal_capture_history.log; exit 1; }
	yosys -q -c tb/lrx_capture_unit.tcl > build/formal_capture_unit.log 2>&1 \
		|| { tail -20 build/formal_capture_unit.log; exit 1; }
	@echo "proofs: 14 passed"

ci-function: cases pairing deskew-random
	signoff run signoff/lrx_lane.toml --only lock,design,bench,mutants,coverage --out build/ci/lrx_lane
	signoff run signoff/lrx_top.toml --only lock,design,bench,mutants,coverage --out build/ci/lrx_top

# The deskew control's pairing cases. design.json's bench has the twelve runs that the sign-off command
# allows, so these run on a bench built here, and as an extra bench for coverage and mutants.
PAIRING_CASES := pairing_enable pairing_arm pairing_late pairing_fault pairing_twice pairing_enable_late
.PHONY: pairing
pairing:
	scripts/run_cases.sh $(PAIRING_CASES)

# The deskew control alone on random stimulus inside the pairing bounds, 2,000 seeds without LANE_ENABLE
# writes and 2,000 with them.
.PHONY: deskew-random
deskew-random:
	python3 scripts/deskew_random.py --seeds 1-2000 --enable-seeds 5001-7000 --jobs $(FLOW_THREADS)

# The README's layout pictures, from the routed databases of both levels.
KIT_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PICTURE_LEFS := $(KIT_LEF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
TOP_PICTURE_LEFS := $(PICTURE_LEFS) $(KIT_LEF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef \
	$(KIT_LEF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(abspath $(LANE_ROUTED))
LANE_PICTURE_LEFS := $(PICTURE_LEFS) $(KIT_LEF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
.PHONY: picture
picture: $(TOP)/final.odb $(LANE)/final.odb
	klayout -zz -r scripts/layout_picture.py -rd layout_def=$(TOP)/final.def -rd "lefs=$(TOP_PICTURE_LEFS)" -rd out=doc/layout_top.png
	klayout -zz -r scripts/layout_picture.py -rd layout_def=$(LANE)/final.def -rd "lefs=$(LANE_PICTURE_LEFS)" -rd out=doc/layout_lane.png

# The fitter's cells in colour on one of the top's stages, with their spread and the wire of the worst
# fitter paths in the log. It reads the stage as it stands and rebuilds nothing.
FITTER_STAGE ?= 4_place
FITTER_PICTURE ?= doc/top_fitter.png
.PHONY: picture-fitter
picture-fitter:
	BLOCK=lrx_top STAGE=$(FITTER_STAGE) MARKS=$(TOP)/fitter_picture.marks $(OPENROAD) scripts/fitter_picture.tcl \
		2>&1 | tee $(TOP)/fitter_picture.log
	klayout -zz -r scripts/fitter_picture.py -rd marks=$(TOP)/fitter_picture.marks -rd out=$(FITTER_PICTURE)

# The project's own checks, which the sign-off command does not make. They read sign-off's
# extracted parasitics, so they follow the sign-off runs; each one runs even when another fails.
OWN_CHECKS := scan_shift four_state gray_spread flat_timing clock_tree utilization spares

.PHONY: checks $(OWN_CHECKS)
checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
		scripts/$$check.sh || failed=$$((failed + 1)); \
	done; \
	echo "checks: $$(($(words $(OWN_CHECKS)) - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

$(OWN_CHECKS):
	scripts/$@.sh

# Leakage of each level at the three corners, for the integration notes; sign-off gives it at the typical
# corner only.
.PHONY: leakage
leakage:
	scripts/leakage.sh

# The hand-off views read back by OpenROAD, OpenSTA and KLayout, with their manifest in build/views/MANIFEST.txt.
.PHONY: views-check
views-check:
	scripts/views_check.sh

# Stricter antenna check of the top's GDS, outside CI (about 15 minutes). The lane's abstract has no antenna
# areas and the kit's deck counts a driver that only a higher metal joins, so neither sees the nets across the
# lanes' edges. The copy of the deck, made at each run, counts a layer's metal for as long as no diode or driver
# is joined at or below it. The edits are checked on the copy, because a deck that no longer matches them would
# pass the top as the kit's does, and KLayout's log is searched for errors, because it exits with status 0 when
# it cannot write the report. ANTENNA_GDS, with ANTENNA_DEF that it was streamed from, checks another GDS.
ANTENNA := build/antenna
ANTENNA_GDS ?= $(TOP)/final.gds
ANTENNA_DEF ?= $(TOP)/final.def
ANTENNA_OUT ?= $(ANTENNA)/lrx_top
KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
.PHONY: antenna-strict
antenna-strict: $(TOP)/final.odb $(LANE)/final.odb $(LANE_ROUTED)
	@mkdir -p $(ANTENNA_OUT)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $(KIT_DECKS)/antenna.drc > $(ANTENNA_OUT)/strict.drc
	@grep -q "put('has_diode', 0)" $(ANTENNA_OUT)/strict.drc && grep -q '"d" => diode, var =>' $(ANTENNA_OUT)/strict.drc \
		&& grep -q 'area(d) > 0.16 ? 0 : area(#{var})' $(ANTENNA_OUT)/strict.drc \
		|| { echo "antenna_strict: FAIL, the kit's antenna deck no longer takes the edits"; exit 1; }
	rm -f $(ANTENNA_OUT)/antenna.lyrdb
	nice klayout -b -r $(ANTENNA_OUT)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=lrx_top \
		-rd report=$(abspath $(ANTENNA_OUT))/antenna.lyrdb -rd threads=$(FLOW_THREADS) > $(ANTENNA_OUT)/antenna.log 2>&1 \
		|| { tail $(ANTENNA_OUT)/antenna.log; echo "antenna_strict: FAIL, the deck stopped"; exit 1; }
	@! grep -A3 '^ERROR' $(ANTENNA_OUT)/antenna.log || { echo "antenna_strict: FAIL, the deck stopped"; exit 1; }
	python3 scripts/antenna_strict.py --report $(ANTENNA_OUT)/antenna.lyrdb --def $(ANTENNA_DEF) \
		--partition lrx_lane=$(LANE)/final.def --lef $(KIT_LEFS) \
		$(TOP_MACROS:%=$(KIT)/sg13g2_sram/lef/%.lef) $(LANE_MACROS:%=$(KIT)/sg13g2_sram/lef/%.lef) $(LANE_ROUTED) \
		--gds $(KIT_GDS) $(TOP_MACROS:%=$(KIT)/sg13g2_sram/gds/%.gds) $(LANE_MACROS:%=$(KIT)/sg13g2_sram/gds/%.gds) \
		| tee $(ANTENNA_OUT)/antenna_strict.rpt

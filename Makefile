FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

# Flow work folder
WORK ?= build/rustaq_rc
RESULTS := $(WORK)/results/asap7/rustaq_rc/base
STAMPS := $(WORK)/stamps
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan global-place place cts route final signoff layout-picture
.PHONY: check-placed check-floorplan early ci-flow FORCE

# Stage inputs
# Each stage reruns only when the content of its inputs changes: a stamp holds their
# checksums and is rewritten only when one differs. ORFS's do- targets then run the steps
# without looking at file times.
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_INPUTS := $(RTL_FILES) constraints/func.sdc flow/config.mk flow/synth.tcl
FLOORPLAN_INPUTS := flow/config.mk flow/setup.tcl flow/scan.tcl flow/floorplan.tcl flow/pdn.tcl
GLOBAL_PLACE_INPUTS := flow/config.mk flow/setup.tcl flow/global_place.tcl flow/spares.tcl flow/scan_stitch.tcl
DETAIL_PLACE_INPUTS := flow/config.mk flow/setup.tcl flow/detail_place.tcl
CTS_INPUTS := flow/config.mk flow/setup.tcl flow/clock.tcl flow/clock_repair.tcl constraints/func.sdc
ROUTE_INPUTS := flow/config.mk flow/setup.tcl
FINAL_INPUTS := flow/config.mk flow/setup.tcl flow/final.tcl

define stage_stamp
$(STAMPS)/$(1).sum: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call stage_stamp,synth,$(SYNTH_INPUTS)))
$(eval $(call stage_stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call stage_stamp,global_place,$(GLOBAL_PLACE_INPUTS)))
$(eval $(call stage_stamp,detail_place,$(DETAIL_PLACE_INPUTS)))
$(eval $(call stage_stamp,cts,$(CTS_INPUTS)))
$(eval $(call stage_stamp,route,$(ROUTE_INPUTS)))
$(eval $(call stage_stamp,final,$(FINAL_INPUTS)))

# Stages, each saving its databases under $(RESULTS)
# 1_synth.v is the synthesized netlist under the name that sign-off reads.
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sum
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sum
	$(ORFS) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/global_place.sum
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Setup repair after legalization (ORFS's 3_6 step), whose database becomes 3_place.odb
$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb $(STAMPS)/detail_place.sum
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb

# Clock trees with timing repair, then global and detailed routing with filler cells
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sum
	$(ORFS) do-4_1_cts do-4_cts

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sum
	$(ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, extraction and report, then the GDS
$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(STAMPS)/final.sum
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
global-place: $(RESULTS)/3_3_place_gp.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds

# Sign-off of the final layout, into build/signoff/rustaq_rc
signoff: final
	signoff run signoff/rustaq_rc.toml

# Layout picture from the GDS
PICTURE ?= $(WORK)/layout.png
layout-picture: $(RESULTS)/6_final.gds
	klayout -zz -r scripts/layout_picture.py -rd gds=$< -rd out=$(PICTURE)

# Checks of a placed database (detailed placement unless PLACED names another)
PLACED ?= $(RESULTS)/3_place.odb
LIB_FILES = $(shell $(ORFS) print-LIB_FILES | sed -n 's/^LIB_FILES: //p')

check-placed:
	ODB=$(PLACED) MODE=func LIB_FILES="$(LIB_FILES)" openroad -no_init -exit scripts/check_placed.tcl
	ODB=$(PLACED) MODE=shift PHYSICAL=0 LIB_FILES="$(LIB_FILES)" openroad -no_init -exit scripts/check_placed.tcl

check-floorplan:
	openroad -python -exit scripts/check_floorplan.py $(RESULTS)/2_1_floorplan.odb $(PLACED)

early:
	signoff run signoff/rustaq_rc.toml --early $(PLACED)

# CI: through global placement, then the checks on that database
ci-flow: global-place
	$(MAKE) --no-print-directory check-placed check-floorplan early PLACED=$(RESULTS)/3_3_place_gp.odb

# Verification
.PHONY: ci cases unit-sizes model-test

ci:
	bash scripts/ci.sh

cases:
	python3 model/gen_cases.py

model-test:
	/usr/bin/python3 -m pytest -q tests/model

# Cells, flip-flops and area by unit, at the RTL's NUM_QP unless given
UNIT_NUM_QP ?= 3
unit-sizes:
	yosys -q -c scripts/unit_sizes.tcl -- $(UNIT_NUM_QP)
	python3 scripts/unit_sizes.py build/unit_sizes_$(UNIT_NUM_QP).txt

FLOW_HOME ?= /opt/orfs/flow
# Runs repeat exactly only at one thread count, so the count is pinned. Twelve threads
# peaked at 44 GB in an ECO round's detailed routing, the most that this 47 GB machine holds.
NUM_CORES ?= 12

# The stages that route run with jemalloc in place of glibc's allocator. On r16's ECO round 5
# (34 nets, the rest held, 8 threads) it took 443 s against 635 s, with the same violations
# after every pass and the same peak memory (run r21's record).
JEMALLOC ?= /lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTER_ENV = $(if $(wildcard $(JEMALLOC)),LD_PRELOAD=$(JEMALLOC),$(error $(JEMALLOC) is missing (Debian: libjemalloc2)))

# Flow work folder
WORK ?= build/rustaq_rc
RESULTS := $(WORK)/results/asap7/rustaq_rc/base
STAMPS := $(WORK)/stamps
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan global-place place cts route eco final views signoff own-checks layout-picture
.PHONY: database-picture
.PHONY: layout-xor
.PHONY: check-final scan-shift xcheck idle-power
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
CTS_INPUTS := flow/config.mk flow/setup.tcl flow/clock.tcl flow/clock_repair.tcl flow/clock_balance.tcl constraints/func.sdc
ROUTE_INPUTS := flow/config.mk flow/setup.tcl flow/global_route.tcl
ECO_INPUTS := flow/config.mk flow/setup.tcl flow/eco.tcl flow/eco_steps.tcl flow/eco_drc.tcl flow/eco_drc_repair.tcl flow/eco_access_pins.txt flow/eco_supplies.tcl flow/extract.tcl flow/extraction.tcl flow/unique_names.tcl flow/clock_balance.tcl constraints/func.sdc
ECO_PORT_SLEW_INPUTS := flow/config.mk flow/setup.tcl flow/eco_port_slew.tcl flow/eco_steps.tcl flow/eco_drc.tcl flow/eco_drc_repair.tcl flow/extract.tcl flow/extraction.tcl flow/unique_names.tcl flow/clock_balance.tcl constraints/func.sdc
FINAL_INPUTS := flow/config.mk flow/setup.tcl flow/final.tcl
VIEWS_INPUTS := flow/config.mk flow/views.tcl flow/sdc_view.tcl flow/extract.tcl flow/extraction.tcl flow/unique_names.tcl \
	constraints/func.sdc constraints/shift.sdc scripts/check_sdc_view.tcl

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
$(eval $(call stage_stamp,eco,$(ECO_INPUTS)))
$(eval $(call stage_stamp,eco_port_slew,$(ECO_PORT_SLEW_INPUTS)))
$(eval $(call stage_stamp,final,$(FINAL_INPUTS)))
$(eval $(call stage_stamp,views,$(VIEWS_INPUTS)))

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
	$(ORFS) PRE_GLOBAL_ROUTE_TCL=$(abspath flow/global_route.tcl) do-5_1_grt
	$(ROUTER_ENV) $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Timing ECO on the routed database, written where ORFS's fill step would put its database.
# It runs in four rounds of flow/eco.tcl, each on the routed result of the one before:
# 5_route.odb into 5_4_eco.odb, then 5_5_eco.odb, 5_6_eco.odb and 5_7_eco.odb, and a fifth
# round of its own (below) into 6_1_fill.odb. Each round
# judges the earlier rounds' clock and hold buffers on their routed wires. Rounds 1 and 2
# also put register clock pins over the slew bar onto buffers of their own, rounds 3 and 4
# make no clock edit, so that the hold repair sees every clock wire routed. A round that changes
# nothing skips detailed routing. ECO_SCRIPT=flow/eco_supplies.tcl
# only connects the fillers' supplies of 5_route.odb (run r09).
ECO_SCRIPT ?= flow/eco.tcl
# Each round extracts its input in a process of its own first (extract.tcl). Where the
# detailed router stops for a pin without an access point (DRT-1231), the round runs again, at
# most three times in all, with the failed attempts' logs, whose pins' nets it routes anew.
# Pins that earlier runs met so are listed in flow/eco_access_pins.txt, and their nets are
# routed anew from the first attempt.
ECO_LOGS = $(WORK)/logs/asap7/rustaq_rc/base
EXTRACT = $(ORFS) run RUN_SCRIPT=$(abspath flow/extract.tcl)
# Region check of a round's routed nets (flow/eco_drc.tcl), the output and then the input in a
# process each, since the routing session still holds the other nets as fixed metal and sees
# no marker against them. New markers get a further route of the last pass's nets together
# with the held nets that they name (flow/eco_drc_repair.tcl), and a further check, at most
# ECO_DRC_PASSES checks in all; the last must find no new marker. On r17's round 5 the second
# route cleared the first check's markers and made two new corners against other held nets
# (run r20). On r21's round 1 the new markers fell from 8 to 3 to 1 over three checks, each
# pass taking about 20 minutes, so a round gets five.
# A database that fails is moved aside to STEM_drc_failed.odb, so that make does not take it.
ECO_REPORTS = $(WORK)/reports/asap7/rustaq_rc/base
ECO_DRC_PASSES ?= 5
ECO_DRC = $(ROUTER_ENV) $(ORFS) run RUN_SCRIPT=$(abspath flow/eco_drc.tcl) ECO_DRC_PASSES=$(ECO_DRC_PASSES)
# eco_drc input output stem
define eco_drc
	rm -rf $(ECO_REPORTS)/$(3)_drc_regions $(ECO_REPORTS)/$(3)_drc_routed_nets*.txt $(RESULTS)/$(3)_drc_failed.odb
	if [ ! -s $(ECO_REPORTS)/$(3)_routed_nets.txt ]; then echo "ECO $(3): nothing routed, no region check"; exit 0; fi; \
	pass=1; \
	while $(ECO_DRC) RUN_LOG_NAME_STEM=$(3)_drc_after$$pass ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_STEM=$(3) \
			ECO_DRC_SIDE=after ECO_DRC_PASS=$$pass \
		&& $(ECO_DRC) RUN_LOG_NAME_STEM=$(3)_drc_before$$pass ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_STEM=$(3) \
			ECO_DRC_SIDE=before ECO_DRC_PASS=$$pass; do \
		pass=$$((pass + 1)); \
		test -f $(ECO_REPORTS)/$(3)_drc_routed_nets$$pass.txt || exit 0; \
		$(ROUTER_ENV) $(ORFS) run RUN_SCRIPT=$(abspath flow/eco_drc_repair.tcl) RUN_LOG_NAME_STEM=$(3)_drc_repair$$pass \
			ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_STEM=$(3) ECO_DRC_PASS=$$pass || break; \
	done; \
	mv $(RESULTS)/$(2) $(RESULTS)/$(3)_drc_failed.odb; exit 1
endef
# eco_round input output stem clock_edits [previous stem]
# A round whose previous round routed nothing would make the same edits on the same database,
# so it copies that database instead (rounds 2 to 4, each with no more clock edits than the
# one before).
define eco_round
	rm -f $(RESULTS)/$(2) $(ECO_REPORTS)/$(3)_routed_nets.txt
	if [ -n "$(5)" ] && [ -f $(ECO_REPORTS)/$(5)_routed_nets.txt ] && [ ! -s $(ECO_REPORTS)/$(5)_routed_nets.txt ]; then \
		echo "ECO round $(3): round $(5) routed nothing, so $(1) is taken as it is"; \
		cp $(RESULTS)/$(1) $(RESULTS)/$(2); \
		cp $(RESULTS)/5_route.sdc $(RESULTS)/$(basename $(2)).sdc; \
		: > $(ECO_REPORTS)/$(3)_routed_nets.txt; \
	fi
	test -f $(RESULTS)/$(2) || $(EXTRACT) RUN_LOG_NAME_STEM=$(3)_extract \
		EXTRACT_DATABASE=$(abspath $(RESULTS)/$(1)) EXTRACT_SPEF=$(abspath $(RESULTS)/$(3)_before.spef)
	rm -f $(ECO_LOGS)/$(3)_attempt*.log
	test -f $(RESULTS)/$(2) || for attempt in 1 2 3; do \
		logs=$$(ls $(abspath $(ECO_LOGS))/$(3)_attempt*.log 2>/dev/null | tr '\n' ' '); \
		if $(ROUTER_ENV) $(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=$(3) \
			ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_STEM=$(3) ECO_CLOCK_EDITS=$(4) ECO_ACCESS_LOGS="$$logs"; then break; fi; \
		grep -q 'DRT-1231' $(ECO_LOGS)/$(3).log || exit 1; \
		cp $(ECO_LOGS)/$(3).log $(ECO_LOGS)/$(3)_attempt$$attempt.log; \
	done
	test -f $(RESULTS)/$(2)
	$(call eco_drc,$(1),$(2),$(3))
endef
ifeq ($(ECO_SCRIPT),flow/eco.tcl)
$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_route.odb $(STAMPS)/eco.sum
	$(call eco_round,5_route.odb,5_4_eco.odb,5_4_eco,1)

$(RESULTS)/5_5_eco.odb: $(RESULTS)/5_4_eco.odb
	$(call eco_round,5_4_eco.odb,5_5_eco.odb,5_5_eco,1,5_4_eco)

$(RESULTS)/5_6_eco.odb: $(RESULTS)/5_5_eco.odb
	$(call eco_round,5_5_eco.odb,5_6_eco.odb,5_6_eco,0,5_5_eco)

$(RESULTS)/5_7_eco.odb: $(RESULTS)/5_6_eco.odb
	$(call eco_round,5_6_eco.odb,5_7_eco.odb,5_7_eco,0,5_6_eco)

# Round 5 (flow/eco_port_slew.tcl) puts port registers whose clock pins are over the slew
# bar, which flow/eco.tcl leaves out, onto buffers of their own, repairs hold and routes again.
$(RESULTS)/6_1_fill.odb: $(RESULTS)/5_7_eco.odb $(STAMPS)/eco_port_slew.sum
	rm -f $@ $(ECO_REPORTS)/5_8_eco_routed_nets.txt
	$(EXTRACT) RUN_LOG_NAME_STEM=5_8_eco_extract \
		EXTRACT_DATABASE=$(abspath $(RESULTS)/5_7_eco.odb) EXTRACT_SPEF=$(abspath $(RESULTS)/5_8_eco_before.spef)
	$(ROUTER_ENV) $(ORFS) run RUN_SCRIPT=$(abspath flow/eco_port_slew.tcl) RUN_LOG_NAME_STEM=5_8_eco \
		ECO_INPUT=5_7_eco.odb ECO_OUTPUT=6_1_fill.odb ECO_STEM=5_8_eco
	test -f $@
	$(call eco_drc,5_7_eco.odb,6_1_fill.odb,5_8_eco)
else
$(RESULTS)/6_1_fill.odb: $(RESULTS)/5_route.odb $(STAMPS)/eco.sum
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(abspath $(ECO_SCRIPT)) RUN_LOG_NAME_STEM=5_4_eco
	test -f $@
endif

# Final database, extraction and report, then the GDS
$(RESULTS)/6_final.gds: $(RESULTS)/6_1_fill.odb $(STAMPS)/final.sum
	$(ORFS) do-6_final.sdc do-6_report do-gds

# Hand-off views of one revision (FLOW_VARIANT=base or respin) in $(WORK)/views/$(FLOW_VARIANT): GDS,
# abstract, timing models at SS and FF, netlist, SPEF for each corner, SDC for each mode and
# corner and the spare-cell map. The respin's results come from make respin.
FLOW_VARIANT ?= base
VIEW_RESULTS = $(WORK)/results/asap7/rustaq_rc/$(FLOW_VARIANT)
VIEWS = $(WORK)/views/$(FLOW_VARIANT)
VIEW_RUN = $(ORFS) FLOW_VARIANT=$(FLOW_VARIANT) run RUN_SCRIPT=$(abspath flow/views.tcl) \
	VIEW_DIR=$(abspath $(VIEWS)) VIEW_SDC=$(abspath $(VIEW_RESULTS))/7_views.sdc
SDC_VIEW_RUN = $(ORFS) FLOW_VARIANT=$(FLOW_VARIANT) run RUN_SCRIPT=$(abspath flow/sdc_view.tcl) \
	VIEW_DIR=$(abspath $(VIEWS))
$(VIEWS)/rustaq_rc.lef: $(VIEW_RESULTS)/6_final.gds $(STAMPS)/views.sum
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)

# The timing models are written from the functional constraints without their driving
# cells: write_timing_model counts a port's driving cell into every arc from it, the clock
# port's too, and the chip's own driver would then be counted twice.
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' constraints/func.sdc > $(VIEW_RESULTS)/7_views.sdc
	! grep -n 'set_driving_cell' $(VIEW_RESULTS)/7_views.sdc
	! cmp -s constraints/func.sdc $(VIEW_RESULTS)/7_views.sdc

# ASAP7 has one set of extraction rules, so the SS and FF parasitics are one extraction.
	$(EXTRACT) FLOW_VARIANT=$(FLOW_VARIANT) RUN_LOG_NAME_STEM=7_views_extract \
		EXTRACT_DATABASE=$(abspath $(VIEW_RESULTS)/6_final.odb) EXTRACT_SPEF=$(abspath $(VIEWS))/rustaq_rc_slow.spef
	cp $(VIEWS)/rustaq_rc_slow.spef $(VIEWS)/rustaq_rc_fast.spef

# SDC views, each then read alone
	$(MAKE) --no-print-directory sdc-views check-sdc-views FLOW_VARIANT=$(FLOW_VARIANT)

# Timing models, one session a corner
	$(VIEW_RUN) RUN_LOG_NAME_STEM=7_views_slow VIEW_CORNER=slow
	$(VIEW_RUN) RUN_LOG_NAME_STEM=7_views_fast VIEW_CORNER=fast

	cp $(VIEW_RESULTS)/6_final.gds $(VIEW_RESULTS)/6_final.v $(VIEWS)/
	openroad -python -exit scripts/spare_map.py $(RESULTS)/6_final.odb $(VIEWS)/spare_map.csv \
		$(if $(filter-out base,$(FLOW_VARIANT)),$(VIEW_RESULTS)/6_final.odb)
	test -f $(VIEWS)/rustaq_rc_slow.lib -a -f $(VIEWS)/rustaq_rc_fast.lib -a -f $@

# SDC views of the final layout, one session for each mode and corner (flow/sdc_view.tcl), with
# the SPEF of make views
.PHONY: sdc-views check-sdc-views
sdc-views:
	for mode in func shift; do for corner in slow fast; do \
		$(SDC_VIEW_RUN) RUN_LOG_NAME_STEM=7_views_sdc_$${mode}_$$corner VIEW_MODE=$$mode VIEW_CORNER=$$corner || exit 1; \
	done; done

# Each SDC view read by OpenSTA in a session of its own, with its corner's Liberty (from the
# name's _slow or _fast) and the netlist, and no sign-off library. Any error or warning fails.
SDC_VIEWS ?= $(foreach mode,func shift,$(foreach corner,slow fast,$(VIEWS)/rustaq_rc_$(mode)_$(corner).sdc))
SDC_VIEW_NETLIST ?= $(VIEW_RESULTS)/6_final.v
SDC_VIEW_SLOW_LIBS = $(shell $(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
SDC_VIEW_FAST_LIBS = $(shell $(ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')
check-sdc-views:
	status=0; \
	for view in $(SDC_VIEWS); do \
		case $$view in \
			*_slow.sdc) libraries="$(SDC_VIEW_SLOW_LIBS)" ;; \
			*_fast.sdc) libraries="$(SDC_VIEW_FAST_LIBS)" ;; \
			*) echo "SDC VIEW FAIL: $$view names no corner"; status=1; continue ;; \
		esac; \
		SDC=$$view NETLIST=$(SDC_VIEW_NETLIST) LIB_FILES="$$libraries" \
			sta -no_init -no_splash -exit scripts/check_sdc_view.tcl || status=1; \
	done; \
	exit $$status

# Layout XOR of the respin against the base: it passes only when every difference lies on V1
# and above. XOR_PICTURE names a PNG of where the layers differ.
BASE_GDS ?= $(RESULTS)/6_final.gds
RESPIN_GDS ?= $(WORK)/results/asap7/rustaq_rc/respin/6_final.gds
PYTHON_EXE ?= python3
XOR_THREADS ?= 2
layout-xor:
	$(PYTHON_EXE) scripts/layout_xor.py $(BASE_GDS) $(RESPIN_GDS) \
		--platform $(FLOW_HOME)/platforms/asap7 --threads $(XOR_THREADS) $(if $(XOR_PICTURE),--picture $(XOR_PICTURE))

# Respin tree: the tracked files with the respin's patches (eco/rustaq_rc_b/*.patch, in name
# order) applied, so that the base's sources stay as they are
RESPIN_TREE ?= build/rustaq_rc_b/tree
RESPIN_PATCHES := $(sort $(wildcard eco/rustaq_rc_b/*.patch))
.PHONY: respin-tree
respin-tree:
	rm -rf $(RESPIN_TREE)
	mkdir -p $(RESPIN_TREE)
	git ls-files -z | xargs -0 cp --parents -t $(RESPIN_TREE)
	test -n "$(RESPIN_PATCHES)"
	for patch in $(RESPIN_PATCHES); do patch -p1 --batch --forward --quiet -d $(RESPIN_TREE) < $$patch || exit 1; done
	python3 scripts/respin_design.py $(RESPIN_TREE) $(dir $(RESPIN_TREE))design.json

# Metal-only respin rustaq_rc_b, as FLOW_VARIANT=respin beside the base's results
# The base's final database and constraints are copied in (from BASE_RESULTS, the base's own
# results unless named), extracted in a process of their own. flow/respin.py runs
# flow/respin.tcl, which makes both changes from spare cells and chooses an access point for
# each pin on a changed net, creates those points, and runs flow/respin_route.tcl, which routes
# the changed nets on them and writes 6_1_fill.odb, from which the stock final report and GDS
# steps run.
BASE_RESULTS ?= $(RESULTS)
RESPIN_RESULTS := $(WORK)/results/asap7/rustaq_rc/respin
RESPIN_ORFS = $(ORFS) FLOW_VARIANT=respin
RESPIN_EXTRACT_INPUTS := flow/config.mk flow/setup.tcl flow/extract.tcl flow/extraction.tcl flow/unique_names.tcl
RESPIN_INPUTS := flow/config.mk flow/setup.tcl flow/respin.tcl flow/respin.py flow/respin_route.tcl flow/eco_steps.tcl flow/eco_drc.tcl flow/extraction.tcl \
	flow/unique_names.tcl constraints/func.sdc
$(eval $(call stage_stamp,respin_extract,$(RESPIN_EXTRACT_INPUTS)))
$(eval $(call stage_stamp,respin,$(RESPIN_INPUTS)))
$(eval $(call stage_stamp,respin_synth,$(SYNTH_INPUTS) $(RESPIN_PATCHES)))

$(RESPIN_RESULTS)/base.odb: $(BASE_RESULTS)/6_final.gds
	mkdir -p $(RESPIN_RESULTS)
	cp $(BASE_RESULTS)/6_final.odb $@
	cp $(BASE_RESULTS)/6_final.sdc $(RESPIN_RESULTS)/5_route.sdc

$(RESPIN_RESULTS)/base.spef: $(RESPIN_RESULTS)/base.odb $(STAMPS)/respin_extract.sum
	$(EXTRACT) FLOW_VARIANT=respin RUN_LOG_NAME_STEM=5_9_respin_extract \
		EXTRACT_DATABASE=$(abspath $<) EXTRACT_SPEF=$(abspath $@)

# The route is then checked around the routed nets against the base, the output and the input
# each in a process of their own (flow/eco_drc.tcl), since the routing session sees the held nets
# as fixed metal. As in an ECO round, new markers start a further pass, which makes the change
# again on the base and routes the last pass's nets together with the held nets that the markers
# name, each on its base VIA12s, and then a further check. The last of RESPIN_DRC_PASSES checks
# must find none. A database that fails is moved aside to respin_drc_failed.odb.
RESPIN_REPORTS := $(WORK)/reports/asap7/rustaq_rc/respin
RESPIN_DRC_PASSES ?= 5
RESPIN_ROUTE = $(ROUTER_ENV) $(RESPIN_ORFS) run RUN_SCRIPT=$(abspath flow/respin.py) RESPIN_INPUT=base.odb ECO_STEM=respin
RESPIN_DRC = $(ROUTER_ENV) $(RESPIN_ORFS) run RUN_SCRIPT=$(abspath flow/eco_drc.tcl) ECO_INPUT=base.odb ECO_OUTPUT=6_1_fill.odb \
	ECO_STEM=respin ECO_DRC_PASSES=$(RESPIN_DRC_PASSES)
$(RESPIN_RESULTS)/6_1_fill.odb: $(RESPIN_RESULTS)/base.spef $(STAMPS)/respin.sum
	rm -rf $@ $(RESPIN_RESULTS)/respin_drc_failed.odb $(RESPIN_REPORTS)/respin_*routed_nets*.txt $(RESPIN_REPORTS)/respin_drc_*
	pass=1; \
	while $(RESPIN_ROUTE) RUN_LOG_NAME_STEM=5_9_respin_route$$pass RESPIN_PASS=$$pass \
		&& $(RESPIN_DRC) RUN_LOG_NAME_STEM=5_9_respin_drc_after$$pass ECO_DRC_SIDE=after ECO_DRC_PASS=$$pass \
		&& $(RESPIN_DRC) RUN_LOG_NAME_STEM=5_9_respin_drc_before$$pass ECO_DRC_SIDE=before ECO_DRC_PASS=$$pass; do \
		pass=$$((pass + 1)); \
		test -f $(RESPIN_REPORTS)/respin_drc_routed_nets$$pass.txt || exit 0; \
	done; \
	test ! -f $@ || mv $@ $(RESPIN_RESULTS)/respin_drc_failed.odb; exit 1

$(RESPIN_RESULTS)/6_final.gds: $(RESPIN_RESULTS)/6_1_fill.odb $(STAMPS)/final.sum
	$(RESPIN_ORFS) do-6_final.sdc do-6_report do-gds

# The patched tree is synthesized in a work folder of its own, whose netlist sign-off reads.
RESPIN_SYNTH_WORK := build/rustaq_rc_b
RESPIN_SYNTH := $(RESPIN_SYNTH_WORK)/results/asap7/rustaq_rc/base/1_synth.v
$(RESPIN_SYNTH): $(STAMPS)/respin_synth.sum
	$(MAKE) --no-print-directory respin-tree
	$(ORFS) WORK_HOME=$(RESPIN_SYNTH_WORK) DESIGN_CONFIG=$(RESPIN_TREE)/flow/config.mk \
		do-yosys-canonicalize do-yosys
	cp $(dir $@)1_2_yosys.v $@

.PHONY: respin respin-final respin-synth respin-dry-run respin-signoff
respin: $(RESPIN_RESULTS)/6_1_fill.odb
respin-final: $(RESPIN_RESULTS)/6_final.gds
respin-synth: $(RESPIN_SYNTH)

# The changes and the global route of the changed nets, timed with those nets on global-route
# estimates and the rest on the base's extraction. Only respin_dry.odb, with the changed nets
# unrouted, is written, for equivalence.
respin-dry-run: $(RESPIN_RESULTS)/base.spef $(STAMPS)/respin.sum
	$(RESPIN_ORFS) run RUN_SCRIPT=$(abspath flow/respin.tcl) RUN_LOG_NAME_STEM=5_9_respin_dry \
		RESPIN_INPUT=base.odb RESPIN_DRY_RUN=1

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
global-place: $(RESULTS)/3_3_place_gp.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
eco: $(RESULTS)/6_1_fill.odb
final: $(RESULTS)/6_final.gds
views: $(VIEWS)/rustaq_rc.lef

# Sign-off of both revisions. The base's final layout goes to sign-off (into
# build/signoff/rustaq_rc) and the project's own checks, then the respin is built on it and
# goes through the layout XOR, sign-off (build/signoff/rustaq_rc_b) and the same own checks.
# Each step runs to the end whatever the others give, and any failure fails the target.
# SIGNOFF_ARGS=--record renews both revisions' rows of runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: final views
	status=0; \
	signoff run signoff/rustaq_rc.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	$(MAKE) --no-print-directory respin-signoff || status=1; \
	exit $$status

RESPIN_CHECKS = FINAL_ODB=$(RESPIN_RESULTS)/6_final.odb FINAL_NETLIST=$(RESPIN_RESULTS)/6_final.v \
	SPEF=$(RESPIN_RESULTS)/6_final.spef
respin-signoff: respin-final respin-synth
	$(MAKE) --no-print-directory views FLOW_VARIANT=respin
	status=0; \
	$(MAKE) --no-print-directory layout-xor || status=1; \
	signoff run signoff/rustaq_rc_b.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k own-checks $(RESPIN_CHECKS) || status=1; \
	exit $$status

FINAL_ODB := $(RESULTS)/6_final.odb
FINAL_NETLIST := $(RESULTS)/6_final.v
own-checks: check-final scan-shift xcheck idle-power

# Floorplan, scan, spare and threshold-voltage targets on the final layout
check-final:
	openroad -python -exit scripts/check_floorplan.py $(RESULTS)/2_1_floorplan.odb $(FINAL_ODB)

# Gate-level scan shift and four-state reset runs, on the final netlist unless NETLIST names another
scan-shift: NETLIST ?= $(FINAL_NETLIST)
scan-shift:
	python3 scripts/scan_shift.py $(NETLIST)

xcheck: NETLIST ?= $(FINAL_NETLIST)
xcheck:
	python3 scripts/xcheck.py $(NETLIST)

# Idle against full-load standard-cell power, on the final netlist and SPEF unless named
idle-power: NETLIST ?= $(FINAL_NETLIST)
idle-power: SPEF ?= $(RESULTS)/6_final.spef
idle-power:
	python3 scripts/idle_power.py $(NETLIST) $(if $(SPEF),--spef $(SPEF))

# Layout picture from the GDS
PICTURE ?= $(WORK)/layout.png
layout-picture: $(RESULTS)/6_final.gds
	klayout -zz -r scripts/layout_picture.py -rd gds=$< -rd out=$(PICTURE)

# Layout picture of a database that has no GDS yet (a run that stopped before the final
# stage): its DEF is streamed by the flow's own GDS step in a work folder of its own, so that
# no stage's files change
PICTURE_DATABASE ?= $(RESULTS)/5_route.odb
PICTURE_WORK ?= $(WORK)/picture
PICTURE_RESULTS = $(PICTURE_WORK)/results/asap7/rustaq_rc/base
database-picture:
	rm -rf $(PICTURE_WORK)
	mkdir -p $(PICTURE_RESULTS)
	$(ORFS) WORK_HOME=$(PICTURE_WORK) run RUN_SCRIPT=$(abspath scripts/write_def.tcl) \
		RUN_LOG_NAME_STEM=picture_def PICTURE_ODB=$(abspath $(PICTURE_DATABASE)) \
		PICTURE_DEF=$(abspath $(PICTURE_RESULTS))/6_final.def
	$(ORFS) WORK_HOME=$(PICTURE_WORK) do-gds
	klayout -zz -r scripts/layout_picture.py -rd gds=$(PICTURE_RESULTS)/6_final.gds -rd out=$(PICTURE)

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
.PHONY: ci cases unit-sizes model-test bench-num-qp6

ci:
	bash scripts/ci.sh

cases:
	python3 model/gen_cases.py

model-test:
	/usr/bin/python3 -m pytest -q tests/model

# The testbench at NUM_QP = 6, which sign-off cannot build because its bench keeps the RTL's
# parameters. It runs the feedback_phase case, whose words do not depend on NUM_QP. The bench's
# exit code is 0 whatever it finds, so the run passes only on a BENCH PASS line with no failure.
BENCH_NUM_QP6 := build/bench_num_qp6
bench-num-qp6:
	rm -rf $(BENCH_NUM_QP6)
	mkdir -p $(BENCH_NUM_QP6)
	verilator --binary --timing -Wno-fatal -j 4 +define+RUSTAQ_NUM_QP=6 -Irtl $(RTL_FILES) tb/models/*.v \
		$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/rustaq_rc_tb.sv \
		--top-module rustaq_rc_tb -Mdir $(BENCH_NUM_QP6)/obj -o bench > $(BENCH_NUM_QP6)/build.log 2>&1 \
		|| { tail -n 20 $(BENCH_NUM_QP6)/build.log; echo "BENCH FAIL build at NUM_QP 6"; exit 1; }
	$(BENCH_NUM_QP6)/obj/bench +test=feedback_phase > $(BENCH_NUM_QP6)/run.log 2>&1; \
	status=$$?; \
	grep -E '^BENCH|^RUN|%Error' $(BENCH_NUM_QP6)/run.log | tail -n 14; \
	test $$status -eq 0 && grep -qx 'BENCH PASS' $(BENCH_NUM_QP6)/run.log \
		&& ! grep -qE '^BENCH FAIL|%Error' $(BENCH_NUM_QP6)/run.log

# Cells, flip-flops and area by unit, at the RTL's NUM_QP unless given
UNIT_NUM_QP ?= 3
unit-sizes:
	yosys -q -c scripts/unit_sizes.tcl -- $(UNIT_NUM_QP)
	python3 scripts/unit_sizes.py build/unit_sizes_$(UNIT_NUM_QP).txt

ILEX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= /usr/local/bin/openroad
SIGNOFF ?= signoff

# Threads of one synthesis or layout job. Fixed, so that runs repeat. Routing has a count of its own for each
# level, since the router's result follows its thread count.
SYNTH_THREADS ?= 3
PNR_THREADS ?= 3
ROUTE_THREADS_ilex_bank := 6
ROUTE_THREADS_ilex_snoop := 4
ROUTE_THREADS_ilex_dir := 8

# Files that only the routing stages read. The floorplan key leaves them out.
ROUTE_FILES := $(ILEX_ROOT)/flow/common/route.mk $(wildcard $(ILEX_ROOT)/flow/common/route_*.tcl) \
	$(ILEX_ROOT)/tools/hooks/route_repair.tcl

# The router's own repair on extracted parasitics, between detailed routing and the fillers.
ROUTE_HOOKS := POST_DETAIL_ROUTE_TCL=$(ILEX_ROOT)/tools/hooks/route_repair.tcl

LEVELS ?= ilex_bank ilex_snoop

# INPUT KEYS
# A stage's key file holds the hash of its inputs and changes only when their content does, so make redoes
# a stage after an edit but not after a checkout or a touch.
define update_key
	@mkdir -p $(dir $(1))
	@cat $(2) | sha256sum > $(1).new
	@cmp -s $(1).new $(1) && rm -f $(1).new || mv $(1).new $(1)
endef

.PHONY: FORCE
FORCE:

# LEVEL RULES
# $(1) is the level. DESIGN_JSON_$(1) may name its design file (default designs/$(1).json). Steps:
#   synth-$(1)      gatesyn, build/$(1)/synth.v and synth.log, with cell counts by threshold in synth.cells
#   floorplan-$(1)  laypnr through the stock flow to 2_floorplan.odb (floorplan, macros, pins, grid, scan swap)
#   place-$(1)      to 3_place.odb, then build/$(1)/$(1).placed.def, place.log and placed.png
#   early-$(1)      signoff run --early on the placed DEF
#   cts-$(1)        to 4_cts.odb, with the macro clock pins on the register tree and timing repaired
#   grt-$(1)        global route with the flow's repair; functional timing on routed estimates in grt.log
#   route-$(1)      detailed route and filler cells, to 5_route.odb; the router's violations in route.log
#   final-$(1)      6_final (extracted timing in final.log), then build/$(1)/final.def, final.v and $(1).gds
#   views-$(1)      LEF, Liberty for each corner (one session a corner), netlist, SPEF and GDS under views/
define level_rules
DESIGN_JSON_$(1) ?= $(ILEX_ROOT)/designs/$(1).json
BUILD_$(1) := $(ILEX_ROOT)/build/$(1)
RESULTS_$(1) := $$(BUILD_$(1))/orfs/results/asap7/$(1)/base
RTL_$(1) = $$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $$(DESIGN_JSON_$(1)))
ORFS_$(1) = $$(ORFS_BASE_$(1)) NUM_CORES=$(PNR_THREADS)
ORFS_ROUTE_$(1) = $$(ORFS_BASE_$(1)) NUM_CORES=$(ROUTE_THREADS_$(1)) $(ROUTE_HOOKS)
ORFS_BASE_$(1) = cd $$(BUILD_$(1)) && nice make --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ILEX_ROOT)/flow/$(1)/config.mk WORK_HOME=$$(BUILD_$(1))/orfs \
	OPENROAD_EXE=$(LAYPNR) \
	LEVEL_FUNC_SDC=$(ILEX_ROOT)/constraints/$(1).func.sdc \
	LEVEL_PLACED_DEF=$$(BUILD_$(1))/$(1).placed.def LEVEL_PICTURE=$$(BUILD_$(1))/placed.png \
	-o $$(RESULTS_$(1))/1_2_yosys.v -o $$(RESULTS_$(1))/1_2_yosys.sdc

.PHONY: synth-$(1) floorplan-$(1) place-$(1) early-$(1) cts-$(1) grt-$(1) route-$(1) final-$(1) views-$(1)
grt-$(1): $$(BUILD_$(1))/grt.done
route-$(1): $$(BUILD_$(1))/route.done
final-$(1): $$(BUILD_$(1))/final.done
views-$(1): $$(BUILD_$(1))/views.done
synth-$(1): $$(BUILD_$(1))/synth.v
floorplan-$(1): $$(BUILD_$(1))/floorplan.done
place-$(1): $$(BUILD_$(1))/$(1).placed.def
cts-$(1): $$(BUILD_$(1))/cts.done
early-$(1): $$(BUILD_$(1))/$(1).placed.def
	cd $(ILEX_ROOT) && nice $(SIGNOFF) run signoff/$(1).toml -j $(PNR_THREADS) --out build/signoff/$(1).early \
		--early build/$(1)/$(1).placed.def

$$(BUILD_$(1))/synth.key: FORCE
	$$(call update_key,$$@,$(ILEX_ROOT)/tools/synth.tcl $(ILEX_ROOT)/constraints/$(1).func.sdc $$(DESIGN_JSON_$(1)) $$(addprefix $(ILEX_ROOT)/,$$(RTL_$(1))))

$$(BUILD_$(1))/synth.v: $$(BUILD_$(1))/synth.key
	cd $(ILEX_ROOT) && FLOW_HOME=$(FLOW_HOME) nice $(GATESYN) tools/synth.tcl $(1) \
		constraints/$(1).func.sdc $$(BUILD_$(1)) $(SYNTH_THREADS) $$(RTL_$(1)) > $$(BUILD_$(1))/synth.log 2>&1 \
		|| (tail -30 $$(BUILD_$(1))/synth.log; exit 1)
	awk -f $(ILEX_ROOT)/tools/cell_counts.awk $$@ > $$(BUILD_$(1))/synth.cells
	cat $$(BUILD_$(1))/synth.cells

$$(BUILD_$(1))/floorplan.key: FORCE $$(BUILD_$(1))/synth.v
	$$(call update_key,$$@,$$(BUILD_$(1))/synth.v $$(filter-out $(ROUTE_FILES),$$(wildcard $(ILEX_ROOT)/flow/$(1)/* $(ILEX_ROOT)/flow/common/*)) $(ILEX_ROOT)/constraints/$(1).func.sdc)

$$(BUILD_$(1))/floorplan.done: $$(BUILD_$(1))/floorplan.key $$(BUILD_$(1))/synth.v
	rm -rf $$(RESULTS_$(1)) $$(BUILD_$(1))/orfs/logs $$(BUILD_$(1))/orfs/reports $$(BUILD_$(1))/orfs/objects
	mkdir -p $$(RESULTS_$(1))
	cp $$(BUILD_$(1))/synth.v $$(RESULTS_$(1))/1_2_yosys.v
	echo "source $(ILEX_ROOT)/flow/$(1)/flow.sdc" > $$(RESULTS_$(1))/1_2_yosys.sdc
	$$(ORFS_$(1)) floorplan > $$(BUILD_$(1))/floorplan.log 2>&1 || (tail -40 $$(BUILD_$(1))/floorplan.log; exit 1)
	printf 'read_db %s\nwrite_def %s\n' $$(RESULTS_$(1))/2_floorplan.odb $$(BUILD_$(1))/$(1).floorplan.def \
		> $$(BUILD_$(1))/floorplan_def.tcl
	$(LAYPNR) -no_init -exit $$(BUILD_$(1))/floorplan_def.tcl > $$(BUILD_$(1))/floorplan_def.log 2>&1
	touch $$@

$$(BUILD_$(1))/place.key: FORCE $$(BUILD_$(1))/floorplan.key
	$$(call update_key,$$@,$$(BUILD_$(1))/floorplan.key $(ILEX_ROOT)/flow/common/scan_stitch.tcl $(ILEX_ROOT)/flow/common/place_repair.tcl $(ILEX_ROOT)/flow/common/placed_report.tcl)

$$(BUILD_$(1))/$(1).placed.def: $$(BUILD_$(1))/place.key $$(BUILD_$(1))/floorplan.done
	$$(ORFS_$(1)) clean_place > /dev/null
	$$(ORFS_$(1)) place > $$(BUILD_$(1))/place.log 2>&1 || (tail -40 $$(BUILD_$(1))/place.log; exit 1)
	$$(ORFS_$(1)) run RUN_SCRIPT=$(ILEX_ROOT)/flow/common/placed_report.tcl RUN_LOG_NAME_STEM=placed_report \
		> $$(BUILD_$(1))/placed_report.log 2>&1 || (tail -40 $$(BUILD_$(1))/placed_report.log; exit 1)
	$$(ORFS_$(1)) run RUN_SCRIPT=$(ILEX_ROOT)/flow/common/placed_picture.tcl RUN_LOG_NAME_STEM=placed_picture \
		OPENROAD_EXE=$(OPENROAD) QT_QPA_PLATFORM=offscreen > $$(BUILD_$(1))/placed_picture.log 2>&1 \
		|| echo "no picture: see $$(BUILD_$(1))/placed_picture.log"

$$(BUILD_$(1))/cts.key: FORCE $$(BUILD_$(1))/place.key
	$$(call update_key,$$@,$$(BUILD_$(1))/place.key $(ILEX_ROOT)/flow/common/macro_clock_detach.tcl $(ILEX_ROOT)/flow/common/macro_clock_attach.tcl $(ILEX_ROOT)/flow/common/post_cts.tcl)

$$(BUILD_$(1))/cts.done: $$(BUILD_$(1))/cts.key $$(BUILD_$(1))/$(1).placed.def
	$$(ORFS_$(1)) clean_cts > /dev/null
	$$(ORFS_$(1)) cts > $$(BUILD_$(1))/cts.log 2>&1 || (tail -40 $$(BUILD_$(1))/cts.log; exit 1)
	touch $$@

$$(BUILD_$(1))/grt.key: FORCE $$(BUILD_$(1))/cts.key
	$$(call update_key,$$@,$$(BUILD_$(1))/cts.key $(ROUTE_FILES))

$$(BUILD_$(1))/grt.done: $$(BUILD_$(1))/grt.key $$(BUILD_$(1))/cts.done
	$$(ORFS_$(1)) clean_route clean_finish > /dev/null
	$$(ORFS_ROUTE_$(1)) grt > $$(BUILD_$(1))/grt.log 2>&1 || (tail -40 $$(BUILD_$(1))/grt.log; exit 1)
	sed -n '/^ILEX functional timing at global route/,$$$$p' $$(BUILD_$(1))/orfs/logs/asap7/$(1)/base/5_1_grt.log \
		> $$(BUILD_$(1))/grt_report.log
	touch $$@

$$(BUILD_$(1))/route.done: $$(BUILD_$(1))/grt.done
	$$(ORFS_ROUTE_$(1)) route > $$(BUILD_$(1))/route.log 2>&1 || (tail -40 $$(BUILD_$(1))/route.log; exit 1)
	touch $$@

$$(BUILD_$(1))/final.done: $$(BUILD_$(1))/route.done
	$$(ORFS_ROUTE_$(1)) finish > $$(BUILD_$(1))/final.log 2>&1 || (tail -40 $$(BUILD_$(1))/final.log; exit 1)
	sed -n '/^ILEX functional timing on the routed layout/,$$$$p' $$(BUILD_$(1))/orfs/logs/asap7/$(1)/base/6_report.log \
		> $$(BUILD_$(1))/final_report.log
	cp $$(RESULTS_$(1))/6_final.def $$(BUILD_$(1))/final.def
	cp $$(RESULTS_$(1))/6_final.v $$(BUILD_$(1))/final.v
	cp $$(RESULTS_$(1))/6_final.gds $$(BUILD_$(1))/$(1).gds
	cd $$(BUILD_$(1)) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$(BUILD_$(1))/final.def PICTURE_PNG=$$(BUILD_$(1))/final.png \
		PICTURE_LEFS="$$(foreach m,fakeram_256x64 fakeregfile_128x64 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lef/$$(m).lef)" \
		$(OPENROAD) -no_init -exit $(ILEX_ROOT)/flow/common/route_picture.tcl > $$(BUILD_$(1))/final_picture.log 2>&1 \
		|| echo "no picture: see $$(BUILD_$(1))/final_picture.log"
	touch $$@

# Views for the top, from 6_final with its extracted parasitics. Each Liberty view is written in a session
# of its own, from the SDC without the driving cell, which names the slow library.
$$(BUILD_$(1))/views.done: $$(BUILD_$(1))/final.done
	rm -rf $$(BUILD_$(1))/views && mkdir -p $$(BUILD_$(1))/views/results/asap7/$(1)/base
	cp $$(RESULTS_$(1))/6_final.odb $$(RESULTS_$(1))/6_final.spef $$(BUILD_$(1))/views/results/asap7/$(1)/base/
	grep -v '^set_driving_cell' $$(RESULTS_$(1))/6_final.sdc > $$(BUILD_$(1))/views/results/asap7/$(1)/base/6_final.sdc
	for corner in slow fast typical; do \
		cd $$(BUILD_$(1))/views && nice make --no-print-directory -f $(FLOW_HOME)/Makefile \
			DESIGN_CONFIG=$(ILEX_ROOT)/flow/$(1)/config.mk WORK_HOME=$$(BUILD_$(1))/views \
			OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(PNR_THREADS) CORNERS=$$$$corner \
			'TYPICAL_LIB_FILES=$$$$(TC_NLDM_LIB_FILES) $$$$(ADDITIONAL_LIBS)' \
			do-generate_abstract > $$(BUILD_$(1))/views/abstract_$$$$corner.log 2>&1 || exit 1; \
	done
	cd $$(BUILD_$(1))/views && for f in $(1).lef $(1)_slow.lib $(1)_fast.lib $(1)_typical.lib; do \
		cp results/asap7/$(1)/base/$$$$f . || exit 1; done
	cp $$(RESULTS_$(1))/6_final.gds $$(BUILD_$(1))/views/$(1).gds
	cp $$(RESULTS_$(1))/6_final.v $$(BUILD_$(1))/views/$(1).v
	cp $$(RESULTS_$(1))/6_final.spef $$(BUILD_$(1))/views/$(1).spef
	touch $$@
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# OTHER STEPS
include $(ILEX_ROOT)/tools/top.mk
include $(ILEX_ROOT)/tools/eqcheck.mk
include $(ILEX_ROOT)/tools/xcheck.mk
include $(ILEX_ROOT)/tools/checks.mk
include $(ILEX_ROOT)/tools/scansim.mk

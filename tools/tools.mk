ILEX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= /usr/local/bin/openroad
SIGNOFF ?= signoff

# Threads of one synthesis or layout job. Fixed, so that runs repeat.
SYNTH_THREADS ?= 3
PNR_THREADS ?= 3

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
define level_rules
DESIGN_JSON_$(1) ?= $(ILEX_ROOT)/designs/$(1).json
BUILD_$(1) := $(ILEX_ROOT)/build/$(1)
RESULTS_$(1) := $$(BUILD_$(1))/orfs/results/asap7/$(1)/base
RTL_$(1) = $$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $$(DESIGN_JSON_$(1)))
ORFS_$(1) = cd $$(BUILD_$(1)) && nice make --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ILEX_ROOT)/flow/$(1)/config.mk WORK_HOME=$$(BUILD_$(1))/orfs \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(PNR_THREADS) \
	LEVEL_FUNC_SDC=$(ILEX_ROOT)/constraints/$(1).func.sdc \
	LEVEL_PLACED_DEF=$$(BUILD_$(1))/$(1).placed.def LEVEL_PICTURE=$$(BUILD_$(1))/placed.png \
	-o $$(RESULTS_$(1))/1_2_yosys.v -o $$(RESULTS_$(1))/1_2_yosys.sdc

.PHONY: synth-$(1) floorplan-$(1) place-$(1) early-$(1) cts-$(1)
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
	$$(call update_key,$$@,$$(BUILD_$(1))/synth.v $$(wildcard $(ILEX_ROOT)/flow/$(1)/* $(ILEX_ROOT)/flow/common/*) $(ILEX_ROOT)/constraints/$(1).func.sdc)

$$(BUILD_$(1))/floorplan.done: $$(BUILD_$(1))/floorplan.key $$(BUILD_$(1))/synth.v
	rm -rf $$(RESULTS_$(1)) $$(BUILD_$(1))/orfs/logs $$(BUILD_$(1))/orfs/reports $$(BUILD_$(1))/orfs/objects
	mkdir -p $$(RESULTS_$(1))
	cp $$(BUILD_$(1))/synth.v $$(RESULTS_$(1))/1_2_yosys.v
	echo "source $(ILEX_ROOT)/flow/$(1)/flow.sdc" > $$(RESULTS_$(1))/1_2_yosys.sdc
	$$(ORFS_$(1)) floorplan > $$(BUILD_$(1))/floorplan.log 2>&1 || (tail -40 $$(BUILD_$(1))/floorplan.log; exit 1)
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
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# OTHER STEPS
include $(ILEX_ROOT)/tools/top.mk
include $(ILEX_ROOT)/tools/eqcheck.mk
include $(ILEX_ROOT)/tools/xcheck.mk
include $(ILEX_ROOT)/tools/checks.mk
include $(ILEX_ROOT)/tools/scansim.mk

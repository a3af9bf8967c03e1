# TOP LEVEL
# Included after tools.mk. The top is synthesized with the partitions as Liberty cells, so their RTL stays out
# of its file list. The placed top is taken after the clock tree and its timing repair, and cts_report.log
# then holds its functional slack, clock arrivals and cell counts.
BUILD_ilex_dir := $(ILEX_ROOT)/build/ilex_dir

# The top's synthesis and layout run on four threads, fixed, so that its runs repeat.
THREADS_ilex_dir := 4
RESULTS_ilex_dir := $(BUILD_ilex_dir)/orfs/results/asap7/ilex_dir/base
RTL_ilex_dir = $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith(("rtl/bank/", "rtl/snoop/"))))' $(ILEX_ROOT)/design.json)

# Views of the hardened partitions, as a stem that _slow.lib, _fast.lib, .lef and .gds complete. Until the
# partition flows write views of their routed blocks, the abstracts below are written from their clock tree
# stage, so that the clock pin carries the partition's own tree and insertion delay.
ABSTRACTS_ilex_dir := $(BUILD_ilex_dir)/abstracts
BANK_VIEWS ?= $(ABSTRACTS_ilex_dir)/ilex_bank/results/asap7/ilex_bank/base/ilex_bank
SNOOP_VIEWS ?= $(ABSTRACTS_ilex_dir)/ilex_snoop/results/asap7/ilex_snoop/base/ilex_snoop
BLOCK_LIBS_ilex_dir = $(BANK_VIEWS)_slow.lib $(SNOOP_VIEWS)_slow.lib
ORFS_ilex_dir = cd $(BUILD_ilex_dir) && nice make --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ILEX_ROOT)/flow/ilex_dir/config.mk WORK_HOME=$(BUILD_ilex_dir)/orfs \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS_ilex_dir) ILEX_BANK_VIEWS=$(BANK_VIEWS) ILEX_SNOOP_VIEWS=$(SNOOP_VIEWS) \
	-o $(RESULTS_ilex_dir)/1_2_yosys.v -o $(RESULTS_ilex_dir)/1_2_yosys.sdc

# PARTITION ABSTRACTS
# One session a corner, from an SDC without the driving cell, which names the slow library. The typical view
# serves the power and early checks. The rule reads the partition's database where it lies and never builds it, because the partition flow
# runs on its own schedule in its own folder.
define abstract_rules
$(ABSTRACTS_ilex_dir)/$(1)/results/asap7/$(1)/base/$(1)_slow.lib: $(wildcard $(ILEX_ROOT)/build/$(1)/orfs/results/asap7/$(1)/base/4_cts.odb)
	rm -rf $(ABSTRACTS_ilex_dir)/$(1) && mkdir -p $(ABSTRACTS_ilex_dir)/$(1)/results/asap7/$(1)/base
	cp $(ILEX_ROOT)/build/$(1)/orfs/results/asap7/$(1)/base/4_cts.odb $(ABSTRACTS_ilex_dir)/$(1)/results/asap7/$(1)/base/
	grep -v '^set_driving_cell' $(ILEX_ROOT)/build/$(1)/orfs/results/asap7/$(1)/base/4_cts.sdc \
		> $(ABSTRACTS_ilex_dir)/$(1)/results/asap7/$(1)/base/4_cts.sdc
	sha256sum $(ABSTRACTS_ilex_dir)/$(1)/results/asap7/$(1)/base/4_cts.odb > $(ABSTRACTS_ilex_dir)/$(1)/source.sha256
	for corner in slow fast typical; do \
		cd $(ABSTRACTS_ilex_dir)/$(1) && nice make --no-print-directory -f $(FLOW_HOME)/Makefile \
			DESIGN_CONFIG=$(ILEX_ROOT)/flow/$(1)/config.mk WORK_HOME=$(ABSTRACTS_ilex_dir)/$(1) \
			OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS_ilex_dir) CORNERS=$$$$corner \
			'TYPICAL_LIB_FILES=$$$$(TC_NLDM_LIB_FILES) $$$$(ADDITIONAL_LIBS)' ABSTRACT_SOURCE=4_cts \
			do-generate_abstract > $(ABSTRACTS_ilex_dir)/$(1)/abstract_$$$$corner.log 2>&1 || exit 1; \
	done
endef

$(foreach level,ilex_bank ilex_snoop,$(eval $(call abstract_rules,$(level))))

.PHONY: synth-ilex_dir place-ilex_dir early-ilex_dir floorplan-check-ilex_dir
synth-ilex_dir: $(BUILD_ilex_dir)/synth.v
place-ilex_dir: $(BUILD_ilex_dir)/ilex_dir.placed.def
early-ilex_dir: $(BUILD_ilex_dir)/ilex_dir.placed.def
	cd $(ILEX_ROOT) && $(SIGNOFF) run signoff/ilex_dir.toml --early build/ilex_dir/ilex_dir.placed.def \
		-D bank_views=$(BANK_VIEWS) -D snoop_views=$(SNOOP_VIEWS)
floorplan-check-ilex_dir: $(BUILD_ilex_dir)/ilex_dir.placed.def
	cd $(ILEX_ROOT) && python3 scripts/check_floorplan.py --no-chains ilex_dir $< --lef $(BANK_VIEWS).lef --lef $(SNOOP_VIEWS).lef

$(BUILD_ilex_dir)/synth.key: FORCE $(BLOCK_LIBS_ilex_dir)
	$(call update_key,$@,$(ILEX_ROOT)/tools/synth.tcl $(ILEX_ROOT)/constraints/ilex_dir.func.sdc $(ILEX_ROOT)/design.json $(BLOCK_LIBS_ilex_dir) $(addprefix $(ILEX_ROOT)/,$(RTL_ilex_dir)))

# The partitions' views are read ahead of the synthesis script. They are in ps like the cells, so the SDC
# keeps its units.
$(BUILD_ilex_dir)/synth.v: $(BUILD_ilex_dir)/synth.key
	cd $(ILEX_ROOT) && FLOW_HOME=$(FLOW_HOME) nice $(GATESYN) \
		-e "foreach lib {$(BLOCK_LIBS_ilex_dir)} { read_liberty \$$lib }" \
		"set argv {ilex_dir constraints/ilex_dir.func.sdc $(BUILD_ilex_dir) $(THREADS_ilex_dir) $(RTL_ilex_dir)}" \
		"source tools/synth.tcl" > $(BUILD_ilex_dir)/synth.log 2>&1 \
		|| (tail -30 $(BUILD_ilex_dir)/synth.log; exit 1)
	awk -f $(ILEX_ROOT)/tools/cell_counts.awk $@ > $(BUILD_ilex_dir)/synth.cells
	cat $(BUILD_ilex_dir)/synth.cells

$(BUILD_ilex_dir)/ilex_dir.placed.def: $(BUILD_ilex_dir)/synth.v $(wildcard $(ILEX_ROOT)/flow/ilex_dir/*) $(ILEX_ROOT)/constraints/ilex_dir.func.sdc
	rm -rf $(RESULTS_ilex_dir) $(BUILD_ilex_dir)/orfs/logs $(BUILD_ilex_dir)/orfs/reports $(BUILD_ilex_dir)/orfs/objects
	mkdir -p $(RESULTS_ilex_dir)
	cp $(BUILD_ilex_dir)/synth.v $(RESULTS_ilex_dir)/1_2_yosys.v
	echo "source $(ILEX_ROOT)/flow/ilex_dir/flow.sdc" > $(RESULTS_ilex_dir)/1_2_yosys.sdc
	$(ORFS_ilex_dir) cts > $(BUILD_ilex_dir)/place.log 2>&1 || (tail -40 $(BUILD_ilex_dir)/place.log; exit 1)
	$(ORFS_ilex_dir) run RUN_SCRIPT=$(ILEX_ROOT)/flow/ilex_dir/cts_report.tcl RUN_LOG_NAME_STEM=cts_report \
		> $(BUILD_ilex_dir)/cts_report.log 2>&1 || (tail -40 $(BUILD_ilex_dir)/cts_report.log; exit 1)
	printf 'read_db %s\nwrite_def %s\n' $(RESULTS_ilex_dir)/4_cts.odb $@ > $(BUILD_ilex_dir)/write_def.tcl
	$(LAYPNR) -no_init -exit $(BUILD_ilex_dir)/write_def.tcl > $(BUILD_ilex_dir)/write_def.log 2>&1
	cd $(BUILD_ilex_dir) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$@ PICTURE_PNG=$(BUILD_ilex_dir)/placed.png \
		PICTURE_LEFS="$(BANK_VIEWS).lef $(SNOOP_VIEWS).lef" \
		$(OPENROAD) -no_init -exit $(ILEX_ROOT)/flow/ilex_dir/picture.tcl > $(BUILD_ilex_dir)/picture.log 2>&1 \
		|| echo "no picture: see $(BUILD_ilex_dir)/picture.log"

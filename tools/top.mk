# TOP LEVEL
# Included after tools.mk. The top is synthesized with the partitions as Liberty cells, so their RTL stays out
# of its file list. The placed top is taken after the clock tree and its timing repair, and cts_report.log
# then holds its functional slack, clock arrivals and cell counts.
BUILD_ilex_dir := $(ILEX_ROOT)/build/ilex_dir

# The top's synthesis and layout run on four threads, fixed, so that its runs repeat.
THREADS_ilex_dir := 4
RESULTS_ilex_dir := $(BUILD_ilex_dir)/orfs/results/asap7/ilex_dir/base
RTL_ilex_dir = $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith(("rtl/bank/", "rtl/snoop/"))))' $(ILEX_ROOT)/design.json)

# Views of the routed partitions, as a stem that _slow.lib, _fast.lib, _typical.lib, .lef, .gds, .v and .spef
# complete. The partition flows write them (views-ilex_bank, views-ilex_snoop); the top never builds them, since
# each partition runs on its own schedule in its own folder.
BANK_VIEWS ?= $(ILEX_ROOT)/build/ilex_bank/views/ilex_bank
SNOOP_VIEWS ?= $(ILEX_ROOT)/build/ilex_snoop/views/ilex_snoop
BLOCK_LIBS_ilex_dir = $(BANK_VIEWS)_slow.lib $(SNOOP_VIEWS)_slow.lib
ORFS_BASE_ilex_dir = cd $(BUILD_ilex_dir) && nice make --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ILEX_ROOT)/flow/ilex_dir/config.mk WORK_HOME=$(BUILD_ilex_dir)/orfs \
	OPENROAD_EXE=$(LAYPNR) ILEX_BANK_VIEWS=$(BANK_VIEWS) ILEX_SNOOP_VIEWS=$(SNOOP_VIEWS) \
	LEVEL_FUNC_SDC=$(ILEX_ROOT)/constraints/ilex_dir.func.sdc \
	-o $(RESULTS_ilex_dir)/1_2_yosys.v -o $(RESULTS_ilex_dir)/1_2_yosys.sdc
# Before the first repair of the placement, laypnr's noise cures are turned off (hooks/noise_cures.tcl).
ORFS_ilex_dir = $(ORFS_BASE_ilex_dir) NUM_CORES=$(THREADS_ilex_dir) PRE_RESIZE_TCL=$(ILEX_ROOT)/tools/hooks/noise_cures.tcl
# The routed top gets the same repair on extracted parasitics as the partitions (tools/hooks/route_repair.tcl).
# On the crowded routes of the first floorplans every round of it was undone; with the host port's logic in its
# region the top routes clean in under two minutes, and the repair is back.
# Ahead of it, hooks/route_repair_top.tcl sets the banks' and the host port registers' clock against the slice's mean
# (flow/ilex_dir/host_clock.tcl), from the partitions' clock figures that partition_clocks.txt holds (below).
ROUTE_HOOKS_ilex_dir := POST_DETAIL_ROUTE_TCL=$(ILEX_ROOT)/tools/hooks/route_repair_top.tcl \
	ILEX_PARTITION_CLOCKS=$(BUILD_ilex_dir)/partition_clocks.txt
ORFS_ROUTE_ilex_dir = $(ORFS_BASE_ilex_dir) NUM_CORES=$(ROUTE_THREADS_ilex_dir) $(ROUTE_HOOKS_ilex_dir)

.PHONY: synth-ilex_dir place-ilex_dir early-ilex_dir floorplan-check-ilex_dir grt-ilex_dir route-ilex_dir final-ilex_dir
synth-ilex_dir: $(BUILD_ilex_dir)/synth.v
place-ilex_dir: $(BUILD_ilex_dir)/ilex_dir.placed.def
grt-ilex_dir: $(BUILD_ilex_dir)/grt.done
route-ilex_dir: $(BUILD_ilex_dir)/route.done
final-ilex_dir: $(BUILD_ilex_dir)/final.done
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

# Placement and the tree are redone when the content of what they read changes: the netlist, the SDC and the
# scripts up to the tree. The top's scripts for global routing and after are left out, so that a change to them
# redoes routing alone (grt.key).
ROUTE_ONLY_ilex_dir := $(addprefix $(ILEX_ROOT)/flow/ilex_dir/,clock_slew.tcl host_clock.tcl post_global_route.tcl \
	pre_global_route.tcl partition_clocks.tcl)
PLACE_FILES_ilex_dir := $(filter-out $(ROUTE_ONLY_ilex_dir),$(wildcard $(ILEX_ROOT)/flow/ilex_dir/*)) \
	$(filter-out $(ILEX_ROOT)/flow/common/route_%,$(wildcard $(ILEX_ROOT)/flow/common/*)) \
	$(ILEX_ROOT)/constraints/ilex_dir.func.sdc $(ILEX_ROOT)/tools/hooks/noise_cures.tcl

$(BUILD_ilex_dir)/place.key: FORCE $(BUILD_ilex_dir)/synth.v
	$(call update_key,$@,$(BUILD_ilex_dir)/synth.v $(PLACE_FILES_ilex_dir))

$(BUILD_ilex_dir)/ilex_dir.placed.def: $(BUILD_ilex_dir)/place.key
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

# PARTITIONS' CLOCK ARRIVALS
# The count of each partition's register clock pins and their mean arrival after its clk pin, timed on its views at
# each corner (flow/ilex_dir/partition_clocks.tcl). The routed step sets the host port registers' clock and the host
# ports' budgets against the slice's mean, which these complete.
PARTITION_CLOCKS_ilex_dir := $(BUILD_ilex_dir)/partition_clocks.txt
# The SRAMs' libraries of both partitions are read in each session.
PARTITION_MACRO_LIBS_ilex_dir := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x64.lib \
	fakeregfile_128x64.lib fakeram7_64x256.lib)
$(PARTITION_CLOCKS_ilex_dir): $(BANK_VIEWS).v $(BANK_VIEWS).spef $(SNOOP_VIEWS).v $(SNOOP_VIEWS).spef \
		$(ILEX_ROOT)/flow/ilex_dir/partition_clocks.tcl
	@mkdir -p $(BUILD_ilex_dir)
	rm -f $@.new
	for part in ilex_bank:$(BANK_VIEWS) ilex_snoop:$(SNOOP_VIEWS); do \
	  module=$${part%%:*}; \
	  for corner in slow fast; do \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ILEX_PARTITION=$$module ILEX_PARTITION_VIEWS=$${part#*:} \
	      ILEX_PARTITION_MACRO_LIBS="$(PARTITION_MACRO_LIBS_ilex_dir)" ILEX_CORNER=$$corner \
	      ILEX_PARTITION_OUT=$(BUILD_ilex_dir)/partition_clocks.$$module.$$corner \
	      $(LAYPNR) -no_init -exit $(ILEX_ROOT)/flow/ilex_dir/partition_clocks.tcl \
	      > $(BUILD_ilex_dir)/partition_clocks.$$module.$$corner.log 2>&1 \
	      || { tail -20 $(BUILD_ilex_dir)/partition_clocks.$$module.$$corner.log; exit 1; }; \
	    cat $(BUILD_ilex_dir)/partition_clocks.$$module.$$corner >> $@.new; \
	  done; \
	done
	mv $@.new $@
	cat $@

# ROUTING
# As at the partitions. The top's GDS holds the partitions' GDS, merged by the flow. The key holds the top's own
# scripts as well, since its hooks before and after global routing can change without changing the placement.
$(BUILD_ilex_dir)/grt.key: FORCE $(BUILD_ilex_dir)/ilex_dir.placed.def $(PARTITION_CLOCKS_ilex_dir)
	$(call update_key,$@,$(BUILD_ilex_dir)/ilex_dir.placed.def $(ROUTE_FILES) $(ILEX_ROOT)/tools/hooks/route_repair_top.tcl \
		$(wildcard $(ILEX_ROOT)/flow/ilex_dir/*) $(PARTITION_CLOCKS_ilex_dir))

$(BUILD_ilex_dir)/grt.done: $(BUILD_ilex_dir)/grt.key
	$(ORFS_ilex_dir) clean_route clean_finish > /dev/null
	$(ORFS_ROUTE_ilex_dir) grt > $(BUILD_ilex_dir)/grt.log 2>&1 || (tail -40 $(BUILD_ilex_dir)/grt.log; exit 1)
	sed -n '/^ILEX functional timing at global route/,$$p' $(BUILD_ilex_dir)/orfs/logs/asap7/ilex_dir/base/5_1_grt.log \
		> $(BUILD_ilex_dir)/grt_report.log
	touch $@

$(BUILD_ilex_dir)/route.done: $(BUILD_ilex_dir)/grt.done
	$(ORFS_ROUTE_ilex_dir) route > $(BUILD_ilex_dir)/route.log 2>&1 || (tail -40 $(BUILD_ilex_dir)/route.log; exit 1)
	touch $@

$(BUILD_ilex_dir)/final.done: $(BUILD_ilex_dir)/route.done
	$(ORFS_ROUTE_ilex_dir) finish > $(BUILD_ilex_dir)/final.log 2>&1 || (tail -40 $(BUILD_ilex_dir)/final.log; exit 1)
	sed -n '/^ILEX functional timing on the routed layout/,$$p' $(BUILD_ilex_dir)/orfs/logs/asap7/ilex_dir/base/6_report.log \
		> $(BUILD_ilex_dir)/final_report.log
	cp $(RESULTS_ilex_dir)/6_final.def $(BUILD_ilex_dir)/final.def
	cp $(RESULTS_ilex_dir)/6_final.v $(BUILD_ilex_dir)/final.v
	cp $(RESULTS_ilex_dir)/6_final.gds $(BUILD_ilex_dir)/final.gds
	cd $(BUILD_ilex_dir) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_ilex_dir)/final.def \
		PICTURE_PNG=$(BUILD_ilex_dir)/final.png PICTURE_LEFS="$(BANK_VIEWS).lef $(SNOOP_VIEWS).lef" \
		$(OPENROAD) -no_init -exit $(ILEX_ROOT)/flow/common/route_picture.tcl > $(BUILD_ilex_dir)/final_picture.log 2>&1 \
		|| echo "no picture: see $(BUILD_ilex_dir)/final_picture.log"
	touch $@

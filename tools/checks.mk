# OWN CHECKS
# Included after top.mk. Flat timing, clock arrivals and the cell mix, on each level's newest database unless
# BANK_STAGE, SNOOP_STAGE or TOP_STAGE names a stage (3_place, 4_cts, 5_route, 6_final) or BANK_DB, SNOOP_DB
# or TOP_DB names a database. Everything is written to FLAT_OUT.
FLAT_OUT ?= $(ILEX_ROOT)/build/flat/run
PENDING ?= $(ILEX_ROOT)/signoff/pending
BANK_STAGE ?= newest
SNOOP_STAGE ?= newest
TOP_STAGE ?= newest
PLATFORM_asap7 := $(FLOW_HOME)/platforms/asap7
FLAT_RUN = $(abspath $(FLAT_OUT))

# The newest by time and not the latest stage, because a placement that is run again leaves the old clock
# tree's database in place.
stage_database = $(if $(filter newest,$(2)),$(firstword $(shell ls -t $(wildcard $(addprefix $(1)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)))),$(1)/$(2).odb)
BANK_DB ?= $(call stage_database,$(RESULTS_ilex_bank),$(BANK_STAGE))
SNOOP_DB ?= $(call stage_database,$(RESULTS_ilex_snoop),$(SNOOP_STAGE))
TOP_DB ?= $(call stage_database,$(RESULTS_ilex_dir),$(TOP_STAGE))
DATABASE_ilex_bank = $(abspath $(BANK_DB))
DATABASE_ilex_snoop = $(abspath $(SNOOP_DB))
DATABASE_ilex_dir = $(abspath $(TOP_DB))

MACRO_LIBS_ilex_bank := $(PLATFORM_asap7)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_asap7)/lib/NLDM/fakeregfile_128x64.lib
MACRO_LIBS_ilex_snoop := $(PLATFORM_asap7)/lib/NLDM/fakeram7_64x256.lib
MACRO_LIBS_ilex_dir = $(BANK_VIEWS)_slow.lib $(SNOOP_VIEWS)_slow.lib
BUDGET_SDC_ilex_bank := $(ILEX_ROOT)/constraints/ilex_bank.func.sdc
BUDGET_SDC_ilex_snoop := $(ILEX_ROOT)/constraints/ilex_snoop.func.sdc

.PHONY: flat-timing clock-check cell-check

# LEVEL NETLISTS
# $(1) is the level, $(2) its database. laypnr writes the netlist, the parasitics, the cell list and, for a
# partition, its port budgets spelled out.
define flat_level_rules
$(FLAT_RUN)/$(1).key: FORCE
	@test -f "$(2)" || (echo "no database of $(1) ($(2))"; exit 1)
	@mkdir -p $(FLAT_RUN)
	@echo "$(2)" > $(FLAT_RUN)/$(1).path
	$$(call update_key,$$@,$(FLAT_RUN)/$(1).path $(2) $(ILEX_ROOT)/scripts/flat_level.tcl $(BUDGET_SDC_$(1)))

$(FLAT_RUN)/$(1).source: $(FLAT_RUN)/$(1).key
	rm -f $$@
	cd $(FLAT_RUN) && FLAT_LEVEL=$(1) FLAT_DATABASE=$(2) FLAT_OUT=$(FLAT_RUN) PLATFORM_DIR=$(PLATFORM_asap7) \
		FLAT_MACRO_LIBS="$(MACRO_LIBS_$(1))" FLAT_BUDGET_SDC=$(BUDGET_SDC_$(1)) \
		nice $(LAYPNR) -no_init -exit $(ILEX_ROOT)/scripts/flat_level.tcl > $(FLAT_RUN)/$(1).log 2>&1 \
		|| (tail -20 $(FLAT_RUN)/$(1).log; exit 1)
endef

$(foreach level,ilex_bank ilex_snoop ilex_dir,$(eval $(call flat_level_rules,$(level),$(DATABASE_$(level)))))
FLAT_LEVELS := $(addprefix $(FLAT_RUN)/,ilex_bank.source ilex_snoop.source ilex_dir.source)

# FLAT SESSIONS
# One laypnr session for each mode and corner.
FLAT_SESSIONS := $(foreach mode,func shift,$(foreach corner,slow fast,$(FLAT_RUN)/$(mode).$(corner).figures))

$(FLAT_RUN)/%.figures: $(FLAT_LEVELS) $(ILEX_ROOT)/scripts/flat_timing.tcl $(ILEX_ROOT)/constraints/ilex_dir.func.sdc \
		$(ILEX_ROOT)/constraints/ilex_dir.shift.sdc
	rm -f $@
	cd $(FLAT_RUN) && FLAT_DIR=$(FLAT_RUN) FLAT_MODE=$(word 1,$(subst ., ,$*)) FLAT_CORNER=$(word 2,$(subst ., ,$*)) \
		PLATFORM_DIR=$(PLATFORM_asap7) nice $(LAYPNR) -no_init -exit $(ILEX_ROOT)/scripts/flat_timing.tcl \
		> $(FLAT_RUN)/$*.log 2>&1 || (tail -20 $(FLAT_RUN)/$*.log; exit 1)

# VERDICTS
# Each prints its table into FLAT_OUT too, and exits non-zero on a miss that the pending list does not name.
flat-timing: $(FLAT_SESSIONS)
	cd $(ILEX_ROOT) && python3 scripts/check_flat.py $(FLAT_RUN) --pending $(abspath $(PENDING)) > $(FLAT_RUN)/flat_timing.txt; \
		status=$$?; cat $(FLAT_RUN)/flat_timing.txt; exit $$status

clock-check: $(FLAT_RUN)/func.slow.figures $(FLAT_RUN)/func.fast.figures
	cd $(ILEX_ROOT) && python3 scripts/check_clock.py $(FLAT_RUN) --pending $(abspath $(PENDING)) > $(FLAT_RUN)/clock_check.txt; \
		status=$$?; cat $(FLAT_RUN)/clock_check.txt; exit $$status

cell-check: $(FLAT_LEVELS)
	cd $(ILEX_ROOT) && python3 scripts/check_cells.py $(FLAT_RUN) --pending $(abspath $(PENDING)) > $(FLAT_RUN)/cell_check.txt; \
		status=$$?; cat $(FLAT_RUN)/cell_check.txt; exit $$status

# EQUIVALENCE
EQCHECK ?= eqcheck
EQCHECK_THREADS ?= 3
EQCHECK_WALL ?= 1800

# A .v, .def or .odb named here is checked in place of the flow's last netlist, and a synthesized netlist
# in place of the one that the flow's layout started from.
EQCHECK_NETLIST ?=
EQCHECK_SYNTH ?=

EQCHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7

EQCHECK_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
	$(wildcard $(EQCHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
EQCHECK_CELL_LEFS = $(EQCHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(EQCHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

EQCHECK_MACROS_ilex_bank := fakeram_256x64 fakeregfile_128x64
EQCHECK_MACROS_ilex_snoop := fakeram7_64x256
EQCHECK_MACROS_ilex_dir :=

EQCHECK_DESIGN_ilex_bank = $(ILEX_ROOT)/designs/ilex_bank.json
EQCHECK_DESIGN_ilex_snoop = $(ILEX_ROOT)/designs/ilex_snoop.json
EQCHECK_DESIGN_ilex_dir = $(ILEX_ROOT)/design.json
EQCHECK_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# Partition views as top.mk names them, for a placed DEF of the top. The reference reads the partitions' own
# sources, which declare the black boxes.
EQCHECK_BANK_VIEWS = $(or $(BANK_VIEWS),$(ILEX_ROOT)/build/ilex_bank/ilex_bank)
EQCHECK_SNOOP_VIEWS = $(or $(SNOOP_VIEWS),$(ILEX_ROOT)/build/ilex_snoop/ilex_snoop)
EQCHECK_BLOCK_LEFS_ilex_dir = $(EQCHECK_BANK_VIEWS).lef $(EQCHECK_SNOOP_VIEWS).lef
EQCHECK_BLACKBOXES_ilex_dir := ilex_bank ilex_snoop
EQCHECK_CLOCKS_ilex_dir := clk pclk

# The top's layout is proved by way of the synthesized netlist that it was built from, because the direct proof
# finds no relation between its registers once they are scan flops. The partitions keep the direct proof, whose
# control rule covers their layout too. Against the synthesized netlist that rule takes the chains' SI pins for
# readers that it lacks.
EQCHECK_VIA_SYNTH_ilex_dir := 1

define eqcheck_rules
.PHONY: equiv-$(1)
equiv-$(1):
	@EQ_WORK=$(ILEX_ROOT)/build/eqcheck/$(1) \
	EQ_BUILD=$(ILEX_ROOT)/build/$(1) \
	EQ_RESULTS=$(ILEX_ROOT)/build/$(1)/orfs/results/asap7/$(1)/base \
	EQ_NETLIST="$(EQCHECK_NETLIST)" \
	EQ_SYNTH="$(EQCHECK_SYNTH)" EQ_VIA_SYNTH=$(or $(EQCHECK_VIA_SYNTH_$(1)),0) \
	EQ_RTL="$(call EQCHECK_FILES,$(EQCHECK_DESIGN_$(1)))" \
	EQ_SDC=constraints/$(1).func.sdc \
	EQ_LIBS="$(EQCHECK_CELL_LIBS) $(foreach macro,$(EQCHECK_MACROS_$(1)),$(EQCHECK_PLATFORM)/lib/NLDM/$(macro).lib)" \
	EQ_LEFS="$(EQCHECK_CELL_LEFS) $(foreach macro,$(EQCHECK_MACROS_$(1)),$(EQCHECK_PLATFORM)/lef/$(macro).lef) \
		$(EQCHECK_BLOCK_LEFS_$(1))" \
	EQ_BLACKBOXES="$(EQCHECK_BLACKBOXES_$(1))" \
	EQ_CLOCKS="$(or $(EQCHECK_CLOCKS_$(1)),clk)" \
	EQ_THREADS=$(EQCHECK_THREADS) EQ_WALL=$(EQCHECK_WALL) \
	EQ_GATESYN=$(GATESYN) EQ_LAYPNR=$(LAYPNR) EQ_EQCHECK=$(EQCHECK) FLOW_HOME=$(FLOW_HOME) \
	bash $(ILEX_ROOT)/tools/eqcheck/eqcheck.sh $(1)
endef

$(foreach level,ilex_bank ilex_snoop ilex_dir,$(eval $(call eqcheck_rules,$(level))))

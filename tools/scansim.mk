# SCAN SHIFT SIMULATION
POPPY ?= poppy
SCANSIM_THREADS ?= 2
SCANSIM_SEED ?= 1
SCANSIM_MAX_CHAIN ?= 1500
SCANSIM_MARGIN ?= 64

# SCANSIM_NETLIST takes a Verilog netlist (with NAME.pins beside it) in place of the level's database, and
# SCANSIM_EXPECT the chains.json of another run as the testbench's expectation.
SCANSIM_NETLIST ?=
SCANSIM_EXPECT ?=

# Partition databases for the top, such as the copies under build/LEVEL/views that its views came from.
SCANSIM_BANK_DB ?=
SCANSIM_SNOOP_DB ?=

.PHONY: scan scan-ilex_bank scan-ilex_snoop scan-ilex_dir
scan: scan-ilex_bank scan-ilex_snoop scan-ilex_dir

scan-ilex_bank scan-ilex_snoop scan-ilex_dir: scan-%:
	@SCANSIM_WORK=$(ILEX_ROOT)/build/scansim SCANSIM_BUILD=$(ILEX_ROOT)/build SCANSIM_LAYPNR=$(LAYPNR) \
	SCANSIM_POPPY=$(POPPY) SCANSIM_FLOW_HOME=$(FLOW_HOME) SCANSIM_THREADS=$(SCANSIM_THREADS) \
	SCANSIM_SEED=$(SCANSIM_SEED) SCANSIM_MAX_CHAIN=$(SCANSIM_MAX_CHAIN) SCANSIM_MARGIN=$(SCANSIM_MARGIN) \
	SCANSIM_NETLIST=$(SCANSIM_NETLIST) SCANSIM_EXPECT=$(SCANSIM_EXPECT) \
	SCANSIM_DB_ilex_bank=$(SCANSIM_BANK_DB) SCANSIM_DB_ilex_snoop=$(SCANSIM_SNOOP_DB) \
	bash $(ILEX_ROOT)/tools/scansim/scansim.sh $*

# DESIGN FOR TEST
# The checks read the flow's placed database by default; SCAN_ODB takes another
# stitched copy.

DFT_BUILD := build/dft
SCAN_ODB ?= $(RESULTS)/3_place.odb
SCAN_NETLIST = $(DFT_BUILD)/netlist/$(DESIGN).v
CHAIN_TABLE = $(DFT_BUILD)/netlist/chains.tsv
CHAIN_ORDER = $(DFT_BUILD)/netlist/chain_order.tsv
CLOCK_GATES = $(DFT_BUILD)/netlist/clock_gates.tsv

.PHONY: chain-check scan-sim mbist-sim reset-xcheck

$(SCAN_NETLIST): $(SCAN_ODB) flow/write_netlist.tcl
	mkdir -p $(dir $@)
	env ODB=$(SCAN_ODB) NETLIST=$@ $(LAYOUT_TOOL) -exit -no_init flow/write_netlist.tcl \
	  < /dev/null > $(dir $@)netlist.log 2>&1

# CHAINS
chain-check: $(SCAN_ODB) scripts/check_chains.tcl
	mkdir -p $(dir $(CHAIN_TABLE))
	env ODB=$(SCAN_ODB) CHAIN_TABLE=$(CHAIN_TABLE) CHAIN_ORDER=$(CHAIN_ORDER) CLOCK_GATES=$(CLOCK_GATES) \
	  $(LAYOUT_TOOL) -exit -no_init scripts/check_chains.tcl < /dev/null > $(dir $(CHAIN_TABLE))chains.log 2>&1; \
	  status=$$?; grep -E '^(chain|clock|FAIL|CHAIN)' $(dir $(CHAIN_TABLE))chains.log; exit $$status

# NETLIST SIMULATIONS
# Scan shift flushes every chain, then loads, captures once in every group and
# unloads. Each captured bit is compared with its flop's D pin at the capture
# edge, or with the bit it held where a clock gate stayed closed, and every
# flop must have been clocked exactly when its clock gates were enabled. The
# flops and gates are found through the chain check's tables.
scan-sim: chain-check $(SCAN_NETLIST) tb/netlist/scan_shift_tb.sv scripts/scan_shift_sim.sh
	cd $(DFT_BUILD)/netlist && env NETLIST_SIM="$(NETLIST_SIM)" \
	  $(CURDIR)/scripts/scan_shift_sim.sh $(CURDIR)/$(SCAN_NETLIST) $(CURDIR)/$(CHAIN_TABLE) \
	  $(CURDIR)/$(CHAIN_ORDER) $(CURDIR)/$(CLOCK_GATES)

# Memory BIST runs one clean pass, one pass for each of four memory faults and a
# clean pass again, and leaves its table of SRAMs and results in mbist_table.txt.
mbist-sim: $(SCAN_NETLIST) tb/netlist/mbist_tb.sv scripts/mbist_sim.sh $(wildcard tb/models/*.sv)
	cd $(DFT_BUILD)/netlist && env NETLIST_SIM="$(NETLIST_SIM)" \
	  $(CURDIR)/scripts/mbist_sim.sh $(CURDIR)/$(SCAN_NETLIST)

reset-xcheck: $(SCAN_NETLIST) tb/netlist/reset_xcheck_tb.sv
	cd $(DFT_BUILD)/netlist && env NETLIST_SIM="$(NETLIST_SIM)" \
	  $(CURDIR)/scripts/reset_xcheck.sh $(CURDIR)/$(SCAN_NETLIST)

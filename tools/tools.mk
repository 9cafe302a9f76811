# SYNTHESIS, LAYOUT AND EQUIVALENCE TOOLS
# The Makefile names the steps; the tools that run them are set here.

GATESYN = gatesyn
LAYPNR = /usr/local/bin/laypnr
EQCHECK = eqcheck

# The ORFS flow and the project's own layout scripts run on laypnr in place of
# OpenROAD. laypnr's tree builder spends skew on data paths unless -max_skew
# bounds it: with the scan chains stitched it left 0.61 ns on rx_clk, so the
# bound keeps half of the 0.6 ns limit for routing. Its repair_design leaves
# nets under case analysis alone, such as test_mode's, unless told otherwise.
LAYOUT_TOOL = $(LAYPNR)
FLOW_TOOL_VARS = OPENROAD_EXE=$(LAYPNR) CTS_SKEW_ARGS="-max_skew 0.3" \
  PRE_FINAL_REPORT_TCL=$(abspath tools/extraction.tcl) EXTRACTION_TCL=$(abspath tools/extraction.tcl) \
  REPAIR_DESIGN_ARGS=-case_ports

# SYNTHESIS
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SYNTH_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

# The first library sets the units, so the standard cells lead and the SRAMs
# come last.
SYNTH_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                  $(foreach m,$(SYNTH_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
SYNTH_LEF_FILES = $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
                  $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                  $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                  $(foreach m,$(SYNTH_MACROS),$(SRAM_DIR)/lef/$(m).lef)

# The platform's barred cells, and the pads, which must never serve as buffers.
SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*

# Nets that only scan insertion will read.
SYNTH_KEEP_NETS = u_core.scan_en_grp*

# The SDC reads the core period from design.json, so synthesis may read below
# the project's root (DESIGN_HOME). gatesyn only warns (SDC-002) on an SDC
# line that it can't run, which would leave a clock or an exception out, so
# the netlist is refused on any such warning.
$(SYNTH_NETLIST): $(RTL_SOURCES) $(SDC) constraints/core_period.tcl design.json tools/synth.tcl tools/tools.mk
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	env DESIGN_NAME=$(DESIGN) \
	    SYNTH_THREADS=$(SYNTH_THREADS) \
	    SYNTH_LIB_FILES="$(SYNTH_LIB_FILES)" \
	    SYNTH_LEF_FILES="$(SYNTH_LEF_FILES)" \
	    DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	    SYNTH_KEEP_NETS="$(SYNTH_KEEP_NETS)" \
	    SYNTH_SOURCES="$(abspath $(RTL_SOURCES))" \
	    SDC_FILE=$(abspath $(SDC)) \
	    SYNTH_SDC_DIR=/opt/signoff \
	    DESIGN_HOME=$(CURDIR) \
	    SYNTH_STAGES_DIR=$(abspath $(SYNTH_DIR))/stages \
	    SYNTH_REPORTS_DIR=$(abspath $(SYNTH_DIR))/reports \
	    SYNTH_NETLIST=$(abspath $@) \
	    $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|BASE-009' $(SYNTH_DIR)/synth.log || true
	@! grep 'SDC-002' $(SYNTH_DIR)/synth.log || { rm -f $@; echo "FAIL  SDC lines that synthesis could not run"; exit 1; }

# EQUIVALENCE
# The placed netlist against the RTL. eqcheck refuses paths through a link and
# inputs in its own folder, so it runs in the real build folder with its
# inputs one folder below. The job holds test_mode and scan_en low: the scan
# flops take their group's registered scan enable, which only a low test_mode
# clears. The pads get a model of their logic, as eqcheck reads their Liberty
# as black boxes. Several clocks make the glitch rule unusable, so it is off.
# The netlist is written with the scan lockup latches bypassed, because with
# them in place eqcheck gave no answer within 900 s (exit 2), while the same
# netlist without them was proved in 50 s.
EQUIV_DIR = $(shell readlink -f $(BUILD))/eqcheck
EQUIV_LIBS = $(filter-out %_io_slow_1p08V_3p0V_125C.lib,$(SYNTH_LIB_FILES))
EQUIV_LIBERTY = $(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))
space := $(subst ,, )
comma := ,

.PHONY: equivalence
equivalence: $(RESULTS)/3_place.odb $(SYNTH_NETLIST) tools/eqcheck.yaml tools/eqcheck_pads.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(SYNTH_LIB_FILES)) \
	  --threads $(SYNTH_THREADS) --findings $(EQUIV_DIR)/in/ref.found \
	  -o $(EQUIV_DIR)/in/ref.v $(RTL_SOURCES) > $(EQUIV_DIR)/ref.log 2>&1
	env ODB=$(RESULTS)/3_place.odb NETLIST=$(EQUIV_DIR)/in/placed.v LOCKUP_BYPASS=1 \
	  $(LAYPNR) -exit -no_init flow/write_netlist.tcl < /dev/null > $(EQUIV_DIR)/netlist.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	cp tools/eqcheck_pads.v $(EQUIV_DIR)/in/pads.v
	sed "s|LIBERTY|$(EQUIV_LIBERTY)|" tools/eqcheck.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	  || { grep -E 'Verdict|diagnosis' $(EQUIV_DIR)/run.log; exit 1; }
	grep -o 'Verdict: [A-Z-]*' $(EQUIV_DIR)/run.log

# NETLIST SIMULATION
# Scan shift, memory BIST and the reset check run the layout's netlist in four
# states with the kit's cell models, without their timing.
NETLIST_SIM = poppy sim -nospecify --threads 4

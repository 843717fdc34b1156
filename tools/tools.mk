# Team tools, their options and recipes; included by the root Makefile

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# The router takes OpenROAD's Tcl and command line
OPENROAD_EXE ?= $(shell command -v $(PNR_TOOL))

# Synthesis
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := constraints/tsu_func.sdc
STAMP_INPUTS_$(SYNTH_DIR) = $(RTL_FILES) $(RTL_LIST) $(SYNTH_SDC) $(CELL_LIBS) $(MACRO_LIBS) \
  tools/synth.tcl tools/tools.mk /opt/signoff/sdc.tcl
STAMP_SETTINGS_$(SYNTH_DIR) = $(shell $(SYNTH_TOOL) --version) period $(PERIOD) threads $(BUILD_THREADS) includes $(RTL_INCLUDES)

$(SYNTH_DIR)/inputs.sha256: $(CELL_LIBS)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_SDC=$(SYNTH_SDC) THREADS=$(BUILD_THREADS) \
	  SYNTH_LIBS="$(CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	  RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" \
	  $(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-04[0-2]" $(SYNTH_DIR)/synth.log || true

# Equivalence of a netlist with the RTL. For a layout netlist with stitched chains give
# EQUIV_SCAN=1: scan_en is held low and scan_out comes off both sides. A check that runs
# beside other work can take fewer threads with EQUIV_THREADS, and its stamp records them.
EQUIV_NAME ?= synth
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_SCAN ?= 0
EQUIV_WALL ?= 7200
EQUIV_DIR ?= build/equiv/$(EQUIV_NAME)
EQUIV_THREADS ?= $(BUILD_THREADS)
EQUIV_PASS := $(EQUIV_DIR)/pass.txt
EQUIV_REMOVE := $(if $(filter 1,$(EQUIV_SCAN)),--remove-port scan_out)
STAMP_INPUTS_$(EQUIV_DIR) = $(EQUIV_NETLIST) $(RTL_FILES) $(CELL_LIBS) $(MACRO_LIBS) \
  tools/eqcheck_job.py tools/tools.mk
STAMP_SETTINGS_$(EQUIV_DIR) = $(shell $(EQUIV_TOOL) --version) scan $(EQUIV_SCAN) threads $(EQUIV_THREADS) wall $(EQUIV_WALL)

$(EQUIV_DIR)/inputs.sha256: $(EQUIV_NETLIST)

# The checker refuses paths through links and inputs in its own folder: it runs in the
# real folder, with its inputs one folder below.
$(EQUIV_PASS): $(EQUIV_DIR)/inputs.sha256
	rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/job.yaml $@
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) $(EQUIV_REMOVE) \
	  $(addprefix -I ,$(RTL_INCLUDES)) --threads $(EQUIV_THREADS) \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { cat $(EQUIV_DIR)/ref.log; exit 1; }
	$(PYTHON) tools/eqcheck_job.py --run $(EQUIV_DIR) --top $(TOP) --netlist $(EQUIV_NETLIST) \
	  --liberty $(CELL_LIBS) $(MACRO_LIBS) --stages $(SYNTH_DIR)/stages --clocks clk pclk \
	  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL) $(if $(filter 1,$(EQUIV_SCAN)),--scan)
	cd $(realpath $(EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -n 20 equiv.log; echo "exit $$status"; \
	  if [ $$status -ne 0 ]; then exit 1; fi
	echo "equivalent: $(EQUIV_NETLIST)" > $@

# Simulator bench runs: make bench BENCH_TOP=name BENCH_FILES="files" [SEED=n]
BENCH_TOP ?=
BENCH_FILES ?=
SEED ?= 1
SIM_DIR ?= build/sim

.PHONY: bench
bench:
	@test -n "$(BENCH_TOP)" || { echo "bench: give BENCH_TOP and BENCH_FILES"; exit 1; }
	mkdir -p $(SIM_DIR)
	$(SIM_TOOL) sim --top $(BENCH_TOP) --seed $(SEED) --threads $(THREADS) $(BENCH_FILES) \
	  > $(SIM_DIR)/$(BENCH_TOP).$(SEED).log 2>&1; \
	  status=$$?; tail -n 5 $(SIM_DIR)/$(BENCH_TOP).$(SEED).log; exit $$status

# Four-state reset check of the RTL
RESET_XCHECK ?= tools/run_reset_xcheck.sh

# Router settings for the hand-off views, sourced by flow/tsu/views.tcl
VIEW_TIMING_HOOK ?= tools/views_timing.tcl

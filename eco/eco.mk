# Release 1.3.1 descriptor flags, built from a patched copy of the frozen sources
ECO_DIR := build/eco_flags
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# Patched copy
# The patches add no RTL file, so the copy's RTL list is the project's below ECO_SRC.
ECO_SOURCES := design.json $(sort $(wildcard rtl/files.f rtl/*.sv model/*.py tb/*.sv tb/models/*.sv)) \
  tests/gen_bench_cases.py tests/run_bench.sh
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,\
  $(shell $(PYTHON) -c 'import json; print(*json.load(open("design.json"))["files"])'))
ECO_CASES := $(ECO_SRC)/tests/cases/bench
STAMP_INPUTS_$(ECO_SRC) = $(ECO_SOURCES) $(ECO_PATCHES) eco/copy_design.py eco/eco.mk
STAMP_SETTINGS_$(ECO_SRC) = $(shell $(PYTHON) --version)

# Every hunk must apply where it was made, so an offset stops the copy as a failure does.
$(ECO_SRC)/design.json: $(ECO_SRC)/inputs.sha256
	+$(if $(ECO_PATCHES),,$(error no patch in eco/))
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO_SRC)/design.json
	cp --parents $(ECO_SOURCES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -d $(ECO_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
	    > $(ECO_DIR)/patch.log 2>&1 || { cat $(ECO_DIR)/patch.log; exit 1; }; \
	  if grep -q -i 'offset\|fuzz' $(ECO_DIR)/patch.log; then cat $(ECO_DIR)/patch.log; exit 1; fi; \
	done
	cd $(ECO_SRC) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tests/gen_bench_cases.py > ../gen_bench_cases.log
	$(PYTHON) eco/copy_design.py $(ECO_SRC) > $@.part
	test "$$($(PYTHON) -c 'import json, sys; print(*json.load(sys.stdin)["files"])' < $@.part)" = "$(ECO_RTL_FILES)" \
	  || { echo "$@: the patched RTL list differs from the project's"; exit 1; }
	mv $@.part $@

# Synthesis, count and equivalence of the copy run the project's rules in a sub-make. Each
# names the copy's synthesis, or the sub-make would remake it from the frozen RTL.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_MAKE := $(MAKE) --no-print-directory SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_LIST=$(ECO_SRC)/design.json \
  RTL_FILES="$(ECO_RTL_FILES)"

# The equivalence check keeps to THREADS, as the simulations do. Only synthesis takes
# BUILD_THREADS, because its netlist repeats exactly only at that count.
.PHONY: eco-src eco-check-cases eco-synth eco-count eco-equiv eco-reset-xcheck eco-clean
.PHONY: eco-test eco-model eco-bench eco-bench-lanes3 eco-test-unpatched
eco-src: $(ECO_SRC)/design.json

eco-synth: $(ECO_SRC)/design.json
	+$(ECO_MAKE) synth

eco-count: eco-synth
	+$(ECO_MAKE) count COUNT_DIR=$(ECO_DIR)/count

eco-equiv: eco-synth
	+$(ECO_MAKE) equiv EQUIV_NAME=eco_flags EQUIV_DIR=$(ECO_DIR)/equiv EQUIV_NETLIST=$(ECO_NETLIST) \
	  EQUIV_THREADS=$(THREADS)

eco-reset-xcheck: $(ECO_SRC)/design.json
	+$(ECO_MAKE) reset-xcheck XCHECK_DIR=$(ECO_DIR)/xcheck

eco-check-cases: $(ECO_SRC)/design.json
	$(PYTHON) scripts/check_case_flags.py tests/cases/bench $(ECO_CASES)

# Tests of the copy: its cases, its model, its bench on its RTL (every run, then the flags
# run from random starts, then every run with three lanes), and the flags run on the frozen RTL
eco-test: eco-check-cases eco-model eco-bench eco-bench-lanes3 eco-test-unpatched

eco-model: $(ECO_SRC)/design.json
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) $(ECO_SRC)/model/tsu_model.py --self-test

ECO_TB_DIR := $(ECO_DIR)/tb
ECO_SEEDS ?= 1 2 3 4 5
ECO_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

eco-bench: $(ECO_SRC)/design.json
	WORK_DIR=$(abspath $(ECO_TB_DIR)) sh $(ECO_SRC)/tests/run_bench.sh
	status=0; \
	for seed in $(ECO_SEEDS); do \
	  log=$(ECO_TB_DIR)/flags_seed$$seed.log; \
	  $(ECO_TB_DIR)/obj/tsu_tb +test=flags +cases=$(ECO_CASES) +period_ns=$(ECO_PERIOD_NS) \
	    +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  echo "flags, random start $$seed: $${last:-no verdict}"; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then status=1; fi; \
	done; \
	exit $$status

eco-bench-lanes3: $(ECO_SRC)/design.json
	LANES=3 WORK_DIR=$(abspath $(ECO_DIR)/tb_lanes3) sh $(ECO_SRC)/tests/run_bench.sh

# The flags run must fail on the frozen RTL, and on a flag, or it tests nothing that the patch changes.
ECO_UNPATCHED_DIR := $(ECO_DIR)/tb_unpatched

eco-test-unpatched: $(ECO_SRC)/design.json
	RTL_DIR=$(abspath rtl) WORK_DIR=$(abspath $(ECO_UNPATCHED_DIR)) sh $(ECO_SRC)/tests/run_bench.sh flags; \
	status=$$?; log=$(ECO_UNPATCHED_DIR)/flags.log; \
	if [ ! -f $$log ]; then echo "eco-test-unpatched: FAIL, the bench did not run"; exit 1; fi; \
	if [ $$status -eq 0 ]; then echo "eco-test-unpatched: FAIL, the flags run passes on the frozen RTL"; exit 1; fi; \
	if ! grep -q 'FIRST 0, LAST' $$log; then echo "eco-test-unpatched: FAIL, the run failed, but on no flag"; exit 1; fi; \
	grep -m 2 '^ERROR' $$log; grep '^flags:' $$log; \
	echo "eco-test-unpatched: PASS, the flags run fails on the frozen RTL ($$(grep -c 'FIRST 0, LAST' $$log) flag errors printed)"

eco-clean:
	rm -rf $(ECO_DIR)

# Release 1.3.1 descriptor flags, built from a patched copy of the frozen sources
FLAGS_DIR := build/eco_flags
FLAGS_SRC := $(FLAGS_DIR)/src
FLAGS_PATCHES := $(sort $(wildcard eco/*.patch))

# Patched copy
# The patches add no RTL file, so the copy's RTL list is the project's below FLAGS_SRC.
FLAGS_SOURCES := design.json $(sort $(wildcard rtl/files.f rtl/*.sv model/*.py tb/*.sv tb/models/*.sv)) \
  tests/gen_bench_cases.py tests/run_bench.sh
FLAGS_RTL_FILES := $(addprefix $(FLAGS_SRC)/,\
  $(shell $(PYTHON) -c 'import json; print(*json.load(open("design.json"))["files"])'))
FLAGS_CASES := $(FLAGS_SRC)/tests/cases/bench
STAMP_INPUTS_$(FLAGS_SRC) = $(FLAGS_SOURCES) $(FLAGS_PATCHES) eco/copy_design.py eco/eco.mk
STAMP_SETTINGS_$(FLAGS_SRC) = $(shell $(PYTHON) --version)

# Every hunk must apply where it was made, so an offset stops the copy as a failure does.
$(FLAGS_SRC)/design.json: $(FLAGS_SRC)/inputs.sha256
	+$(if $(FLAGS_PATCHES),,$(error no patch in eco/))
	rm -rf $(FLAGS_SRC)/rtl $(FLAGS_SRC)/model $(FLAGS_SRC)/tb $(FLAGS_SRC)/tests $(FLAGS_SRC)/design.json
	cp --parents $(FLAGS_SOURCES) $(FLAGS_SRC)/
	for patch in $(FLAGS_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -d $(FLAGS_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
	    > $(FLAGS_DIR)/patch.log 2>&1 || { cat $(FLAGS_DIR)/patch.log; exit 1; }; \
	  if grep -q -i 'offset\|fuzz' $(FLAGS_DIR)/patch.log; then cat $(FLAGS_DIR)/patch.log; exit 1; fi; \
	done
	cd $(FLAGS_SRC) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tests/gen_bench_cases.py > ../gen_bench_cases.log
	$(PYTHON) eco/copy_design.py $(FLAGS_SRC) > $@.part
	test "$$($(PYTHON) -c 'import json, sys; print(*json.load(sys.stdin)["files"])' < $@.part)" = "$(FLAGS_RTL_FILES)" \
	  || { echo "$@: the patched RTL list differs from the project's"; exit 1; }
	mv $@.part $@

# Synthesis, count and equivalence of the copy run the project's rules in a sub-make. Each
# names the copy's synthesis, or the sub-make would remake it from the frozen RTL.
FLAGS_SYNTH_DIR := $(FLAGS_DIR)/synth
FLAGS_NETLIST := $(FLAGS_SYNTH_DIR)/$(TOP).v
FLAGS_MAKE := $(MAKE) --no-print-directory SYNTH_DIR=$(FLAGS_SYNTH_DIR) RTL_LIST=$(FLAGS_SRC)/design.json \
  RTL_FILES="$(FLAGS_RTL_FILES)"

# The equivalence check keeps to THREADS, as the simulations do. Only synthesis takes
# BUILD_THREADS, because its netlist repeats exactly only at that count.
.PHONY: eco-src eco-check-cases eco-synth eco-count eco-equiv eco-reset-xcheck eco-clean
.PHONY: eco-test eco-model eco-bench eco-bench-lanes3 eco-test-unpatched
eco-src: $(FLAGS_SRC)/design.json

eco-synth: $(FLAGS_SRC)/design.json
	+$(FLAGS_MAKE) synth

eco-count: eco-synth
	+$(FLAGS_MAKE) count COUNT_DIR=$(FLAGS_DIR)/count

eco-equiv: eco-synth
	+$(FLAGS_MAKE) equiv EQUIV_NAME=eco_flags EQUIV_DIR=$(FLAGS_DIR)/equiv EQUIV_NETLIST=$(FLAGS_NETLIST) \
	  EQUIV_THREADS=$(THREADS)

eco-reset-xcheck: $(FLAGS_SRC)/design.json
	+$(FLAGS_MAKE) reset-xcheck XCHECK_DIR=$(FLAGS_DIR)/xcheck

eco-check-cases: $(FLAGS_SRC)/design.json
	$(PYTHON) scripts/check_case_flags.py tests/cases/bench $(FLAGS_CASES)

# Tests of the copy: its cases, its model, its bench on its RTL (every run, then the flags
# run from random starts, then every run with three lanes), and the flags run on the frozen RTL
eco-test: eco-check-cases eco-model eco-bench eco-bench-lanes3 eco-test-unpatched

eco-model: $(FLAGS_SRC)/design.json
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) $(FLAGS_SRC)/model/tsu_model.py --self-test

FLAGS_TB_DIR := $(FLAGS_DIR)/tb
FLAGS_SEEDS ?= 1 2 3 4 5
FLAGS_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

eco-bench: $(FLAGS_SRC)/design.json
	WORK_DIR=$(abspath $(FLAGS_TB_DIR)) sh $(FLAGS_SRC)/tests/run_bench.sh
	status=0; \
	for seed in $(FLAGS_SEEDS); do \
	  log=$(FLAGS_TB_DIR)/flags_seed$$seed.log; \
	  $(FLAGS_TB_DIR)/obj/tsu_tb +test=flags +cases=$(FLAGS_CASES) +period_ns=$(FLAGS_PERIOD_NS) \
	    +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  echo "flags, random start $$seed: $${last:-no verdict}"; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then status=1; fi; \
	done; \
	exit $$status

eco-bench-lanes3: $(FLAGS_SRC)/design.json
	LANES=3 WORK_DIR=$(abspath $(FLAGS_DIR)/tb_lanes3) sh $(FLAGS_SRC)/tests/run_bench.sh

# The flags run must fail on the frozen RTL, and on a flag, or it tests nothing that the patch changes.
FLAGS_UNPATCHED_DIR := $(FLAGS_DIR)/tb_unpatched

eco-test-unpatched: $(FLAGS_SRC)/design.json
	RTL_DIR=$(abspath rtl) WORK_DIR=$(abspath $(FLAGS_UNPATCHED_DIR)) sh $(FLAGS_SRC)/tests/run_bench.sh flags; \
	status=$$?; log=$(FLAGS_UNPATCHED_DIR)/flags.log; \
	if [ ! -f $$log ]; then echo "eco-test-unpatched: FAIL, the bench did not run"; exit 1; fi; \
	if [ $$status -eq 0 ]; then echo "eco-test-unpatched: FAIL, the flags run passes on the frozen RTL"; exit 1; fi; \
	if ! grep -q 'FIRST 0, LAST' $$log; then echo "eco-test-unpatched: FAIL, the run failed, but on no flag"; exit 1; fi; \
	grep -m 2 '^ERROR' $$log; grep '^flags:' $$log; \
	echo "eco-test-unpatched: PASS, the flags run fails on the frozen RTL ($$(grep -c 'FIRST 0, LAST' $$log) flag errors printed)"

eco-clean:
	rm -rf $(FLAGS_DIR)

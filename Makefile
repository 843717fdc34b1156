# Fibrolite-TSU build: synthesis, counts and equivalence here, layout from flow/flow.mk
TOP := tsu
PYTHON ?= python3

include settings.mk
ifneq ($(origin BUILD_THREADS),file)
$(error BUILD_THREADS is recorded in the stamps and is set in settings.mk only)
endif
ifeq ($(MAKELEVEL)$(origin THREADS),0command line)
$(info THREADS=$(THREADS) applies to reports and simulations only, and the stamped stages keep BUILD_THREADS=$(BUILD_THREADS))
endif

# RTL sources, from design.json once it exists
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(*json.load(open("design.json"))["files"])')
RTL_INCLUDES := $(shell $(PYTHON) -c 'import json; print(*(json.load(open("design.json")).get("inc") or []))')
RTL_LIST := design.json
else
RTL_FILES := $(shell sed -e 's/\#.*//' rtl/files.f)
RTL_INCLUDES :=
RTL_LIST := rtl/files.f
endif

# Slow corner Liberty (SS, 0.63 V, 100 C) of the three flavours in use, RVT first
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIBERTY_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS := RVT LVT SLVT
CELL_GROUPS := INVBUF SIMPLE AO OA SEQ
CELL_LIB_SOURCES := $(foreach vt,$(VT_FLAVOURS),$(foreach group,$(CELL_GROUPS),\
  $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS ?= $(LIBERTY_DIR)/fakeram7_64x256.lib

# Compressed views are unpacked once into the build folder
LIB_BUILD := build/synth/lib
CELL_LIBS := $(foreach lib,$(CELL_LIB_SOURCES),\
  $(if $(filter %.gz,$(lib)),$(LIB_BUILD)/$(notdir $(lib:.gz=)),$(lib)))

$(LIB_BUILD)/%.lib: $(LIBERTY_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.part && mv $@.part $@

# Content stamps: FOLDER/inputs.sha256 is rewritten only when the hashes of its inputs
# (STAMP_INPUTS_FOLDER) or its settings (STAMP_SETTINGS_FOLDER) change, so a stage is redone
# on new content and not on new dates.
stamp_text = sha256sum $(sort $(STAMP_INPUTS_$1)) && echo '$(STAMP_SETTINGS_$1)'

DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))

# Under make -n the stamps are compared and never written, so that a dry run
# leaves build/ as it is and still names the stages whose inputs changed. The
# rule's last line is then only printed, so make takes every stamp as remade,
# and a dry run lists every stage below the goal, more than a build would redo.
build/%/inputs.sha256: FORCE
	+$(if $(STAMP_INPUTS_$(@D)),,$(error no inputs are listed for $(@D)))
ifeq ($(DRY_RUN),)
	@mkdir -p $(@D)
	@{ $(call stamp_text,$(@D)); } 2>/dev/null | cmp -s - $@ \
	  || { { $(call stamp_text,$(@D)); } > $@.part && mv $@.part $@ && echo "$(@D): inputs changed"; }
else
	+@{ $(call stamp_text,$(@D)); } 2>/dev/null | cmp -s - $@ || echo "$(@D): inputs changed"
	@: $@ is rewritten by a build when its inputs changed
endif

# Built stages
# Each stage in STAGES has its result (STAGE_RESULT_name, beside its stamp) and
# the stage that it is built from (STAGE_FROM_name). Reports, views and pictures
# read built stages through stamps-NAME, which checks the stage and every stage
# below it and stops, naming the first stale one, instead of rebuilding.
stage_chain = $(foreach from,$(STAGE_FROM_$1),$(call stage_chain,$(from))) $1
stage_folder = $(patsubst %/,%,$(dir $(STAGE_RESULT_$1)))
stage_of = $(firstword $(foreach stage,$(STAGES),$(if $(filter $(dir $(STAGE_RESULT_$(stage))),$(dir $1)),$(stage))))

# Checks of the stages that hold the given files; a file outside them must only exist
stamps_for = $(foreach file,$1,$(or $(addprefix stamps-,$(call stage_of,$(file))),$(file)))

# Goals that rebuild stage $1 for a reader of stage $2. The views and the fanout
# merge (DERIVED_STAGES) are written from a built stage and never rebuild it.
rebuild_goal = $(if $(and $(filter $2,$(DERIVED_STAGES)),$(filter-out $1,$2)),$(STAGE_FROM_$2) $2,$2)

# Check of stage $1 for a reader of stage $2
check_stage = \
  if [ ! -f $(call stage_folder,$1)/inputs.sha256 ] || [ ! -f $(STAGE_RESULT_$1) ]; then \
    echo "$1: $(call stage_folder,$1) holds no built $1; run make $(call rebuild_goal,$1,$2) first"; exit 1; fi; \
  { $(call stamp_text,$(call stage_folder,$1)); } 2>/dev/null | cmp -s - $(call stage_folder,$1)/inputs.sha256 \
    || { echo "$1: $(call stage_folder,$1) is stale against its inputs (stamp differs); run make $(call rebuild_goal,$1,$2) first"; exit 1; }; \
  if [ $(call stage_folder,$1)/inputs.sha256 -nt $(STAGE_RESULT_$1) ]; then \
    echo "$1: $(STAGE_RESULT_$1) is older than its stamp; run make $(call rebuild_goal,$1,$2) first"; exit 1; fi;

.PHONY: FORCE
FORCE:
.DELETE_ON_ERROR:

include tools/tools.mk

STAGES += synth
STAGE_RESULT_synth = $(SYNTH_NETLIST)

# Cells, flops, area and outline
COUNT_DIR ?= build/count
STAMP_INPUTS_$(COUNT_DIR) = $(SYNTH_NETLIST) $(CELL_LIBS) $(MACRO_LIBS) scripts/count_cells.py scripts/slvt_share.py

$(COUNT_DIR)/inputs.sha256: $(SYNTH_NETLIST) $(CELL_LIBS)

$(COUNT_DIR)/counts.txt: $(COUNT_DIR)/inputs.sha256
	$(PYTHON) scripts/count_cells.py --netlist $(SYNTH_NETLIST) --top $(TOP) \
	  --liberty $(CELL_LIBS) $(MACRO_LIBS) > $@.part
	$(PYTHON) scripts/slvt_share.py $(SYNTH_NETLIST) >> $@.part
	mv $@.part $@

# Timing of the synthesized netlist at SS, ideal clocks, functional mode
TIMING_DIR ?= $(SYNTH_DIR)/timing
STAMP_INPUTS_$(TIMING_DIR) = $(SYNTH_NETLIST) $(CELL_LIBS) $(MACRO_LIBS) constraints/tsu_func.sdc scripts/synth_timing.tcl

$(TIMING_DIR)/inputs.sha256: $(SYNTH_NETLIST) $(CELL_LIBS)

$(TIMING_DIR)/paths.txt: $(TIMING_DIR)/inputs.sha256
	NETLIST=$(SYNTH_NETLIST) TOP=$(TOP) LIBS="$(CELL_LIBS) $(MACRO_LIBS)" SDC=constraints/tsu_func.sdc \
	  OUT=$(TIMING_DIR) sta -no_init -no_splash -exit scripts/synth_timing.tcl > $(TIMING_DIR)/sta.log 2>&1

.PHONY: synth count timing equiv clean
synth: $(SYNTH_NETLIST)
count: $(COUNT_DIR)/counts.txt
	@cat $<
timing: $(TIMING_DIR)/paths.txt
equiv: $(EQUIV_PASS)

# Tests: models against exact arithmetic, unit benches, the top-level bench
ARITH_CHECKS := test-recip-stage2 test-adders test-edge-float test-fma-sticky
UNIT_TESTS := test-fp test-recip test-unit-input test-unit-plane test-unit-banks
FORMAL_PROOFS := test-pin-count test-head-load test-early-gate test-rank-gates-plane test-rank-gates-input
.PHONY: test test-models test-units test-bench test-bench-lanes3 test-mutant-lanes3 test-mutant-recip-valid test-formal
.PHONY: test-mutant-first-reset test-mutant-first-accept test-reference $(UNIT_TESTS) $(FORMAL_PROOFS)

# make test runs these parts side by side, TEST_JOBS at a time, longest first.
# Each part writes its own log in TEST_LOG_DIR and prints one line, with the
# log's tail when it fails. Every part has build folders of its own. The
# simulator and the bench builds take TEST_THREADS each, so that the parts
# stay within TEST_JOBS x TEST_THREADS threads; the proofs take one.
TEST_PARTS := test-rank-gates-input test-mutant-lanes3 test-unit-input test-early-gate test-mutant-first-reset \
  test-mutant-first-accept test-bench test-bench-lanes3 test-head-load test-unit-banks test-rank-gates-plane \
  test-fma-sticky test-fma-sticky-bad test-edge-float test-edge-float-bad test-adders-bad test-recip-stage2-bad \
  test-fp test-pin-count test-unit-plane test-models test-adders test-recip test-mutant-recip-valid test-recip-stage2
TEST_JOBS := 6
TEST_THREADS := 2
TEST_LOG_DIR ?= build/test
TEST_TAIL ?= 30

test:
	+@$(MAKE) --no-print-directory -k -j $(TEST_JOBS) -O THREADS=$(TEST_THREADS) BENCH_JOBS=$(TEST_THREADS) \
	  $(TEST_PARTS:%=part-%) || { failed=$$(cd $(TEST_LOG_DIR) && ls *.failed 2> /dev/null | sed 's/\.failed$$//'); \
	  echo "make test: FAIL, $$(echo $$failed | wc -w) of $(words $(TEST_PARTS)) parts failed ($$(echo $$failed))," \
	  "logs in $(TEST_LOG_DIR)"; exit 1; }
	@echo "make test: PASS, $(words $(TEST_PARTS)) parts, logs in $(TEST_LOG_DIR)"

.PHONY: $(TEST_PARTS:%=part-%)
$(TEST_PARTS:%=part-%): part-%:
	@mkdir -p $(TEST_LOG_DIR)
	@rm -f $(TEST_LOG_DIR)/$*.failed; start=$$(date +%s); \
	if $(NESTED_MAKE) $* > $(TEST_LOG_DIR)/$*.log 2>&1; then \
	  echo "$*: pass, $$(($$(date +%s) - start)) s"; \
	else \
	  tail -n $(TEST_TAIL) $(TEST_LOG_DIR)/$*.log | sed 's/^/    /'; \
	  echo "$*: FAIL, $$(($$(date +%s) - start)) s, see $(TEST_LOG_DIR)/$*.log"; \
	  touch $(TEST_LOG_DIR)/$*.failed; exit 1; \
	fi

test-models:
	$(PYTHON) model/fp32.py
	$(PYTHON) model/recip.py
	$(PYTHON) model/tsu_model.py --self-test
	$(PYTHON) scripts/schedule_search.py --self-test

# Best plane latency of the two-lane schedule by FMA stages and extra reciprocal
# cycles, with the slot table's lane split and without it (about a minute)
.PHONY: schedule
schedule:
	$(PYTHON) scripts/schedule_search.py
	$(PYTHON) scripts/schedule_search.py --relax lanes

test-units: $(UNIT_TESTS)

test-fp:
	sh tests/run_fp_tests.sh

test-recip:
	sh tests/run_recip_test.sh

test-unit-input:
	sh tests/run_unit_input.sh

test-unit-plane:
	sh tests/run_unit_plane.sh

test-unit-banks:
	sh tests/run_unit_banks.sh

test-bench:
	sh tests/run_bench.sh

# The three-lane plane path is a build option and keeps its own schedule
test-bench-lanes3:
	LANES=3 WORK_DIR=build/tb_lanes3 sh tests/run_bench.sh

# The early gate mutant is equivalent with two lanes only, so the three-lane
# bench must fail on it
test-mutant-lanes3:
	sh tests/run_mutant_lanes3.sh

# The reciprocal's valid bits set in reset change no port, so the unit bench
# must catch that mutant
test-mutant-recip-valid:
	sh tests/run_mutant_recip_valid.sh

# FIRST flag mutants, each a patch on a copy of rtl/: first_pending without
# its reset, and first_pending set at acceptance in place of a closing
# descriptor. The bench must fail on each with a flag error.
MUTANT_FIRST_RESET ?= tests/mutants/first_reset.patch
MUTANT_FIRST_ACCEPT ?= tests/mutants/first_accept.patch
FLAG_ERROR = FIRST [01], LAST

test-mutant-first-reset:
	sh tests/run_mutant_bench.sh first_reset $(MUTANT_FIRST_RESET) '$(FLAG_ERROR)'

test-mutant-first-accept:
	sh tests/run_mutant_bench.sh first_accept $(MUTANT_FIRST_ACCEPT) '$(FLAG_ERROR)'

# Proofs that three surviving mutants (the input stage's count, the read
# port's head load, the early gate with two lanes) change no output, and that
# the rank gates of the reciprocal and of the input stage change nothing that
# a reader takes
test-formal: $(FORMAL_PROOFS)

test-pin-count:
	sh tests/formal/run_pin_count.sh

test-head-load:
	sh tests/formal/run_head_load.sh

test-early-gate:
	sh tests/formal/run_early_gate.sh

test-rank-gates-plane:
	sh tests/formal/run_rank_gates_plane.sh

test-rank-gates-input:
	sh tests/formal/run_rank_gates_input.sh

# Arithmetic checks (ARITH_CHECKS), by proof or by every input in the simulator. Each -bad target
# passes only when its check fails on every change that it lists.
.PHONY: $(ARITH_CHECKS) $(ARITH_CHECKS:=-bad)
MUST_FAIL = sh tests/must_fail.sh
COUNTEREXAMPLE = proof: FAIL (counterexample

test-recip-stage2:
	sh tests/formal/run_recip_stage2.sh

# each limit one off, and the remainder for k = 5 without its last term
test-recip-stage2-bad:
	$(MUST_FAIL) tests/formal/run_recip_stage2.sh '$(COUNTEREXAMPLE)' "s/33'h0_aaaa_aaaa;/33'h0_aaaa_aaab;/"
	$(MUST_FAIL) tests/formal/run_recip_stage2.sh '$(COUNTEREXAMPLE)' "s/33'h0_4924_9249;/33'h0_4924_9248;/"
	$(MUST_FAIL) tests/formal/run_recip_stage2.sh '$(COUNTEREXAMPLE)' "s/33'h1_3333_3333;/33'h1_3333_3334;/"
	$(MUST_FAIL) tests/formal/run_recip_stage2.sh '$(COUNTEREXAMPLE)' \
	  "s/3 \* UNIT - (fraction01 << 2) - fraction01;/3 * UNIT - (fraction01 << 2);/"

test-adders:
	sh tests/formal/run_adders.sh

# the last span of each prefix tree, the carry-in, the bias one and a sum bit of the compressor
test-adders-bad:
	$(MUST_FAIL) tests/formal/run_adders.sh '$(COUNTEREXAMPLE)' "s/span < 35;/span < 32;/"
	$(MUST_FAIL) tests/formal/run_adders.sh '$(COUNTEREXAMPLE)' \
	  "s/group_generate\[0\] | (propagate\[0\] & carry_in)/group_generate[0]/"
	$(MUST_FAIL) tests/formal/run_adders.sh '$(COUNTEREXAMPLE)' "s/second\[69:35\] | 35'd1, 1'b1/second[69:35], 1'b1/"
	$(MUST_FAIL) tests/formal/run_adders.sh '$(COUNTEREXAMPLE)' "s/1'b0, a ^ b ^ c}/1'b0, a ^ b}/"
	$(MUST_FAIL) tests/formal/run_adders.sh '$(COUNTEREXAMPLE)' "s/span < 28;/span < 16;/"

test-edge-float:
	sh tests/run_edge_to_float.sh

# the exponent bias, and the exponent of a negative power of two
test-edge-float-bad:
	$(MUST_FAIL) tests/run_edge_to_float.sh ', expected ' "s/8'd123 + {3'd0, leading}/8'd122 + {3'd0, leading}/"
	$(MUST_FAIL) tests/run_edge_to_float.sh ', expected ' "s/8'd124 + {3'd0, leading}/8'd123 + {3'd0, leading}/"

test-fma-sticky:
	sh tests/formal/run_fma_sticky.sh

# the sticky bit forced in the two arms that shift c
test-fma-sticky-bad:
	$(MUST_FAIL) tests/formal/run_fma_sticky.sh '$(COUNTEREXAMPLE)' "s/addend_sticky = ~zero_c;/addend_sticky = 1'b1;/"
	$(MUST_FAIL) tests/formal/run_fma_sticky.sh '$(COUNTEREXAMPLE)' \
	  "s/addend_sticky = |addend_shifted\[23:0\];/addend_sticky = 1'b1;/"

# The rank gate proofs read committed copies of the RTL before the gates, and
# this check compares them with the commit they come from. It needs that
# commit in the history and fails without it, so it stays out of make test,
# which an archive of a release must pass, and CI runs it on its own.
test-reference:
	sh tests/formal/make_reference.sh --check

# Bench cases against those of release 1.3, which must differ only in the
# descriptor flags (bits 220:219), and in the reset run by the block of its
# second-reset sweep (CASES_GROWN). Release 1.3's cases are read from its
# commit, so the check needs the history, and stays out of make test as
# test-reference does. CASES_1_3 names a folder to read them from instead.
RELEASE_1_3 := d5fe2ec
CASES_1_3 ?=
CASES_GROWN := resets
.PHONY: check-case-flags
check-case-flags:
	if [ -n "$(CASES_1_3)" ]; then before=$(CASES_1_3); else \
	  before=build/cases_1_3/tests/cases/bench; rm -rf build/cases_1_3; mkdir -p build/cases_1_3; \
	  git cat-file -e $(RELEASE_1_3)^{commit} 2>/dev/null \
	    || { echo "check-case-flags: FAIL, commit $(RELEASE_1_3) is not in the history"; exit 1; }; \
	  git archive $(RELEASE_1_3) tests/cases/bench > build/cases_1_3/cases.tar \
	    && tar -x -f build/cases_1_3/cases.tar -C build/cases_1_3 || exit 1; \
	fi; \
	$(PYTHON) scripts/check_case_flags.py $$before tests/cases/bench $(CASES_GROWN:%=--grown %)

# Layout stages
-include flow/flow.mk

# Stamp checks of the built stages
# A stage that a goal of the same run builds is checked after it is built.
STAMP_CHECKS = $(addprefix stamps-,$(STAGES))
.PHONY: $(STAMP_CHECKS)
$(STAMP_CHECKS): stamps-%:
	+@$(foreach stage,$(call stage_chain,$*),$(call check_stage,$(stage),$*)) \
	  echo "$*: stamps match ($(strip $(call stage_chain,$*)))"

$(foreach stage,$(filter $(STAGES),$(MAKECMDGOALS)),$(eval stamps-$(stage): $(stage)))

clean:
	rm -rf build/synth build/count build/equiv

print-%:
	@echo $($*)

# Own checks of a layout: the base's final layout unless CHECK_DIR and
# CHECK_VIEWS_DIR name another (an ECO's)
CHECK_DIR ?= $(FINAL_DIR)
CHECK_VIEWS_DIR ?= $(VIEWS_DIR)

# Scan shift of the latest layout netlist, and the four-state reset check of the RTL
SCAN_NETLIST ?= $(CHECK_DIR)/$(TOP).v
SCAN_CHAINS ?= $(CTS_DIR)/scan_chains.txt
XCHECK_DIR ?= build/xcheck

.PHONY: scan-shift reset-xcheck
SCAN_SIM_DIR ?= $(FLOW_BUILD)/scan_sim
scan-shift: $(call stamps_for,$(SCAN_NETLIST) $(SCAN_CHAINS))
	THREADS=$(THREADS) SCAN_SIM_DIR=$(SCAN_SIM_DIR) scripts/run_scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS)

reset-xcheck:
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(RTL_FILES) > $(XCHECK_DIR)/rtl.f
	THREADS=$(THREADS) XCHECK_DIR=$(XCHECK_DIR) $(RESET_XCHECK) $(XCHECK_DIR)/rtl.f

# Workload power of the placed layout at the grade's period, an estimate before the clock
# tree. The sign-off command's power check runs the workload on the placed netlist and writes
# the pin activity, then stops at extraction, which needs a routed layout, so its verdict is
# not read here; scripts/placed_power.tcl takes that activity with placement wire estimates
# and adds the grade's SRAM estimate.
PLACED_POWER_DIR ?= $(FLOW_BUILD)/placed_power
PLACED_POWER_MACRO_MW ?= 5.66
.PHONY: placed-power
placed-power: stamps-place
	rm -rf $(PLACED_POWER_DIR)
	mkdir -p $(PLACED_POWER_DIR)/layout/final
	cp $(PLACE_DIR)/tsu.def $(PLACED_POWER_DIR)/layout/final/tsu.def
	signoff run signoff/tsu_1200.toml --only power -D flow_build=$(PLACED_POWER_DIR)/layout \
	  --out $(PLACED_POWER_DIR)/signoff > $(PLACED_POWER_DIR)/activity.log 2>&1 || true
	@test -s $(PLACED_POWER_DIR)/signoff/activity/activity.tcl \
	  || { tail -n 5 $(PLACED_POWER_DIR)/activity.log; echo "placed-power: the workload left no activity"; exit 1; }
	DEF=$(PLACE_DIR)/tsu.def ACTIVITY=$(PLACED_POWER_DIR)/signoff/activity/activity.tcl \
	  OUT=$(PLACED_POWER_DIR)/power.txt PLATFORM_DIR=$(PLATFORM_DIR) SDC_FUNC=$(SDC_FUNC) \
	  MACRO_MW=$(PLACED_POWER_MACRO_MW) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
	  scripts/placed_power.tcl > $(PLACED_POWER_DIR)/power.log 2>&1 || { tail -n 5 $(PLACED_POWER_DIR)/power.log; exit 1; }
	@cat $(PLACED_POWER_DIR)/power.txt

# Scan shift and four-state reset check of the placed netlist of the CI placement, whose
# chains are stitched after global placement (the RTL freeze checks)
.PHONY: place-checks
place-checks: stamps-ci-place
	THREADS=$(THREADS) SCAN_SIM_DIR=$(CI_DIR)/scan_sim scripts/run_scan_shift.sh $(CI_DIR)/tsu.v $(CI_DIR)/scan_chains.txt
	@mkdir -p $(CI_DIR)/xcheck
	@printf '%s\n' $(abspath $(CI_DIR)/tsu.v) $(abspath $(CI_DIR)/scan_sim/cells.v) > $(CI_DIR)/xcheck/netlist.f
	THREADS=$(THREADS) XCHECK_DIR=$(CI_DIR)/xcheck $(RESET_XCHECK) $(CI_DIR)/xcheck/netlist.f

# CI after the flow through global placement: equivalence of its netlist with
# scan held off, the early sign-off checks and the floorplan check
.PHONY: equiv-place early check-floorplan
equiv-place: stamps-ci-place
	$(MAKE) equiv EQUIV_NAME=place EQUIV_NETLIST=$(CI_DIR)/tsu.v EQUIV_SCAN=1

# Release 2.0's two sign-off configurations judge its one placed layout, and
# a variant's configurations (EARLY_CONFIGS of its settings file) its own. An
# early run times its six mode and corner sessions side by side, then two
# audits, so six cores serve it and leave the rest to the work beside it.
EARLY_CONFIGS ?= signoff/tsu.toml signoff/tsu_1200.toml
EARLY_CORES ?= 6
early: stamps-ci-place
	status=0; \
	for config in $(EARLY_CONFIGS); do \
	  signoff run $$config --early $(CI_DIR)/tsu.def -j $(EARLY_CORES) || status=1; \
	done; exit $$status

check-floorplan: stamps-ci-place
	$(STAGE_ENV) TSU_UTILIZATION=$(TSU_UTILIZATION) DEF=$(CI_DIR)/tsu.def \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl
	$(if $(TSU_PIN_TABLE),$(PYTHON) scripts/pin_order.py compare $(TSU_PIN_TABLE) $(CI_DIR)/tsu.def)

# Sign-off: the whole layout from a clean checkout, the sign-off command, and
# the project's own checks of what the command does not measure
.PHONY: signoff own-checks layout-reports slvt-final check-floorplan-final
REPORTS_DIR ?= $(FLOW_BUILD)/reports

# A sub-make on a line that also runs a tool is called through NESTED_MAKE.
# Make -n runs every line that names MAKE itself, so it would run the tool.
NESTED_MAKE = $(MAKE) --no-print-directory

layout-reports: $(call stamps_for,$(CHECK_DIR)/tsu.gds) stamps-fanout-merge
	@mkdir -p $(REPORTS_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(CHECK_DIR)/tsu.def OUT=$(REPORTS_DIR) SDC_FUNC=$(SDC_FUNC) ROUTED=1 \
	  FANOUT_BEFORE=$(FANOUT_MERGED) FANOUT_LIMIT=$(FANOUT_LIMIT) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/layout_reports.tcl > $(REPORTS_DIR)/layout_reports.log 2>&1; \
	  status=$$?; cat $(REPORTS_DIR)/stage_report.txt $(REPORTS_DIR)/fanout_report.txt; exit $$status

slvt-final: $(call stamps_for,$(CHECK_DIR)/tsu.gds)
	$(PYTHON) scripts/slvt_share.py $(CHECK_DIR)/tsu.v

check-floorplan-final: $(call stamps_for,$(CHECK_DIR)/tsu.gds) $(if $(PIN_ORDER_OF),check-pin-order)
	$(STAGE_ENV) TSU_UTILIZATION=$(TSU_UTILIZATION) DEF=$(CHECK_DIR)/tsu.def \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# Pin order by edge of this layout's abstract against another layout's
# (PIN_ORDER_OF, set by a variant that keeps release 2.0's pins), and the
# comparison seen to fail on a copy of the abstract with two neighbouring
# pins of each edge swapped
PIN_ORDER_OF ?=
.PHONY: check-pin-order check-pin-order-bad
check-pin-order: $(call stamps_for,$(CHECK_VIEWS_DIR)/views.sha256 $(PIN_ORDER_OF))
	$(if $(PIN_ORDER_OF),,$(error check-pin-order: PIN_ORDER_OF names no abstract to compare with))
	$(PYTHON) scripts/pin_order.py compare $(PIN_ORDER_OF) $(CHECK_VIEWS_DIR)/tsu.lef

check-pin-order-bad: $(call stamps_for,$(CHECK_VIEWS_DIR)/views.sha256 $(PIN_ORDER_OF))
	$(if $(PIN_ORDER_OF),,$(error check-pin-order-bad: PIN_ORDER_OF names no abstract to compare with))
	@mkdir -p $(FLOW_BUILD)/pin_order_bad
	status=0; \
	for edge in west south north; do \
	  bad=$(FLOW_BUILD)/pin_order_bad/swapped_$$edge.lef; \
	  $(PYTHON) tests/pin_order_bad.py $(CHECK_VIEWS_DIR)/tsu.lef $$bad --edge $$edge || status=1; \
	  if $(PYTHON) scripts/pin_order.py compare $(PIN_ORDER_OF) $$bad > $${bad%.lef}.txt; then \
	    echo "pin order check passed an abstract with a swapped pair on the $$edge edge"; status=1; \
	  else grep MISS $${bad%.lef}.txt; fi; \
	done; exit $$status

# Release 2.0's pin table, which every floorplan reads, against one written
# again from this tree's release 2.0 layout (make pin-table writes it from
# the released DEF): the same pins in the same places, header lines aside
PIN_TABLE_2_0 := flow/tsu/pins_2_0.txt
.PHONY: pin-table check-pin-table
pin-table: check-base-def
	$(PYTHON) scripts/pin_order.py table $(BASE_DEF) --west-end 85 -o $(PIN_TABLE_2_0)

check-pin-table: check-base-def
	@mkdir -p build/pin_table
	$(PYTHON) scripts/pin_order.py table $(BASE_DEF) --west-end 85 -o build/pin_table/pins_2_0.txt
	grep -v '^#' $(PIN_TABLE_2_0) > build/pin_table/table.txt
	grep -v '^#' build/pin_table/pins_2_0.txt > build/pin_table/layout.txt
	diff build/pin_table/table.txt build/pin_table/layout.txt > build/pin_table/diff.txt \
	  && echo "check-pin-table: PASS, $(BASE_DEF) has the pins of $(PIN_TABLE_2_0)" \
	  || { head -n 20 build/pin_table/diff.txt; echo "check-pin-table: FAIL, $(BASE_DEF) moves pins of $(PIN_TABLE_2_0)"; exit 1; }

# The release 2.0 layout's final DEF against its release record; a variant
# is laid out beside it and must leave it as released
BASE_DEF ?= build/final/tsu.def
BASE_SHA256 ?= eco/base_layout.sha256
# A variant's final DEF against its own record (LAYOUT_SHA256, set by the
# variant), the base of its own metal-only changes
LAYOUT_SHA256 ?= $(BASE_SHA256)
.PHONY: check-base-def check-layout-def
check-layout-def:
	$(NESTED_MAKE) check-base-def BASE_DEF=$(FINAL_DIR)/tsu.def BASE_SHA256=$(LAYOUT_SHA256)

check-base-def:
	@test -f $(BASE_DEF) || { echo "check-base-def: FAIL, $(BASE_DEF) is not built"; exit 1; }
	@want=$$(grep -v '^#' $(BASE_SHA256) | awk 'NF { print $$1; exit }'); \
	have=$$(sha256sum $(BASE_DEF) | cut -d' ' -f1); \
	if [ -n "$$want" ] && [ "$$want" = "$$have" ]; then echo "check-base-def: PASS, $(BASE_DEF) sha256 $$have"; \
	else echo "check-base-def: FAIL, $(BASE_DEF) sha256 $$have, released $${want:-(none in $(BASE_SHA256))}"; exit 1; fi

# Hand-off reports of the final layout in HANDOFF_DIR: cells, area and workload
# power by unit, the static drop map and the worst drop by region, the clock tree at SS and FF, the SLVT
# share, and the stage and fanout reports. Power and drop are read from the
# sign-off run in SIGNOFF_RUN, which must have been made on this layout. The
# fanout report needs the placed database, so a trial folder without one skips
# both reports and fails.
HANDOFF_DIR ?= $(FLOW_BUILD)/handoff
SIGNOFF_RUN ?= build/signoff/tsu
VIEW_TOLERANCE_PS ?= 2
# The limits' SRAM access estimate for each macro, and the budget by cause that
# the power is compared with (release 1.1, run 10)
MACRO_ACCESS_MW ?= 5.0
POWER_BEFORE ?= runs/power_budget_11.tsv
STA ?= sta
LAYOUT_NAME = $(CHECK_DIR)/tsu.def, sha256 $$(sha256sum $(CHECK_DIR)/tsu.def | cut -c1-12)
.PHONY: handoff-reports layout-picture view-check

$(HANDOFF_DIR)/units.tsv: $(wildcard $(CHECK_DIR)/tsu.v $(CELL_LIBS)) scripts/unit_map.py | $(call stamps_for,$(CHECK_DIR)/tsu.gds)
	@mkdir -p $(@D)
	$(PYTHON) scripts/unit_map.py --netlist $(CHECK_DIR)/tsu.v --liberty $(CELL_LIBS) $(MACRO_LIBS) \
	  --lef $(PLATFORM_LEFS) --map $@.part --cells $(@D)/cells_by_unit.txt
	mv $@.part $@

handoff-reports: $(call stamps_for,$(CHECK_VIEWS_DIR)/views.sha256) $(HANDOFF_DIR)/units.tsv
	status=0; \
	$(PYTHON) scripts/unit_map.py --netlist $(CHECK_DIR)/tsu.v --liberty $(CELL_LIBS) $(MACRO_LIBS) \
	  --lef $(PLATFORM_LEFS) --map $(HANDOFF_DIR)/units.tsv --cells $(HANDOFF_DIR)/cells_by_unit.txt \
	  --signoff $(SIGNOFF_RUN) --def $(CHECK_DIR)/tsu.def --power $(HANDOFF_DIR)/power_by_unit.txt || status=1; \
	$(PYTHON) scripts/power_budget.py $(SIGNOFF_RUN) --def $(CHECK_DIR)/tsu.def --macro-mw $(MACRO_ACCESS_MW) \
	  --tsv $(HANDOFF_DIR)/power_by_cause.tsv > $(HANDOFF_DIR)/power_by_cause.txt || status=1; \
	$(PYTHON) scripts/power_budget.py --compare $(POWER_BEFORE) $(HANDOFF_DIR)/power_by_cause.tsv \
	  > $(HANDOFF_DIR)/power_by_cause_compare.txt || status=1; \
	$(KLAYOUT) -zz -r scripts/ir_picture.py -rd ir_dir=$(SIGNOFF_RUN)/ir -rd def_file=$(CHECK_DIR)/tsu.def \
	  -rd lefs="$(PLATFORM_LEFS)" -rd png=$(abspath $(HANDOFF_DIR))/ir_drop.png || status=1; \
	$(PYTHON) scripts/ir_regions.py $(SIGNOFF_RUN)/ir $(CHECK_DIR)/tsu.def --west-end $(TSU_WEST_END) \
	  > $(HANDOFF_DIR)/ir_regions.txt || { cat $(HANDOFF_DIR)/ir_regions.txt; status=1; }; \
	for corner in ss ff; do \
	  CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) DEF=$(CHECK_DIR)/tsu.def \
	    SPEF=$(CHECK_VIEWS_DIR)/tsu_$$corner.spef SDC=$(SDC_FUNC) OUT=$(HANDOFF_DIR)/clock_tree_$$corner.txt \
	    LAYOUT="$(LAYOUT_NAME)" $(OPENROAD) -no_init -no_splash -exit scripts/clock_tree_report.tcl \
	    > $(HANDOFF_DIR)/clock_tree_$$corner.log 2>&1 || { tail -n 5 $(HANDOFF_DIR)/clock_tree_$$corner.log; status=1; }; \
	done; \
	$(PYTHON) scripts/slvt_share.py $(CHECK_DIR)/tsu.v > $(HANDOFF_DIR)/slvt_share.txt || status=1; \
	if [ -f $(PLACE_DIR)/tsu.odb ]; then \
	  $(NESTED_MAKE) layout-reports REPORTS_DIR=$(HANDOFF_DIR) || status=1; \
	else echo "handoff-reports: no stage or fanout report, $(PLACE_DIR)/tsu.odb is missing"; status=1; fi; \
	cat $(HANDOFF_DIR)/cells_by_unit.txt $(HANDOFF_DIR)/power_by_unit.txt $(HANDOFF_DIR)/power_by_cause_compare.txt \
	  $(HANDOFF_DIR)/ir_regions.txt \
	  $(HANDOFF_DIR)/clock_tree_ss.txt \
	  $(HANDOFF_DIR)/clock_tree_ff.txt $(HANDOFF_DIR)/slvt_share.txt || status=1; \
	exit $$status

# Layout picture for the README: cells by unit, macros outlined, no wiring
# (spare cells black, those in USED_SPARES ringed)
USED_SPARES ?=
layout-picture: $(HANDOFF_DIR)/units.tsv
	$(KLAYOUT) -zz -r scripts/unit_picture.py -rd def_file=$(CHECK_DIR)/tsu.def -rd units=$< \
	  -rd lefs="$(PLATFORM_LEFS)" -rd used="$(USED_SPARES)" -rd png=$(abspath $(HANDOFF_DIR))/tsu_units.png

# Timing models against flat timing of the routed layout, every port bit of
# every interface, a flat and a model session at each corner. The summaries go
# into view_check.rst, every figure into view_check/view_check_CORNER_ports.rst.
view-check: $(call stamps_for,$(CHECK_VIEWS_DIR)/views.sha256)
	@mkdir -p $(HANDOFF_DIR)/view_check
	status=0; \
	for corner in ss ff; do \
	  rm -f $(HANDOFF_DIR)/view_check/flat_$$corner.tsv $(HANDOFF_DIR)/view_check/view_check_$$corner*.rst; \
	  SIDE=flat CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) DEF=$(CHECK_DIR)/tsu.def \
	    SPEF=$(CHECK_VIEWS_DIR)/tsu_$$corner.spef SDC=$(CHECK_VIEWS_DIR)/tsu_views.sdc \
	    FLAT_TABLE=$(HANDOFF_DIR)/view_check/flat_$$corner.tsv FLAT_SDC=$(HANDOFF_DIR)/view_check/flat_$$corner.sdc \
	    $(OPENROAD) -no_init -no_splash -exit scripts/view_check.tcl > $(HANDOFF_DIR)/view_check/flat_$$corner.log 2>&1 \
	    || { tail -n 5 $(HANDOFF_DIR)/view_check/flat_$$corner.log; status=1; }; \
	  SIDE=model CORNER=$$corner MODEL=$(CHECK_VIEWS_DIR)/tsu_$$corner.lib NETLIST=$(CHECK_VIEWS_DIR)/tsu.v \
	    WRAPPER=$(HANDOFF_DIR)/view_check/tsu_model.v TOLERANCE_PS=$(VIEW_TOLERANCE_PS) \
	    FLAT_TABLE=$(HANDOFF_DIR)/view_check/flat_$$corner.tsv FLAT_SDC=$(HANDOFF_DIR)/view_check/flat_$$corner.sdc \
	    LAYOUT="layout $(LAYOUT_NAME); model $(CHECK_VIEWS_DIR)/tsu_$$corner.lib; parasitics $(CHECK_VIEWS_DIR)/tsu_$$corner.spef" \
	    OUT=$(HANDOFF_DIR)/view_check/view_check_$$corner.rst \
	    PORTS_OUT=$(HANDOFF_DIR)/view_check/view_check_$${corner}_ports.rst \
	    $(STA) -no_init -no_splash -exit scripts/view_check.tcl || status=1; \
	done; \
	cat $(HANDOFF_DIR)/view_check/view_check_ss.rst $(HANDOFF_DIR)/view_check/view_check_ff.rst \
	  > $(HANDOFF_DIR)/view_check.rst || status=1; \
	cat $(HANDOFF_DIR)/view_check.rst; exit $$status

# Spare cells of the final layout against the plan, and the report seen to
# fail on a layout with a spare removed and on one with a spare flop's clock
# behind a clock gate
TSU_SPARE_REACH ?= 30
SPARE_DEF ?= $(CHECK_DIR)/tsu.def
SPARE_REPORT ?= $(FLOW_BUILD)/spares/spare_report.txt
SPARE_USED_ALLOWED ?= 0
SPARE_REPORT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TSU_SPARE_PITCH=$(TSU_SPARE_PITCH) TSU_MACRO_HALO=$(TSU_MACRO_HALO) \
  TSU_SPARE_REACH=$(TSU_SPARE_REACH) SCAN_CHAINS=$(SCAN_CHAINS)
.PHONY: spare-report spare-report-bad
spare-report: $(call stamps_for,$(SPARE_DEF) $(SCAN_CHAINS))
	$(SPARE_REPORT_ENV) DEF=$(SPARE_DEF) OUT=$(SPARE_REPORT) USED_ALLOWED=$(SPARE_USED_ALLOWED) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/spare_report.tcl > $(SPARE_REPORT:.txt=.log) 2>&1; \
	  status=$$?; cat $(SPARE_REPORT) || status=1; exit $$status

spare-report-bad: $(call stamps_for,$(CHECK_DIR)/tsu.gds)
	@mkdir -p $(FLOW_BUILD)/spares/bad
	status=0; \
	for fault in removed:spare_c05_nand2_0 gated:spare_c10_flop_0; do \
	  def=$(FLOW_BUILD)/spares/bad/$${fault%%:*}.def; \
	  $(PYTHON) tests/spare_report_bad.py $(CHECK_DIR)/tsu.def $$def --fault $${fault%%:*} --spare $${fault#*:} || status=1; \
	  if $(SPARE_REPORT_ENV) DEF=$$def OUT=$${def%.def}.txt \
	    $(OPENROAD) -no_init -no_splash -exit scripts/spare_report.tcl > $${def%.def}.log 2>&1; then \
	    echo "spare report passed a layout with a $${fault%%:*} spare"; status=1; \
	  else grep MISS $${def%.def}.txt | head -n 3; fi; \
	done; exit $$status

# Checks of the metal-only ECO stage (its hash check, the V1 landing check,
# the DEF wiring and GDS comparisons), each on a bad input made from the
# final layout
ECO_LAYERS_ALLOWED = M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
.PHONY: eco-faults
eco-faults: $(call stamps_for,$(CHECK_DIR)/tsu.gds)
	$(LATE_ENV) THREADS=$(THREADS) PNR_RUN="$(PNR_RUN)" PYTHON_EXE=$(PYTHON_EXE) BASE_DIR=$(CHECK_DIR) \
	  ECO_LAYERS_ALLOWED="$(ECO_LAYERS_ALLOWED)" WORK_DIR=$(FLOW_BUILD)/eco_faults sh tests/run_eco_faults.sh

# Equivalence of the final netlist (scan chains, tree, spares and repair
# buffers in it) with the RTL, scan_en held low
.PHONY: equiv-final
equiv-final: $(call stamps_for,$(CHECK_DIR)/tsu.gds)
	$(MAKE) equiv EQUIV_NAME=final EQUIV_DIR=$(FLOW_BUILD)/equiv/final EQUIV_NETLIST=$(CHECK_DIR)/tsu.v EQUIV_SCAN=1

# Four-state reset check of the final netlist, with the cell models of the
# scan shift check
XCHECK_FINAL_DIR ?= $(FLOW_BUILD)/xcheck_final
.PHONY: reset-xcheck-final
reset-xcheck-final: $(call stamps_for,$(SCAN_NETLIST))
	@mkdir -p $(XCHECK_FINAL_DIR)
	scripts/scan_models.sh $(XCHECK_FINAL_DIR) > $(XCHECK_FINAL_DIR)/models.log 2>&1 \
	  || { cat $(XCHECK_FINAL_DIR)/models.log; exit 1; }
	@printf '%s\n' $(abspath $(SCAN_NETLIST)) $(abspath $(XCHECK_FINAL_DIR)/cells.v) > $(XCHECK_FINAL_DIR)/netlist.f
	THREADS=$(THREADS) XCHECK_DIR=$(XCHECK_FINAL_DIR) $(RESET_XCHECK) $(XCHECK_FINAL_DIR)/netlist.f

OWN_CHECKS ?= scan-shift reset-xcheck reset-xcheck-final layout-reports slvt-final check-floorplan-final view-check \
  spare-report spare-report-bad eco-faults equiv-final check-pin-table

own-checks:
	status=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then echo "own check $$check passed$(if $(VARIANT), ($(VARIANT)))"; \
	  else echo "own check $$check failed$(if $(VARIANT), ($(VARIANT)))"; status=1; fi; \
	done; exit $$status

# Sign-off of both layouts with their own checks
# Release 2.0's layout is signed off at the requirements' 0.943 ns and at the
# grade's 0.833 ns, and the compact derivative's (VARIANT=compact) at 0.833 ns
# in its own outline, one whole run after the other. Release 2.0's final DEF
# must keep its released sha256. The own checks of both layouts run beside
# the sign-off runs, one layout after the other, into build/own_checks.log.
# A release run adds SIGNOFF_FLAGS=--release, under which an open item fails.
SIGNOFF_FLAGS ?=
SIGNOFF_VARIANTS ?= compact

.PHONY: own-checks-all
own-checks-all:
	status=0; \
	$(NESTED_MAKE) own-checks || status=1; \
	for variant in $(SIGNOFF_VARIANTS); do \
	  $(NESTED_MAKE) VARIANT=$$variant own-checks || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "own checks: every check of every layout passed"; \
	else echo "own checks: FAIL, see the lines 'own check ... failed'"; fi; exit $$status

signoff: final
	$(MAKE) --no-print-directory views fanout-merge
	for variant in $(SIGNOFF_VARIANTS); do \
	  $(MAKE) --no-print-directory VARIANT=$$variant final views fanout-merge || exit 1; \
	done
	status=0; \
	$(NESTED_MAKE) own-checks-all > build/own_checks.log 2>&1 & own=$$!; \
	$(NESTED_MAKE) check-base-def || status=1; \
	for variant in $(SIGNOFF_VARIANTS); do \
	  $(NESTED_MAKE) VARIANT=$$variant check-layout-def || status=1; \
	done; \
	signoff run signoff/tsu.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/tsu_1200.toml $(SIGNOFF_FLAGS) || status=1; \
	for variant in $(SIGNOFF_VARIANTS); do \
	  signoff run signoff/tsu_$$variant.toml $(SIGNOFF_FLAGS) || status=1; \
	done; \
	wait $$own || status=1; \
	grep -E "^own check" build/own_checks.log; \
	exit $$status

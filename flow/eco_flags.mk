# Metal-only ECO of the descriptor flags on the released base layout; included
# by the root Makefile after flow/flow.mk

# The base is the released final layout. Its DEF must have the recorded
# sha256, and the stage never rebuilds it.
ECO_BASE_DIR ?= $(FLOW_BUILD)/final
ECO_BASE_DEF = $(ECO_BASE_DIR)/tsu.def
ECO_BASE_GDS = $(ECO_BASE_DIR)/tsu.gds
ECO_BASE_SHA256 ?= eco/base_layout.sha256
ECO_EDIT ?= $(FLOW_DIR)/tsu/eco_flags_logic.tcl
ECO_FLAGS_DIR = $(FLOW_BUILD)/eco_flags
ECO_LAYOUT_DIR = $(ECO_FLAGS_DIR)/layout
ECO_FINAL_DIR = $(ECO_FLAGS_DIR)/final

# The router's result depends on its thread count, so the ECO has its own.
ECO_THREADS := 4
ECO_ENV = $(LATE_ENV) THREADS=$(ECO_THREADS) ROUTE_THREADS=$(ECO_THREADS) ECO_BASE_DEF=$(ECO_BASE_DEF) \
  ECO_BASE_SHA256=$(ECO_BASE_SHA256) ECO_EDIT=$(ECO_EDIT)
ECO_LAYERS_ALLOWED = M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6

# Edits on the spares, and the routing of the changed nets alone
STAMP_INPUTS_$(ECO_LAYOUT_DIR) = $(ECO_BASE_DEF) $(ECO_BASE_SHA256) $(ECO_EDIT) $(FLOW_DIR)/tsu/eco_flags.tcl \
  $(FLOW_DIR)/tsu/eco_read.tcl $(FLOW_DIR)/tsu/eco_route.tcl $(FLOW_DIR)/lib/report.tcl \
  scripts/def_splice.py scripts/def_nets.py
STAMP_SETTINGS_$(ECO_LAYOUT_DIR) = $(ECO_THREADS) $(PNR_TOOL)

$(ECO_LAYOUT_DIR)/inputs.sha256: $(ECO_BASE_DEF)

STAGES += eco-flags-layout
STAGE_RESULT_eco-flags-layout = $(ECO_LAYOUT_DIR)/tsu.def
STAGE_FROM_eco-flags-layout =

$(ECO_LAYOUT_DIR)/tsu.def: $(ECO_LAYOUT_DIR)/inputs.sha256
	rm -f $(@D)/tsu_edited.def $(@D)/tsu_routed.def $(@D)/eco_nets.txt
	$(ECO_ENV) STAGE_DIR=$(@D) $(PNR_RUN) $(FLOW_DIR)/tsu/eco_flags.tcl > $(@D)/eco_flags.log 2>&1 \
	  || { tail -n 30 $(@D)/eco_flags.log; exit 1; }
	@grep "^eco:" $(@D)/eco_flags.log
	$(ECO_ENV) STAGE_DIR=$(@D) $(PNR_RUN) $(FLOW_DIR)/tsu/eco_route.tcl > $(@D)/eco_route.log 2>&1 \
	  || { tail -n 30 $(@D)/eco_route.log; exit 1; }
	@grep "^eco route:" $(@D)/eco_route.log
	$(PYTHON_EXE) scripts/def_splice.py --edited $(@D)/tsu_edited.def --routed $(@D)/tsu_routed.def \
	  --nets $(@D)/eco_nets.txt --out $@.part
	mv $@.part $@

# Final layout: checks, timing, netlist and merged GDS, then the comparisons
# with the base. The GDS takes its name only when all of them pass.
STAMP_INPUTS_$(ECO_FINAL_DIR) = $(ECO_LAYOUT_DIR)/tsu.def $(ECO_BASE_DEF) $(ECO_BASE_GDS) $(LATE_SCRIPTS) \
  $(FLOW_DIR)/tsu/eco_read.tcl $(FLOW_DIR)/tsu/eco_final.tcl $(FLOW_DIR)/tsu/eco_timing.tcl \
  scripts/gds_merge.py scripts/gds_compare.py scripts/def_wiring_compare.py scripts/def_nets.py \
  $(PLATFORM_DIR)/KLayout/asap7.lyt $(PLATFORM_GDS)
STAMP_SETTINGS_$(ECO_FINAL_DIR) = $(LATE_SETTINGS) $(ECO_THREADS) $(ECO_LAYERS_ALLOWED)

$(ECO_FINAL_DIR)/inputs.sha256: $(ECO_LAYOUT_DIR)/tsu.def

STAGES += eco-flags
STAGE_RESULT_eco-flags = $(ECO_FINAL_DIR)/tsu.gds
STAGE_FROM_eco-flags = eco-flags-layout

$(ECO_FINAL_DIR)/tsu.gds: $(ECO_FINAL_DIR)/inputs.sha256
	rm -f $@ $(@D)/eco_net_count.txt
	cp $(ECO_LAYOUT_DIR)/tsu.def $(ECO_LAYOUT_DIR)/eco_nets.txt $(@D)/
	$(ECO_ENV) STAGE_DIR=$(@D) $(PNR_RUN) $(FLOW_DIR)/tsu/eco_final.tcl > $(@D)/eco_final.log 2>&1 \
	  || { tail -n 30 $(@D)/eco_final.log; exit 1; }
	@grep "^eco final:" $(@D)/eco_final.log
	$(ECO_ENV) LOAD_DB=$(@D)/tsu.odb STAGE_DIR=$(@D) $(PNR_RUN) $(FLOW_DIR)/tsu/eco_timing.tcl \
	  > $(@D)/eco_timing.log 2>&1 || { tail -n 30 $(@D)/eco_timing.log; exit 1; }
	@cat $(@D)/eco_paths.txt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(PLATFORM_LEFS) --reference-dir $(@D) > $(@D)/klayout_tech.log 2>&1 \
	  || { cat $(@D)/klayout_tech.log; exit 1; }
	$(KLAYOUT) -zz -rd design_name=$(TOP) -rd in_def=$(@D)/tsu.def -rd in_files="$(PLATFORM_GDS)" \
	  -rd allow_empty='fakeram7_64x256' -rd out_file=$(@D)/tsu_merge.gds -rd tech_file=$(@D)/klayout.lyt \
	  -r scripts/gds_merge.py > $(@D)/gds_merge.log 2>&1 \
	  || { tail -n 30 $(@D)/gds_merge.log; exit 1; }
	if grep -q -i "warning.*via\|error" $(@D)/gds_merge.log; then grep -i "warning.*via\|error" $(@D)/gds_merge.log | head; exit 1; fi
	$(PYTHON_EXE) scripts/gds_compare.py --base $(ECO_BASE_GDS) --eco $(@D)/tsu_merge.gds --tech $(@D)/klayout.lyt \
	  --threads $(ECO_THREADS) --allow $(ECO_LAYERS_ALLOWED) > $(@D)/gds_compare.txt; \
	  status=$$?; cat $(@D)/gds_compare.txt; exit $$status
	$(PYTHON_EXE) scripts/def_wiring_compare.py --base $(ECO_BASE_DEF) --eco $(@D)/tsu.def --nets $(@D)/eco_nets.txt \
	  > $(@D)/wiring_compare.txt; status=$$?; tail -n 4 $(@D)/wiring_compare.txt; exit $$status
	grep -c . $(@D)/eco_nets.txt > $(@D)/eco_net_count.txt
	@echo "eco-flags: $$(cat $(@D)/eco_net_count.txt) nets rerouted, the ECO's own"
	mv $(@D)/tsu_merge.gds $@

.PHONY: eco-flags-layout eco-flags eco-flags-faults
eco-flags-layout: $(ECO_LAYOUT_DIR)/tsu.def
eco-flags: $(ECO_FINAL_DIR)/tsu.gds

# The stage's own checks on bad inputs made from the built ECO: each must fail
eco-flags-faults: stamps-eco-flags
	$(ECO_ENV) PNR_RUN="$(PNR_RUN)" PYTHON_EXE=$(PYTHON_EXE) ECO_FINAL_DIR=$(ECO_FINAL_DIR) \
	  ECO_BASE_GDS=$(ECO_BASE_GDS) ECO_LAYERS_ALLOWED="$(ECO_LAYERS_ALLOWED)" WORK_DIR=$(ECO_FLAGS_DIR)/faults \
	  sh tests/run_eco_flags_faults.sh

# Hand-off views of the ECO layout, written as the base's views are (the
# views rule of flow/flow.mk belongs to the frozen base and reads its final
# layout alone)
ECO_VIEWS_DIR = $(ECO_FLAGS_DIR)/views
STAMP_INPUTS_$(ECO_VIEWS_DIR) = $(ECO_FINAL_DIR)/tsu.odb $(ECO_FINAL_DIR)/tsu.gds $(LATE_SCRIPTS) \
  $(FLOW_DIR)/tsu/views.tcl $(SDC_SHIFT) scripts/check_abstract.py $(VIEW_TIMING_HOOK)
STAMP_SETTINGS_$(ECO_VIEWS_DIR) = $(LATE_SETTINGS)

$(ECO_VIEWS_DIR)/inputs.sha256: stamps-eco-flags

STAGES += eco-flags-views
DERIVED_STAGES += eco-flags-views
STAGE_RESULT_eco-flags-views = $(ECO_VIEWS_DIR)/views.sha256
STAGE_FROM_eco-flags-views = eco-flags

$(ECO_VIEWS_DIR)/views.sha256: $(ECO_VIEWS_DIR)/inputs.sha256
	rm -f $(addprefix $(@D)/,$(VIEW_FILES))
	grep -v "set_driving_cell" $(SDC_FUNC) > $(@D)/tsu_views.sdc
	for corner in ss ff; do \
	  $(LATE_ENV) LOAD_DB=$(ECO_FINAL_DIR)/tsu.odb STAGE_DIR=$(@D) VIEW_CORNER=$$corner VIEW_SDC=$(@D)/tsu_views.sdc \
	    VIEW_TIMING_HOOK=$(VIEW_TIMING_HOOK) \
	    $(PNR_RUN) $(FLOW_DIR)/tsu/views.tcl > $(@D)/views_$$corner.log 2>&1 \
	    || { tail -n 30 $(@D)/views_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	  sdc=$(SDC_FUNC); [ $$mode = shift ] && sdc=$(SDC_SHIFT); \
	  $(LATE_ENV) LOAD_DB=$(ECO_FINAL_DIR)/tsu.odb STAGE_DIR=$(@D) VIEW_CORNER=ss VIEW_MODE=$$mode VIEW_SDC=$$sdc \
	    VIEW_TIMING_HOOK=$(VIEW_TIMING_HOOK) \
	    $(PNR_RUN) $(FLOW_DIR)/tsu/views.tcl > $(@D)/views_$$mode.log 2>&1 \
	    || { tail -n 30 $(@D)/views_$$mode.log; exit 1; }; \
	done
	$(PYTHON_EXE) scripts/check_abstract.py --lef $(@D)/tsu.lef --def $(ECO_FINAL_DIR)/tsu.def --layer M9
	sha256sum $(addprefix $(@D)/,$(VIEW_FILES)) $(ECO_FINAL_DIR)/tsu.gds > $@.part
	mv $@.part $@

.PHONY: eco-flags-views
eco-flags-views: $(ECO_VIEWS_DIR)/views.sha256

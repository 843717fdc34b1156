# Layout stages of tsu; included by the root Makefile after tools/tools.mk

FLOW_DIR := flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR_RUN = $(PNR_TOOL) -no_init -no_splash -exit
OPENROAD ?= openroad
PYTHON_EXE ?= python3
SDC_FUNC ?= constraints/tsu_func.sdc
PLACE_NETLIST ?= $(SYNTH_NETLIST)

# Variants: the same netlist laid out again with other settings. make
# VARIANT=NAME reads flow/tsu/NAME.mk, which sets the variant's build folder
# (FLOW_BUILD), its outline file and every setting that differs from release
# 2.0's layout, whose settings stand below as the defaults.
VARIANT ?=
ifneq ($(VARIANT),)
VARIANT_FILE := $(FLOW_DIR)/tsu/$(VARIANT).mk
ifeq ($(wildcard $(VARIANT_FILE)),)
$(error VARIANT=$(VARIANT): $(VARIANT_FILE) does not exist)
endif
include $(VARIANT_FILE)
endif

# Layout stages build below FLOW_BUILD, so that a trial can have a folder of its own
FLOW_BUILD ?= build

# Outline
# The outline is fixed at RTL freeze: flow/tsu/outline.mk holds it as plain
# numbers, with the commit of the netlist that it came from. 'make outline'
# derives a new one from the cell count into the build folder, for the next
# freeze only, and no layout stage depends on it.
TSU_UTILIZATION ?= 0.53
TSU_ASPECT ?= 5
TSU_OUTLINE_FILE ?= $(FLOW_DIR)/tsu/outline.mk
TSU_OUTLINE_DERIVED ?= $(COUNT_DIR)/outline.mk
include $(TSU_OUTLINE_FILE)

# The macro row sits against the north edge, on a row and with its M4 pins on
# tracks (place_macro snaps them to the 0.048 um pitch), so its bottom edge
# lies on a multiple of 2.16 um. The row count steps down until the top gap
# is under a row, and the width then takes up the area.
TSU_MACRO_HEIGHT ?= 46.8
TSU_MACRO_Y_STEP ?= 2.16

$(TSU_OUTLINE_DERIVED): $(COUNT_DIR)/counts.txt
	awk -v netlist=$(PLACE_NETLIST) -v sum=$$(sha256sum $(PLACE_NETLIST) | cut -c1-16) \
	  -v aspect=$(TSU_ASPECT) -v util=$(TSU_UTILIZATION) \
	  -v macro_height=$(TSU_MACRO_HEIGHT) -v macro_step=$(TSU_MACRO_Y_STEP) -F'  +' ' \
	  function up(value, step) { return (value == int(value / step) * step) ? value : (int(value / step) + 1) * step } \
	  /^cell area, flops as SDFHx1/ { cells = $$2 } \
	  /^macro area/ { macros = $$2 } \
	  /^standard cells/ { count = $$2 } \
	  END { \
	    if (cells == "" || macros == "") { print "outline: counts.txt lacks an area" > "/dev/stderr"; exit 1 } \
	    core = (cells + macros) / util; \
	    width = up(sqrt(core * aspect), 0.054); rows = int(up(core / width, 0.27) / 0.27 + 0.5); \
	    for (tries = 0; tries < 8; tries++) { \
	      height = rows * 0.27; macro_y = int((height - macro_height) / macro_step + 1e-6) * macro_step; \
	      if (height - macro_y - macro_height < 0.27 - 1e-6) break; \
	      rows-- } \
	    if (tries == 8) { print "outline: no row count puts the macros flush" > "/dev/stderr"; exit 1 } \
	    width = up(core / height, 0.054); \
	    printf "# Derived by the outline rule of flow/flow.mk from %s (sha256 %s)\n", netlist, sum; \
	    printf "# %d cells of %.1f um2 (flops as SDFHx1) and %.1f um2 of macros at %.0f%% utilization\n", count, cells, macros, 100 * util; \
	    printf "TSU_DIE_WIDTH = %.3f\nTSU_DIE_HEIGHT = %.3f\n", width, height }' $< > $@.part
	mv $@.part $@
	@cat $@

# Floorplan settings
TSU_WEST_END ?= 85
# Mirrored pairs (r0 | MY R0 | MY R0 | MY R0) routed globally with less overflow
# than seven R0 macros with a channel each; r0 stays selectable.
TSU_MACRO_STYLE ?= mirrored
TSU_MACRO_HALO ?= 2
SYNC_FIRST_STAGE ?= *sync?stage1*
# Global placement's target density (the placer raises it to the free area's
# utilization when that is higher)
TSU_PLACE_DENSITY ?= 0.6
# Pins: in a pin table's order by edge (scripts/pin_order.py), or, with no
# table, placed by the pin placer from connectivity in each interface's region.
# Release 2.0's pins were placed by the pin placer, whose order follows the
# netlist, so every layout since takes them from release 2.0's table, which
# on release 2.0's outline puts each pin where release 2.0 has it.
TSU_PIN_TABLE ?= flow/tsu/pins_2_0.txt

STAGE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(BUILD_THREADS) SDC_FUNC=$(SDC_FUNC) \
  TSU_DIE_WIDTH=$(TSU_DIE_WIDTH) TSU_DIE_HEIGHT=$(TSU_DIE_HEIGHT) TSU_WEST_END=$(TSU_WEST_END) \
  TSU_MACRO_STYLE=$(TSU_MACRO_STYLE) TSU_MACRO_HALO=$(TSU_MACRO_HALO) \
  SYNC_FIRST_STAGE='$(SYNC_FIRST_STAGE)' TSU_PLACE_DENSITY=$(TSU_PLACE_DENSITY) TSU_PIN_TABLE=$(TSU_PIN_TABLE)
STAGE_SETTINGS = $(PERIOD) $(TSU_DIE_WIDTH) $(TSU_DIE_HEIGHT) $(TSU_WEST_END) $(TSU_MACRO_STYLE) \
  $(TSU_MACRO_HALO) $(SYNC_FIRST_STAGE) $(BUILD_THREADS) $(PNR_TOOL) density $(TSU_PLACE_DENSITY) \
  pins $(or $(TSU_PIN_TABLE),placer)
COMMON_SCRIPTS = $(FLOW_DIR)/tsu/setup.tcl scripts/check_floorplan.tcl $(FLOW_DIR)/lib/macros.tcl \
  $(FLOW_DIR)/lib/sdc.tcl $(SDC_FUNC) /opt/signoff/sdc.tcl

# Floorplan
FLOORPLAN_DIR = $(FLOW_BUILD)/floorplan
STAMP_INPUTS_$(FLOORPLAN_DIR) = $(PLACE_NETLIST) $(COMMON_SCRIPTS) $(FLOW_DIR)/tsu/floorplan.tcl \
  $(FLOW_DIR)/tsu/pdn.tcl $(FLOW_DIR)/tsu/scan.tcl $(FLOW_DIR)/tsu/pins.tcl $(TSU_OUTLINE_FILE) $(TSU_PIN_TABLE)
STAMP_SETTINGS_$(FLOORPLAN_DIR) = $(STAGE_SETTINGS)

$(FLOORPLAN_DIR)/inputs.sha256: $(PLACE_NETLIST)

STAGES += floorplan
STAGE_RESULT_floorplan = $(FLOORPLAN_DIR)/tsu.odb
STAGE_FROM_floorplan = $(call stage_of,$(PLACE_NETLIST))

$(FLOORPLAN_DIR)/tsu.odb: $(FLOORPLAN_DIR)/inputs.sha256
	$(STAGE_ENV) NETLIST=$(PLACE_NETLIST) STAGE_DIR=$(@D) \
	  $(PNR_RUN) $(FLOW_DIR)/tsu/floorplan.tcl > $(@D)/floorplan.log 2>&1 \
	  || { tail -n 30 $(@D)/floorplan.log; exit 1; }

# Placement: global placement, repair, detailed placement; the chains are
# stitched after the clock tree
PLACE_DIR = $(FLOW_BUILD)/place
STAMP_INPUTS_$(PLACE_DIR) = $(FLOORPLAN_DIR)/tsu.odb $(COMMON_SCRIPTS) $(FLOW_DIR)/tsu/place.tcl \
  $(FLOW_DIR)/tsu/scan.tcl
STAMP_SETTINGS_$(PLACE_DIR) = $(STAGE_SETTINGS)

$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DIR)/tsu.odb

STAGES += place
STAGE_RESULT_place = $(PLACE_DIR)/tsu.odb
STAGE_FROM_place = floorplan

$(PLACE_DIR)/tsu.odb: $(PLACE_DIR)/inputs.sha256
	$(STAGE_ENV) LOAD_DB=$(FLOORPLAN_DIR)/tsu.odb STAGE_DIR=$(@D) \
	  $(PNR_RUN) $(FLOW_DIR)/tsu/place.tcl > $(@D)/place.log 2>&1 \
	  || { tail -n 30 $(@D)/place.log; exit 1; }
	$(STAGE_ENV) TSU_UTILIZATION=$(TSU_UTILIZATION) DEF=$(@D)/tsu.def SCAN_STITCHED=0 \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(@D)/check_floorplan.log 2>&1 \
	  || { grep -E "MISS|check_floorplan" $(@D)/check_floorplan.log; exit 1; }

# Spare cells: clusters on a grid over the standard-cell area, after the
# design is placed and legalized, so that the tree, the chains, every repair,
# routing and fill keep them
TSU_SPARE_PITCH ?= 24
SPARES_DIR = $(FLOW_BUILD)/spares
STAMP_INPUTS_$(SPARES_DIR) = $(PLACE_DIR)/tsu.odb $(COMMON_SCRIPTS) $(FLOW_DIR)/tsu/spares.tcl \
  $(FLOW_DIR)/tsu/spare_plan.tcl
STAMP_SETTINGS_$(SPARES_DIR) = $(STAGE_SETTINGS) $(TSU_SPARE_PITCH)

$(SPARES_DIR)/inputs.sha256: $(PLACE_DIR)/tsu.odb

STAGES += spares
STAGE_RESULT_spares = $(SPARES_DIR)/tsu.odb
STAGE_FROM_spares = place

$(SPARES_DIR)/tsu.odb: $(SPARES_DIR)/inputs.sha256
	$(STAGE_ENV) TSU_SPARE_PITCH=$(TSU_SPARE_PITCH) LOAD_DB=$(PLACE_DIR)/tsu.odb STAGE_DIR=$(@D) \
	  $(PNR_RUN) $(FLOW_DIR)/tsu/spares.tcl > $(@D)/spares.log 2>&1 \
	  || { tail -n 30 $(@D)/spares.log; exit 1; }

# CI: floorplan and global placement with the checks that stop a landing
CI_DIR = $(FLOW_BUILD)/ci_place
STAMP_INPUTS_$(CI_DIR) = $(STAMP_INPUTS_$(FLOORPLAN_DIR)) $(FLOW_DIR)/tsu/place.tcl
STAMP_SETTINGS_$(CI_DIR) = $(STAGE_SETTINGS)

$(CI_DIR)/inputs.sha256: $(PLACE_NETLIST)

STAGES += ci-place
STAGE_RESULT_ci-place = $(CI_DIR)/passed
STAGE_FROM_ci-place = $(call stage_of,$(PLACE_NETLIST))

$(CI_DIR)/passed: $(CI_DIR)/inputs.sha256
	rm -f $@
	$(STAGE_ENV) NETLIST=$(PLACE_NETLIST) STAGE_DIR=$(@D) \
	  $(PNR_RUN) $(FLOW_DIR)/tsu/floorplan.tcl > $(@D)/floorplan.log 2>&1 \
	  || { tail -n 30 $(@D)/floorplan.log; exit 1; }
	$(STAGE_ENV) LOAD_DB=$(@D)/tsu.odb STAGE_DIR=$(@D) PLACE_CI=1 \
	  $(PNR_RUN) $(FLOW_DIR)/tsu/place.tcl > $(@D)/place.log 2>&1 \
	  || { tail -n 30 $(@D)/place.log; exit 1; }
	date > $@

# Settings after placement
# The hold margin (ps) covers the 4 to 6 ps that hold loses in flat timing at
# the top and what routing takes after the repair on global routes. Hold
# repair keeps 40 ps of setup slack at each pin it pads. Without that it put
# its buffers at the D pins of the read ports' port and skid registers, where
# the request's valid steers the mux, and release 1.1's worst setup path
# (rd1_req_valid, +8.0 ps) carried four of them; with it the buffers go on the
# data inputs' own branches, and a padded pin keeps at least 40 ps of setup.
TSU_CLOCK_INSERTION ?= 300
TSU_HOLD_MARGIN ?= 10
TSU_HOLD_SETUP_MARGIN ?= 40
TSU_ROUTE_GATE ?= 1
# The router's result depends on its thread count, so it takes the build's.
ROUTE_THREADS := $(BUILD_THREADS)
FINAL_FROM ?= eco
LATE_ENV = $(STAGE_ENV) TSU_CLOCK_INSERTION=$(TSU_CLOCK_INSERTION) TSU_HOLD_MARGIN=$(TSU_HOLD_MARGIN) \
  TSU_HOLD_SETUP_MARGIN=$(TSU_HOLD_SETUP_MARGIN) TSU_ROUTE_GATE=$(TSU_ROUTE_GATE) ROUTE_THREADS=$(ROUTE_THREADS)
LATE_SETTINGS = $(STAGE_SETTINGS) $(TSU_CLOCK_INSERTION) $(TSU_HOLD_MARGIN) $(TSU_HOLD_SETUP_MARGIN)
LATE_SCRIPTS = $(COMMON_SCRIPTS) $(FLOW_DIR)/lib/clocks.tcl $(FLOW_DIR)/lib/report.tcl

# Clock tree, scan chains, repair after the tree, legalization
CTS_DIR = $(FLOW_BUILD)/cts
STAMP_INPUTS_$(CTS_DIR) = $(SPARES_DIR)/tsu.odb $(LATE_SCRIPTS) $(FLOW_DIR)/tsu/clock.tcl $(FLOW_DIR)/tsu/scan.tcl
STAMP_SETTINGS_$(CTS_DIR) = $(LATE_SETTINGS)
SCAN_CHAINS ?= $(CTS_DIR)/scan_chains.txt

$(CTS_DIR)/inputs.sha256: $(SPARES_DIR)/tsu.odb

STAGES += cts
STAGE_RESULT_cts = $(CTS_DIR)/tsu.odb
STAGE_FROM_cts = spares

$(CTS_DIR)/tsu.odb: $(CTS_DIR)/inputs.sha256
	$(LATE_ENV) LOAD_DB=$(SPARES_DIR)/tsu.odb STAGE_DIR=$(@D) \
	  $(PNR_RUN) $(FLOW_DIR)/tsu/clock.tcl > $(@D)/cts.log 2>&1 \
	  || { tail -n 30 $(@D)/cts.log; exit 1; }
	$(STAGE_ENV) TSU_UTILIZATION=$(TSU_UTILIZATION) DEF=$(@D)/tsu.def \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(@D)/check_floorplan.log 2>&1 \
	  || { grep -E "MISS|check_floorplan" $(@D)/check_floorplan.log; exit 1; }

# Global route, repair on it, detailed route, fill
ROUTE_DIR = $(FLOW_BUILD)/route
STAMP_INPUTS_$(ROUTE_DIR) = $(CTS_DIR)/tsu.odb $(LATE_SCRIPTS) $(FLOW_DIR)/tsu/route.tcl
STAMP_SETTINGS_$(ROUTE_DIR) = $(LATE_SETTINGS) $(TSU_ROUTE_GATE) $(ROUTE_THREADS)

$(ROUTE_DIR)/inputs.sha256: $(CTS_DIR)/tsu.odb

STAGES += route
STAGE_RESULT_route = $(ROUTE_DIR)/tsu.odb
STAGE_FROM_route = cts

$(ROUTE_DIR)/tsu.odb: $(ROUTE_DIR)/inputs.sha256
	$(LATE_ENV) LOAD_DB=$(CTS_DIR)/tsu.odb STAGE_DIR=$(@D) \
	  $(PNR_RUN) $(FLOW_DIR)/tsu/route.tcl > $(@D)/route.log 2>&1 \
	  || { tail -n 30 $(@D)/route.log; exit 1; }

# ECO on the routed layout for the last violations
ECO_DIR = $(FLOW_BUILD)/eco
STAMP_INPUTS_$(ECO_DIR) = $(ROUTE_DIR)/tsu.odb $(LATE_SCRIPTS) $(FLOW_DIR)/tsu/eco.tcl
# Ports under case analysis whose nets get one more electrical repair
TSU_ECO_SLEW_PORTS ?=
STAMP_SETTINGS_$(ECO_DIR) = $(LATE_SETTINGS) $(ROUTE_THREADS) $(if $(TSU_ECO_SLEW_PORTS),slew ports $(TSU_ECO_SLEW_PORTS))

$(ECO_DIR)/inputs.sha256: $(ROUTE_DIR)/tsu.odb

STAGES += eco
STAGE_RESULT_eco = $(ECO_DIR)/tsu.odb
STAGE_FROM_eco = route

$(ECO_DIR)/tsu.odb: $(ECO_DIR)/inputs.sha256
	$(LATE_ENV) TSU_ECO_SLEW_PORTS='$(TSU_ECO_SLEW_PORTS)' LOAD_DB=$(ROUTE_DIR)/tsu.odb STAGE_DIR=$(@D) \
	  $(PNR_RUN) $(FLOW_DIR)/tsu/eco.tcl > $(@D)/eco.log 2>&1 \
	  || { tail -n 30 $(@D)/eco.log; exit 1; }

# Hold buffers by the path they were inserted on, in the layout after a stage
# (cts, global for the global routes, route or eco), against the count that the
# logs of the stages up to it give: make hold-report HOLD_STAGE=cts
HOLD_STAGE ?= eco
HOLD_DEF_cts = $(CTS_DIR)/tsu.def
HOLD_DEF_global = $(ROUTE_DIR)/tsu_global.def
HOLD_DEF_route = $(ROUTE_DIR)/tsu.def
HOLD_DEF_eco = $(ECO_DIR)/tsu.def
HOLD_LOGS_cts = $(CTS_DIR)/cts.log
HOLD_LOGS_global = $(HOLD_LOGS_cts) $(ROUTE_DIR)/route.log
HOLD_LOGS_route = $(HOLD_LOGS_global)
HOLD_LOGS_eco = $(HOLD_LOGS_route) $(ECO_DIR)/eco.log
HOLD_REPORT_DIR ?= $(FLOW_BUILD)/hold_report/$(HOLD_STAGE)

.PHONY: hold-report
hold-report: $(call stamps_for,$(HOLD_DEF_$(HOLD_STAGE)))
	$(if $(HOLD_DEF_$(HOLD_STAGE)),,$(error HOLD_STAGE is one of cts, global, route, eco))
	@mkdir -p $(HOLD_REPORT_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) SDC_FUNC=$(SDC_FUNC) DEF=$(HOLD_DEF_$(HOLD_STAGE)) \
	  HOLD_LOGS="$(HOLD_LOGS_$(HOLD_STAGE))" OUT=$(HOLD_REPORT_DIR) \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/hold_buffer_report.tcl \
	  > $(HOLD_REPORT_DIR)/hold_report.log 2>&1 || { tail -n 15 $(HOLD_REPORT_DIR)/hold_report.log; exit 1; }
	@cat $(HOLD_REPORT_DIR)/hold_report.txt

# Final layout: DEF, netlist and merged GDS. It takes the routed database, or
# the ECO's with FINAL_FROM=eco.
FINAL_DIR = $(FLOW_BUILD)/final
FINAL_SOURCE = $(FLOW_BUILD)/$(FINAL_FROM)/tsu.odb
KLAYOUT ?= klayout
PLATFORM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
PLATFORM_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STAMP_INPUTS_$(FINAL_DIR) = $(FINAL_SOURCE) $(LATE_SCRIPTS) $(FLOW_DIR)/tsu/final.tcl \
  scripts/gds_merge.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(PLATFORM_GDS)
STAMP_SETTINGS_$(FINAL_DIR) = $(LATE_SETTINGS) $(FINAL_FROM)

$(FINAL_DIR)/inputs.sha256: $(FINAL_SOURCE)

STAGES += final
STAGE_RESULT_final = $(FINAL_DIR)/tsu.gds
STAGE_FROM_final = $(call stage_of,$(FINAL_SOURCE))

# The technology file's LEF paths count from the DEF's folder, so it is made
# for build/final; the fakeram has no layout and stays a black box.
$(FINAL_DIR)/tsu.gds: $(FINAL_DIR)/inputs.sha256
	$(LATE_ENV) LOAD_DB=$(FINAL_SOURCE) STAGE_DIR=$(@D) \
	  $(PNR_RUN) $(FLOW_DIR)/tsu/final.tcl > $(@D)/final.log 2>&1 \
	  || { tail -n 30 $(@D)/final.log; exit 1; }
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(PLATFORM_LEFS) --reference-dir $(@D) > $(@D)/klayout_tech.log 2>&1 \
	  || { cat $(@D)/klayout_tech.log; exit 1; }
	$(KLAYOUT) -zz -rd design_name=$(TOP) -rd in_def=$(@D)/tsu.def -rd in_files="$(PLATFORM_GDS)" \
	  -rd allow_empty='fakeram7_64x256' -rd out_file=$(@D)/tsu_merge.gds -rd tech_file=$(@D)/klayout.lyt \
	  -r scripts/gds_merge.py > $(@D)/gds_merge.log 2>&1 \
	  || { tail -n 30 $(@D)/gds_merge.log; exit 1; }
	if grep -q -i "warning.*via\|error" $(@D)/gds_merge.log; then grep -i "warning.*via\|error" $(@D)/gds_merge.log | head; exit 1; fi
	mv $(@D)/tsu_merge.gds $@

# Hand-off views of the final layout: abstract, netlist, the constraints of
# each mode, and the Liberty view and SPEF of each corner. Each corner and
# each mode has a session of its own, and views.sha256 lists the set with
# the GDS. The views are written from the built final layout, which is
# checked and never rebuilt here.
VIEWS_DIR = $(FLOW_BUILD)/views
SDC_SHIFT ?= constraints/tsu_shift.sdc
STAMP_INPUTS_$(VIEWS_DIR) = $(FINAL_DIR)/tsu.odb $(FINAL_DIR)/tsu.gds $(LATE_SCRIPTS) $(FLOW_DIR)/tsu/views.tcl \
  $(SDC_SHIFT) scripts/check_abstract.py $(VIEW_TIMING_HOOK)
STAMP_SETTINGS_$(VIEWS_DIR) = $(LATE_SETTINGS) $(FINAL_FROM)
VIEW_FILES = tsu.lef tsu.v tsu_ss.lib tsu_ff.lib tsu_ss.spef tsu_ff.spef tsu_func.sdc tsu_shift.sdc

$(VIEWS_DIR)/inputs.sha256: stamps-final

STAGES += views
DERIVED_STAGES += views
STAGE_RESULT_views = $(VIEWS_DIR)/views.sha256
STAGE_FROM_views = final

$(VIEWS_DIR)/views.sha256: $(VIEWS_DIR)/inputs.sha256
	rm -f $(addprefix $(@D)/,$(VIEW_FILES))
	grep -v "set_driving_cell" $(SDC_FUNC) > $(@D)/tsu_views.sdc
	for corner in ss ff; do \
	  $(LATE_ENV) LOAD_DB=$(FINAL_DIR)/tsu.odb STAGE_DIR=$(@D) VIEW_CORNER=$$corner VIEW_SDC=$(@D)/tsu_views.sdc \
	    VIEW_TIMING_HOOK=$(VIEW_TIMING_HOOK) \
	    $(PNR_RUN) $(FLOW_DIR)/tsu/views.tcl > $(@D)/views_$$corner.log 2>&1 \
	    || { tail -n 30 $(@D)/views_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	  sdc=$(SDC_FUNC); [ $$mode = shift ] && sdc=$(SDC_SHIFT); \
	  $(LATE_ENV) LOAD_DB=$(FINAL_DIR)/tsu.odb STAGE_DIR=$(@D) VIEW_CORNER=ss VIEW_MODE=$$mode VIEW_SDC=$$sdc \
	    VIEW_TIMING_HOOK=$(VIEW_TIMING_HOOK) \
	    $(PNR_RUN) $(FLOW_DIR)/tsu/views.tcl > $(@D)/views_$$mode.log 2>&1 \
	    || { tail -n 30 $(@D)/views_$$mode.log; exit 1; }; \
	done
	$(PYTHON_EXE) scripts/check_abstract.py --lef $(@D)/tsu.lef --def $(FINAL_DIR)/tsu.def --layer M9
	@for corner in ss ff; do \
	  awk -v corner=$$corner '/^\*D_NET/ { total += $$3; nets++ } \
	    END { printf "views: %s SPEF, %d nets, %.3f pF in all\n", corner, nets, total }' $(@D)/tsu_$$corner.spef; \
	done; echo "views: ASAP7 has one set of RC rules, so both extractions give the same values"
	sha256sum $(addprefix $(@D)/,$(VIEW_FILES)) $(FINAL_DIR)/tsu.gds > $@.part
	mv $@.part $@

.PHONY: outline floorplan place spares ci-place cts route eco final views fanout-merge picture congestion-map
outline: $(TSU_OUTLINE_DERIVED)
	@cat $<
floorplan: $(FLOORPLAN_DIR)/tsu.odb
place: $(PLACE_DIR)/tsu.odb
spares: $(SPARES_DIR)/tsu.odb
ci-place: $(CI_DIR)/passed
cts: $(CTS_DIR)/tsu.odb
route: $(ROUTE_DIR)/tsu.odb
eco: $(ECO_DIR)/tsu.odb
final: $(FINAL_DIR)/tsu.gds
views: $(VIEWS_DIR)/views.sha256

# Congestion map of a layout's global routes: the router's heat map (filled
# only in a GUI session, so on an offscreen display) drawn over the outline,
# with usage by region. make congestion-map CONGESTION_DEF=build/cts/tsu.def
CONGESTION_DEF ?= $(PLACE_DIR)/tsu.def
congestion-map: $(call stamps_for,$(CONGESTION_DEF))
	QT_QPA_PLATFORM=offscreen DEF=$(CONGESTION_DEF) PLATFORM_DIR=$(PLATFORM_DIR) CSV=$(CONGESTION_DEF:.def=_congestion.csv) \
	  $(OPENROAD) -gui -no_init -no_splash -threads $(THREADS) $(FLOW_DIR)/tsu/congestion_picture.tcl \
	  > $(CONGESTION_DEF:.def=_congestion.log) 2>&1 || { tail -n 10 $(CONGESTION_DEF:.def=_congestion.log); exit 1; }
	$(PYTHON) scripts/congestion_map.py $(CONGESTION_DEF:.def=_congestion.csv) $(CONGESTION_DEF) \
	  --west-end $(TSU_WEST_END) --png $(CONGESTION_DEF:.def=_congestion.png) > $(CONGESTION_DEF:.def=_congestion.txt); \
	  status=$$?; cat $(CONGESTION_DEF:.def=_congestion.txt); exit $$status

# Picture of a stage: make picture PICTURE_DEF=build/place/tsu.def
PICTURE_DEF ?= $(PLACE_DIR)/tsu.def
picture: $(call stamps_for,$(PICTURE_DEF))
	QT_QPA_PLATFORM=offscreen DEF=$(PICTURE_DEF) PLATFORM_DIR=$(PLATFORM_DIR) \
	  PNG=$(PICTURE_DEF:.def=.png) $(OPENROAD) -no_init -no_splash -exit scripts/layout_picture.tcl

# Broadcast fanout: each signal's clones merged into one register on the placed
# database (before cloning), then every clone on the final layout (after).
# make fanout-merge writes the merge from the built placed layout, which is
# checked and never rebuilt here. A trial can point FANOUT_PLACE_DB and
# FANOUT_DEF at copies of a layout.
FANOUT_DIR ?= $(FLOW_BUILD)/fanout
FANOUT_PLACE_DB ?= $(PLACE_DIR)/tsu.odb
FANOUT_DEF ?= $(FINAL_DIR)/tsu.def
FANOUT_LIMIT ?= 24
FANOUT_MERGED = $(FANOUT_DIR)/merged.txt
STAMP_INPUTS_$(FANOUT_DIR) = $(FANOUT_PLACE_DB) $(COMMON_SCRIPTS) scripts/fanout_merge.tcl scripts/fanout_report.tcl
STAMP_SETTINGS_$(FANOUT_DIR) = $(STAGE_SETTINGS)

$(FANOUT_DIR)/inputs.sha256: $(call stamps_for,$(FANOUT_PLACE_DB))

STAGES += fanout-merge
DERIVED_STAGES += fanout-merge
STAGE_RESULT_fanout-merge = $(FANOUT_MERGED)
STAGE_FROM_fanout-merge = $(call stage_of,$(FANOUT_PLACE_DB))

$(FANOUT_MERGED): $(FANOUT_DIR)/inputs.sha256
	$(STAGE_ENV) LOAD_DB=$(FANOUT_PLACE_DB) STAGE_DIR=$(@D) \
	  $(PNR_RUN) scripts/fanout_merge.tcl > $(@D)/merge.log 2>&1 \
	  || { tail -n 30 $(@D)/merge.log; exit 1; }

fanout-merge: $(FANOUT_MERGED)

# Stage and fanout reports of the placed layout on placement wire estimates,
# which decide between floorplan trials
PLACE_REPORTS_DIR ?= $(FLOW_BUILD)/place_reports
.PHONY: place-reports
place-reports: stamps-place stamps-fanout-merge
	@mkdir -p $(PLACE_REPORTS_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(PLACE_DIR)/tsu.def OUT=$(PLACE_REPORTS_DIR) SDC_FUNC=$(SDC_FUNC) ROUTED=0 \
	  FANOUT_BEFORE=$(FANOUT_MERGED) FANOUT_LIMIT=$(FANOUT_LIMIT) \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/layout_reports.tcl \
	  > $(PLACE_REPORTS_DIR)/layout_reports.log 2>&1; \
	  status=$$?; cat $(PLACE_REPORTS_DIR)/stage_report.txt $(PLACE_REPORTS_DIR)/fanout_report.txt || status=1; exit $$status

.PHONY: fanout-report
fanout-report: $(call stamps_for,$(FANOUT_MERGED) $(FANOUT_DEF))
	rm -f $(FANOUT_DIR)/fanout_report.txt
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(FANOUT_DEF) OUT=$(FANOUT_DIR) SDC_FUNC=$(SDC_FUNC) ROUTED=1 REPORTS=fanout \
	  FANOUT_BEFORE=$(FANOUT_MERGED) FANOUT_LIMIT=$(FANOUT_LIMIT) \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/layout_reports.tcl \
	  > $(FANOUT_DIR)/fanout_report.log 2>&1; \
	  status=$$?; cat $(FANOUT_DIR)/fanout_report.txt || { tail -n 20 $(FANOUT_DIR)/fanout_report.log; status=1; }; \
	  exit $$status

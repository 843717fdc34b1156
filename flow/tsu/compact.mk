# Variant compact: the compact derivative (release 2.1), release 2.0's netlist
# laid out again in a 5:1 outline of at most 40,000 um2 with release 2.0's pin
# order. Every setting that differs from release 2.0's layout stands here; the
# rest are the defaults of flow/flow.mk and the Makefile.

FLOW_BUILD := build/compact
TSU_OUTLINE_FILE := flow/tsu/outline_compact.mk
TSU_UTILIZATION := 0.64

# Pins: release 2.0's table (the default), mapped onto this outline in the
# same order along each edge

# Own checks: the reset check of the RTL is release 2.0's and stays there;
# the floorplan check compares the pin order with release 2.0's abstract
PIN_ORDER_OF := build/views/tsu.lef
SIGNOFF_RUN := build/signoff/tsu_compact
OWN_CHECKS := scan-shift reset-xcheck-final layout-reports slvt-final check-floorplan-final check-pin-order-bad \
  view-check spare-report spare-report-bad eco-faults equiv-final

# The inverted scan_mode net (constant in both modes) reached 0.347 ns at 13
# pins against the 0.32 ns slew limit in the first sign-off of the variant:
# the ECO stage repairs it with scan_mode freed
TSU_ECO_SLEW_PORTS := scan_mode

# The variant's final DEF as released, the base of its own metal-only changes
LAYOUT_SHA256 := eco/base_layout_compact.sha256

# CI judges the variant's placement with its own configuration
EARLY_CONFIGS := signoff/tsu_compact.toml

# Hand-off reports read the variant's sign-off run, with the grade's SRAM estimate
MACRO_ACCESS_MW := 5.66

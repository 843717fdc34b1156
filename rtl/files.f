# RTL sources of the tsu top, package first
rtl/tsu_pkg.sv
rtl/tsu_allocator.sv
rtl/tsu_apb_regs.sv
rtl/tsu_attribute_unit.sv
rtl/tsu_banks.sv
rtl/tsu_clock_gate.sv
rtl/tsu_core_reset.sv
rtl/tsu_edge_eye.sv
rtl/tsu_edge_multiplier.sv
rtl/tsu_edge_to_float.sv
rtl/tsu_edge_unit.sv
rtl/tsu_eye_context.sv
rtl/tsu_fma.sv
rtl/tsu_fp_sub.sv
rtl/tsu_input_stage.sv
rtl/tsu_plane_context.sv
rtl/tsu_plane_lane.sv
rtl/tsu_plane_path.sv
rtl/tsu_read_port.sv
rtl/tsu_recip.sv
rtl/tsu_region_sets.sv
rtl/tsu_reset_sync.sv
rtl/tsu_sequencer.sv
rtl/tsu_sram.sv
rtl/tsu_sync.sv
rtl/tsu_write_stage.sv
rtl/tsu.sv

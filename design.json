{
 "top": "tsu",
 "files": [
  "rtl/tsu_pkg.sv",
  "rtl/tsu_allocator.sv",
  "rtl/tsu_apb_regs.sv",
  "rtl/tsu_attribute_unit.sv",
  "rtl/tsu_banks.sv",
  "rtl/tsu_clock_gate.sv",
  "rtl/tsu_core_reset.sv",
  "rtl/tsu_edge_eye.sv",
  "rtl/tsu_edge_multiplier.sv",
  "rtl/tsu_edge_to_float.sv",
  "rtl/tsu_edge_unit.sv",
  "rtl/tsu_eye_context.sv",
  "rtl/tsu_fma.sv",
  "rtl/tsu_fp_sub.sv",
  "rtl/tsu_input_stage.sv",
  "rtl/tsu_plane_context.sv",
  "rtl/tsu_plane_lane.sv",
  "rtl/tsu_plane_path.sv",
  "rtl/tsu_read_port.sv",
  "rtl/tsu_recip.sv",
  "rtl/tsu_region_sets.sv",
  "rtl/tsu_reset_sync.sv",
  "rtl/tsu_sequencer.sv",
  "rtl/tsu_sram.sv",
  "rtl/tsu_sync.sv",
  "rtl/tsu_write_stage.sv",
  "rtl/tsu.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.943,
   "target_ns": 0.943
  },
  {
   "port": "pclk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "tsu_tb",
  "files": [
   "tb/tsu_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/bench"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=regions",
   "+test=reads",
   "+test=alloc",
   "+test=resets",
   "+test=apb_phases",
   "+test=frames",
   "+test=degenerate",
   "+test=apb",
   "+test=tokens",
   "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
   "+test=flags +verilator+rand+reset+2 +verilator+seed+12"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "model/tsu_model.py",
 "macros": [
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/tsu_func.sdc"
  ]
 },
 "goal": {
  "figure": "tri_lane_cycles",
  "claimed": 72
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

{
 "top": "aoa",
 "files": [
  "rtl/aoa_pkg.sv",
  "rtl/ahb_bridge.sv",
  "rtl/ahb_core_side.sv",
  "rtl/ahb_fabric_side.sv",
  "rtl/aligner.sv",
  "rtl/aoa.sv",
  "rtl/capture.sv",
  "rtl/clock_gate.sv",
  "rtl/cordic_normalize.sv",
  "rtl/cordic_vector.sv",
  "rtl/descriptor_queue.sv",
  "rtl/element_ring.sv",
  "rtl/geometry_engine.sv",
  "rtl/norm10.sv",
  "rtl/pair_correlator.sv",
  "rtl/pulse_sequencer.sv",
  "rtl/regs.sv",
  "rtl/report_queue.sv",
  "rtl/reset_sync.sv",
  "rtl/screen_engine.sv",
  "rtl/solver.sv",
  "rtl/solver_divider.sv",
  "rtl/solver_multiplier.sv",
  "rtl/solver_store.sv",
  "rtl/sram_256x64.sv",
  "rtl/sync_2ff.sv",
  "rtl/validator.sv",
  "rtl/validator_compare.sv",
  "rtl/xbus_pipe.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 6.25,
   "target_ns": 6.25
  },
  {
   "port": "fabric_clk",
   "period_ns": 12.5,
   "target_ns": 12.5
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "fabric_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "aoa_tb",
  "files": [
   "tb/tb_case_pkg.sv",
   "tb/tb_stimulus_pkg.sv",
   "tb/tb_scoreboard_pkg.sv",
   "tb/sample_source.sv",
   "tb/descriptor_driver.sv",
   "tb/position_driver.sv",
   "tb/report_monitor.sv",
   "tb/reset_driver.sv",
   "tb/ahb_master.sv",
   "tb/aoa_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 15,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=phases",
   "+test=garbled",
   "+test=backpressure",
   "+test=tables",
   "+test=calibration",
   "+test=ahb",
   "+test=resets",
   "+test=backtoback",
   "+test=strobe_ages",
   "+test=tight_latency"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/aoa/top.py",
 "macros": [
  "RM_IHPSG13_1P_256x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_replies_per_s",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

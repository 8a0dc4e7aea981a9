{
 "top": "hlu_top",
 "files": [
  "rtl/hlu_slice_pkg.sv",
  "rtl/hlu_clock_gate.sv",
  "rtl/hlu_sram_128x64.sv",
  "rtl/hlu_slice_addr_gen.sv",
  "rtl/hlu_slice_bist_if.sv",
  "rtl/hlu_slice_collar.sv",
  "rtl/hlu_slice_crossbar.sv",
  "rtl/hlu_slice_halo_out.sv",
  "rtl/hlu_slice_reset.sv",
  "rtl/hlu_slice_scheduler.sv",
  "rtl/hlu_slice_tracker.sv",
  "rtl/hlu_slice_wave_port.sv",
  "rtl/hlu_slice_write_path.sv",
  "rtl/hlu_slice.sv",
  "rtl/hlu_top_dispatch.sv",
  "rtl/hlu_top_distributor.sv",
  "rtl/hlu_top_mbist.sv",
  "rtl/hlu_top_registers.sv",
  "rtl/hlu_top_reset.sv",
  "rtl/hlu_top_response.sv",
  "rtl/hlu_top_spine_stage.sv",
  "rtl/hlu_top_wave_queue.sv",
  "rtl/hlu_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "hlu_top_tb",
  "files": [
   "tb/hlu_fault_pkg.sv",
   "tb/hlu_tb_pkg.sv",
   "tb/hlu_top_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=registers +seed=2",
   "+test=mbist",
   "+test=mbist_traffic +seed=3",
   "+test=mbist_traffic +seed=7",
   "+test=ordering +seed=4",
   "+test=ordering +seed=8",
   "+test=positions",
   "+test=contention +seed=10",
   "+test=reset +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
   "+test=mbist_review +seed=11",
   "+test=reset_order +seed=14"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/hlu_model.py",
 "macros": [
  "fakeram7_128x64",
  "hlu_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/Makefile.inc",
  "sdc": [
   "constraints/hlu_top_func.sdc",
   "constraints/hlu_top_common.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
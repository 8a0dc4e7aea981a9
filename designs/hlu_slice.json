{
 "top": "hlu_slice",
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
  "rtl/hlu_slice.sv"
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
  "top": "hlu_slice_tb",
  "files": [
   "tb/hlu_fault_pkg.sv",
   "tb/hlu_tb_pkg.sv",
   "tb/hlu_slice_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=positions",
   "+test=ordering +seed=1",
   "+test=ordering +seed=2",
   "+test=contention +seed=3",
   "+test=contention +seed=6",
   "+test=backpressure +seed=4",
   "+test=turns +seed=11",
   "+test=mbist",
   "+test=reset +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
   "+test=reset +seed=7 +verilator+rand+reset+2 +verilator+seed+7"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/hlu_model.py",
 "macros": [
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/Makefile.inc",
  "sdc": [
   "constraints/hlu_slice_func.sdc",
   "constraints/hlu_slice_common.sdc"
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
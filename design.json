{
 "top": "cowes_ser",
 "files": [
  "rtl/cowes_aligner.sv",
  "rtl/cowes_aligner_pack.sv",
  "rtl/cowes_builder.sv",
  "rtl/cowes_clock_gate.sv",
  "rtl/cowes_desc_bank.sv",
  "rtl/cowes_desc_out.sv",
  "rtl/cowes_emitter.sv",
  "rtl/cowes_fetch.sv",
  "rtl/cowes_fetch_read.sv",
  "rtl/cowes_fetch_rows.sv",
  "rtl/cowes_lane.sv",
  "rtl/cowes_length_stack.sv",
  "rtl/cowes_request.sv",
  "rtl/cowes_reset_ctrl.sv",
  "rtl/cowes_ring.sv",
  "rtl/cowes_ring_fifo.sv",
  "rtl/cowes_schema.sv",
  "rtl/cowes_ser.sv",
  "rtl/cowes_sizer.sv",
  "rtl/cowes_sram_256x128.sv",
  "rtl/cowes_sram_256x32.sv",
  "rtl/cowes_sram_256x64.sv",
  "rtl/cowes_sram_64x256.sv",
  "rtl/cowes_staging.sv",
  "rtl/cowes_sync.sv",
  "rtl/cowes_walker.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "cowes_ser_tb",
  "files": [
   "model/cowes_model_pkg.sv",
   "tb/cowes_tb_dma.sv",
   "tb/cowes_tb_fabric.sv",
   "tb/cowes_tb_ring.sv",
   "tb/cowes_tb_scoreboard.sv",
   "tb/cowes_tb_workloads.sv",
   "tb/cowes_ser_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=references",
   "+test=scalars",
   "+test=latency",
   "+test=nested",
   "+test=strings",
   "+test=errors",
   "+test=ring",
   "+test=reset_core +verilator+rand+reset+2 +verilator+seed+2",
   "+test=reset_ring +verilator+rand+reset+2 +verilator+seed+3",
   "+test=reset_both +verilator+rand+reset+2 +verilator+seed+4",
   "+test=stalls"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/cowes_model_pkg.sv",
 "macros": [
  "fakeram_256x64",
  "fakeram7_256x32",
  "fakeram7_64x256",
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/cowes_ser_func.sdc"
  ]
 },
 "goal": {
  "figure": "inline_beats_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

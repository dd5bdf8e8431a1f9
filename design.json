{
 "top": "ppc_top",
 "files": [
  "rtl/ppc_clock_gate.sv",
  "rtl/ppc_reset_sync.sv",
  "rtl/ppc_sram_256x64.sv",
  "rtl/ppc_sram_64x64.sv",
  "rtl/ppc_part_config.sv",
  "rtl/ppc_chunk_input.sv",
  "rtl/ppc_emission_lane.sv",
  "rtl/ppc_emission.sv",
  "rtl/ppc_lse_correction.sv",
  "rtl/ppc_lse_array.sv",
  "rtl/ppc_sequencer.sv",
  "rtl/ppc_sram_if.sv",
  "rtl/ppc_posterior.sv",
  "rtl/ppc_pulse_former.sv",
  "rtl/ppc_record_queue.sv",
  "rtl/ppc_core.sv",
  "rtl/ppc_part.sv",
  "rtl/ppc_sync.sv",
  "rtl/ppc_chunk_router.sv",
  "rtl/ppc_chunk_requests.sv",
  "rtl/ppc_record_skid.sv",
  "rtl/ppc_pulse_merge.sv",
  "rtl/ppc_apb_regs.sv",
  "rtl/ppc_core_regs.sv",
  "rtl/ppc_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.62,
   "target_ns": 8.62
  },
  {
   "port": "pclk",
   "period_ns": 20.0,
   "target_ns": 20.0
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
  "top": "ppc_tb",
  "files": [
   "tb/ppc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=random +seed=1",
   "+test=slow_beat,interleave",
   "+test=framing",
   "+test=core_reset,clock_stop",
   "+test=apb_reset",
   "+test=both_resets +seed=3",
   "+test=crossing",
   "+test=apb",
   "+test=dye256",
   "+test=saturate,stalls",
   "+test=disable"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/ppc_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "RM_IHPSG13_1P_64x64_c2_bm_bist",
  "ppc_part"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/ppc_top.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_sustained_cycles_per_kframe",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

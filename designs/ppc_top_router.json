{
 "top": "ppc_top",
 "files": [
  "build/ppc_top_router/src/rtl/ppc_clock_gate.sv",
  "build/ppc_top_router/src/rtl/ppc_reset_sync.sv",
  "build/ppc_top_router/src/rtl/ppc_sram_256x64.sv",
  "build/ppc_top_router/src/rtl/ppc_sram_64x64.sv",
  "build/ppc_top_router/src/rtl/ppc_part_config.sv",
  "build/ppc_top_router/src/rtl/ppc_chunk_input.sv",
  "build/ppc_top_router/src/rtl/ppc_emission_lane.sv",
  "build/ppc_top_router/src/rtl/ppc_emission.sv",
  "build/ppc_top_router/src/rtl/ppc_lse_correction.sv",
  "build/ppc_top_router/src/rtl/ppc_lse_array.sv",
  "build/ppc_top_router/src/rtl/ppc_sequencer.sv",
  "build/ppc_top_router/src/rtl/ppc_sram_if.sv",
  "build/ppc_top_router/src/rtl/ppc_posterior.sv",
  "build/ppc_top_router/src/rtl/ppc_pulse_former.sv",
  "build/ppc_top_router/src/rtl/ppc_record_queue.sv",
  "build/ppc_top_router/src/rtl/ppc_core.sv",
  "build/ppc_top_router/src/rtl/ppc_part.sv",
  "build/ppc_top_router/src/rtl/ppc_sync.sv",
  "build/ppc_top_router/src/rtl/ppc_chunk_router.sv",
  "build/ppc_top_router/src/rtl/ppc_chunk_requests.sv",
  "build/ppc_top_router/src/rtl/ppc_record_skid.sv",
  "build/ppc_top_router/src/rtl/ppc_pulse_merge.sv",
  "build/ppc_top_router/src/rtl/ppc_apb_regs.sv",
  "build/ppc_top_router/src/rtl/ppc_core_regs.sv",
  "build/ppc_top_router/src/rtl/ppc_top.sv"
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
   "build/ppc_top_router/src/tb/ppc_tb.sv"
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
   "+test=framing,stray",
   "+test=core_reset,clock_stop",
   "+test=apb_reset",
   "+test=both_resets +seed=3",
   "+test=crossing",
   "+test=apb,readonly",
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

{
 "top": "sme_part",
 "files": [
  "rtl/sme_pkg.sv",
  "rtl/sme_clock_gate.sv",
  "rtl/sme_reset_sync.sv",
  "rtl/sme_sram_256x64.sv",
  "rtl/sme_part_bank.sv",
  "rtl/sme_part_rowbuf.sv",
  "rtl/sme_lane.sv",
  "rtl/sme_winner.sv",
  "rtl/sme_part_pass.sv",
  "rtl/sme_drain.sv",
  "rtl/sme_part_ctrl.sv",
  "rtl/sme_part.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 6.451,
   "target_ns": 6.451
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "spec": "doc/spec.rst",
 "model": "model/sme_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "goal": {
  "figure": "bench_cycles_per_pixel",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 },
 "bench": {
  "top": "sme_tb",
  "files": [
   "rtl/sme_isqrt.sv",
   "rtl/sme_divider.sv",
   "rtl/sme_normalizer.sv",
   "rtl/sme_input.sv",
   "rtl/sme_staging.sv",
   "rtl/sme_dispatch.sv",
   "rtl/sme_output.sv",
   "rtl/sme_top.sv",
   "tb/sme_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_part_sw",
  "plusargs": [
   "+test=workload",
   "+test=backpressure",
   "+test=left_stall",
   "+test=right_stall",
   "+test=config",
   "+test=reset",
   "+test=edges",
   "+test=shift126",
   "+test=small_drops",
   "+test=shift128",
   "+test=random +seed=7"
  ]
 },
 "flow": {
  "config": "flow/sme_part/config.mk",
  "sdc": [
   "constraints/sme_part_180_func.sdc"
  ]
 }
}

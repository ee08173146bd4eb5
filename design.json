{
 "top": "ocm",
 "files": [
  "rtl/ocm_pkg.sv",
  "rtl/bank/ocm_bank_pkg.sv",
  "rtl/common/ocm_icg.sv",
  "rtl/common/ocm_sync.sv",
  "rtl/common/ocm_sync_fast.sv",
  "rtl/bank/ocm_bank.sv",
  "rtl/bank/ocm_ecc_decode.sv",
  "rtl/bank/ocm_ecc_encode.sv",
  "rtl/bank/ocm_entry_check.sv",
  "rtl/bank/ocm_entry_encode.sv",
  "rtl/bank/ocm_entry_store.sv",
  "rtl/bank/ocm_first_one.sv",
  "rtl/bank/ocm_merge_store.sv",
  "rtl/bank/ocm_repair_alloc.sv",
  "rtl/bank/ocm_row_group.sv",
  "rtl/bank/ocm_sram_256x128.sv",
  "rtl/bank/ocm_sram_256x34.sv",
  "rtl/bank/ocm_steer_read.sv",
  "rtl/bank/ocm_steer_shift.sv",
  "rtl/bank/ocm_steer_write.sv",
  "rtl/top/ocm.sv",
  "rtl/top/ocm_axil_regs.sv",
  "rtl/top/ocm_bank_arbiter.sv",
  "rtl/top/ocm_client_port.sv",
  "rtl/top/ocm_config.sv",
  "rtl/top/ocm_engine.sv",
  "rtl/top/ocm_error_log.sv",
  "rtl/top/ocm_order.sv",
  "rtl/top/ocm_response.sv",
  "rtl/top/ocm_scrubber.sv",
  "rtl/top/ocm_sequencer.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.938,
   "target_ns": 0.938
  },
  {
   "port": "aclk",
   "period_ns": 1.876,
   "target_ns": 1.876
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "aresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ocm_tb",
  "files": [
   "tb/ocm_fault_pkg.sv",
   "tb/ocm_ref_pkg.sv",
   "tb/ocm_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=random +seed=1",
   "+test=merge",
   "+test=ecc",
   "+test=march",
   "+test=scrub",
   "+test=regs",
   "+test=reset_clk",
   "+test=reset_axi",
   "+test=error_events",
   "+test=commands"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "tb/ocm_ref_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram7_256x34",
  "ocm_bank"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/ocm/config.mk",
  "sdc": [
   "constraints/ocm_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_throughput_gbps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "L. A. Shchigorev, I. I. Shagurin, Combined methods of tolerating soft errors and hard faults of static RAM in systems on chip",
   "M. Y. Hsiao, A Class of Optimal Minimum Odd-Weight-Column SEC-DED Codes"
  ]
 }
}

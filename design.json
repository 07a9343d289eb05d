{
 "top": "remora_acc",
 "files": [
  "rtl/clock_gate.sv",
  "rtl/mem_bucket.sv",
  "rtl/mem_256x64.sv",
  "rtl/mem_state_bank.sv",
  "rtl/key_builder.sv",
  "rtl/bucket_hash.sv",
  "rtl/bucket_compare.sv",
  "rtl/policer_csa.sv",
  "rtl/policer_product.sv",
  "rtl/policer_refill.sv",
  "rtl/policer_clip.sv",
  "rtl/policer_bucket.sv",
  "rtl/policer_update.sv",
  "rtl/policer_banks.sv",
  "rtl/policer_control.sv",
  "rtl/policer.sv",
  "rtl/slice_input.sv",
  "rtl/slice_table_port.sv",
  "rtl/slice_output_store.sv",
  "rtl/slice_punt_queue.sv",
  "rtl/remora_slice.sv",
  "rtl/sync_2ff.sv",
  "rtl/reset_sync.sv",
  "rtl/port_gate.sv",
  "rtl/reset_control.sv",
  "rtl/reg_target.sv",
  "rtl/top_registers.sv",
  "rtl/table_engine.sv",
  "rtl/punt_merge.sv",
  "rtl/punt_fifo.sv",
  "rtl/remora_acc.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.12,
   "target_ns": 1.12
  },
  {
   "port": "reg_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "remora_acc_tb",
  "files": [
   "tb/remora_acc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=ready",
   "+test=policer",
   "+test=state",
   "+test=storm",
   "+test=refresh",
   "+test=tables",
   "+test=reset_mid",
   "+test=reset_min",
   "+test=reset_desc",
   "+test=reset_cmd",
   "+test=refresh_ops"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/remora_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeregfile_64x64",
  "remora_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/remora_acc/config.mk",
  "sdc": [
   "flow/sdc/remora_acc.sdc"
  ]
 },
 "goal": {
  "figure": "bench_lookups_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

{
 "top": "kuskokwim_scp",
 "files": [
  "rtl/kscp_pkg.sv",
  "rtl/assoc_bank.sv",
  "rtl/assoc_table.sv",
  "rtl/cfg_crossing.sv",
  "rtl/chunk_walker.sv",
  "rtl/clock_gate.sv",
  "rtl/commit_unit.sv",
  "rtl/cookie_engine.sv",
  "rtl/cookie_realigner.sv",
  "rtl/crc32c_engine.sv",
  "rtl/crc32c_fold.sv",
  "rtl/egress_stage.sv",
  "rtl/free_map.sv",
  "rtl/hold_buffer.sv",
  "rtl/inflight_list.sv",
  "rtl/ingress_stage.sv",
  "rtl/init_ack_builder.sv",
  "rtl/init_builder.sv",
  "rtl/kuskokwim_scp.sv",
  "rtl/packet_classifier.sv",
  "rtl/param_walker.sv",
  "rtl/record_sweep.sv",
  "rtl/reg_port.sv",
  "rtl/reply_builder.sv",
  "rtl/reset_sync.sv",
  "rtl/rewrite_lanes.sv",
  "rtl/secded_dec.sv",
  "rtl/secded_enc.sv",
  "rtl/siphash_core.sv",
  "rtl/sram_128x64.sv",
  "rtl/sram_256x128.sv",
  "rtl/sync_cell.sv",
  "rtl/tlv_chain.sv",
  "rtl/verify_queue.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "cfg_clk",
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
   "port": "cfg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "kuskokwim_scp_tb",
  "files": [
   "tb/models/fakeram7_128x64.v",
   "tb/models/fakeram_256x128.v",
   "tb/models/ICGx1_ASAP7_75t_R.sv",
   "tb/kscp_bench_pkg.sv",
   "tb/kuskokwim_scp_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=initflood +mixed_floods",
   "+test=handshake +more=ports",
   "+test=losses +more=records_tables",
   "+test=collide",
   "+test=attack +more=sweep_race",
   "+test=backpressure",
   "+test=regs +more=records_held",
   "+test=resets",
   "+test=sweep",
   "+test=resetepoch",
   "+test=resetboth"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/slice_model.py",
 "macros": [
  "fakeram7_128x64",
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_beats_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

{
  "top": "mummichog_eq",
  "files": [
    "rtl/eq_clock_gate.sv",
    "rtl/eq_reset_sync.sv",
    "rtl/eq_sram_512x64.sv",
    "rtl/eq_sram_64x64.sv",
    "rtl/eq_acs_array.sv",
    "rtl/eq_bmu.sv",
    "rtl/eq_llr_combiner.sv",
    "rtl/eq_cfg_parser.sv",
    "rtl/eq_centroid_store.sv",
    "rtl/eq_buffer_ctrl.sv",
    "rtl/eq_out_fifo.sv",
    "rtl/eq_mbist.sv",
    "rtl/mummichog_eq.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 8.70, "target_ns": 8.70}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "mummichog_eq_tb",
    "files": ["tb/mbist_fault_pkg.sv", "tb/mummichog_eq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=short_bursts",
      "+test=long_short",
      "+test=config_changes +then=centroid_writes",
      "+test=errors",
      "+test=backpressure +then=stall_latency",
      "+test=late_select",
      "+test=copy_pending",
      "+test=known_pinning +then=reset_random",
      "+test=reset_mid",
      "+test=mbist",
      "+test=mbist_faults"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mummichog_eq_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "tmob",
  "files": [
    "rtl/tmob_clock_gate.sv",
    "rtl/tmob_sram_256x64.sv",
    "rtl/tmob_sram_128x64.sv",
    "rtl/tmob_secded72_dec.sv",
    "rtl/tmob_tag_enc.sv",
    "rtl/tmob_tag_dec.sv",
    "rtl/tmob_tag_distance.sv",
    "rtl/tmob_set_fold.sv",
    "rtl/tmob_find_first.sv",
    "rtl/tmob_sig_hash.sv",
    "rtl/tmob_data_array.sv",
    "rtl/tmob_tag_array.sv",
    "rtl/tmob_entry_state.sv",
    "rtl/tmob_signature.sv",
    "rtl/tmob_spill.sv",
    "rtl/tmob_snoop.sv",
    "rtl/tmob_drain.sv",
    "rtl/tmob_axi_regs.sv",
    "rtl/tmob.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "aclk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tmob_tb",
    "files": [
      "tb/tmob_tb_pkg.sv",
      "tb/tmob_ref.sv",
      "tb/tmob_tb_ports.sv",
      "tb/tmob_tb_log.sv",
      "tb/tmob_tb_l2_check.sv",
      "tb/tmob_tb_snoop_check.sv",
      "tb/tmob_tb_axi_check.sv",
      "tb/tmob_tb_l2.sv",
      "tb/tmob_tb_snoop.sv",
      "tb/tmob_tb_axi.sv",
      "tb/tmob_tb_cases.sv",
      "tb/tmob_tb_cases_l2.sv",
      "tb/tmob_tb_cases_errors.sv",
      "tb/tmob_tb_cases_runs.sv",
      "tb/tmob_tb_cases_regs.sv",
      "tb/tmob_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=drain_snoop",
      "+test=ordering",
      "+test=deadlock",
      "+test=tag_errors",
      "+test=seeds",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=model_traces"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tmob_ref.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/tmob_func.sdc"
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
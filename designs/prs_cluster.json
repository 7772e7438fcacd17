{
  "top": "prs_cluster",
  "files": [
    "rtl/prs_clock_gate.sv",
    "rtl/prs_sram_256x128.sv",
    "rtl/prs_sram_128x64.sv",
    "rtl/prs_sram_64x256.sv",
    "rtl/prs_regfile_64x64.sv",
    "rtl/prs_engine_context.sv",
    "rtl/prs_engine_decode.sv",
    "rtl/prs_engine_input.sv",
    "rtl/prs_engine_match.sv",
    "rtl/prs_engine_phv.sv",
    "rtl/prs_engine_position.sv",
    "rtl/prs_engine_prepare.sv",
    "rtl/prs_engine_priority.sv",
    "rtl/prs_engine_queue.sv",
    "rtl/prs_engine_reader.sv",
    "rtl/prs_engine_table.sv",
    "rtl/prs_engine_window.sv",
    "rtl/prs_engine.sv",
    "rtl/prs_cluster_axi.sv",
    "rtl/prs_cluster_counters.sv",
    "rtl/prs_cluster_dispatch.sv",
    "rtl/prs_cluster_fifo.sv",
    "rtl/prs_cluster_output.sv",
    "rtl/prs_cluster_reorder.sv",
    "rtl/prs_cluster_reset.sv",
    "rtl/prs_cluster_table.sv",
    "rtl/prs_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "aclk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "prs_cluster_tb",
    "files": [
      "tb/prs_ref_model.sv",
      "tb/prs_tb_pkg.sv",
      "tb/prs_cluster_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=graphs",
      "+test=errors",
      "+test=framing",
      "+test=random +seed=2",
      "+test=random +seed=5",
      "+test=tables",
      "+test=resets",
      "+test=reset_sweep",
      "+test=gate",
      "+test=phv_port"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/prs_ref_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_64x256",
    "prs_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/prs_cluster/config.mk",
    "sdc": [
      "constraints/prs_cluster.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

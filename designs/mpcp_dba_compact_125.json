{
  "top": "mpcp_dba",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/mac_hash.sv",
    "rtl/mem_sched.sv",
    "rtl/rx_ingest.sv",
    "rtl/report_sizer.sv",
    "rtl/poll_sched.sv",
    "rtl/grant_merge.sv",
    "rtl/resv_windows.sv",
    "rtl/grant_alloc.sv",
    "rtl/gate_build.sv",
    "rtl/reg_ctrl.sv",
    "rtl/cfg_regs.sv",
    "rtl/cfg_ahb.sv",
    "rtl/cfg_cdc.sv",
    "rtl/mpcp_dba.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mpcp_dba_tb",
    "files": [
      "tb/mpcp_dba_ref.sv",
      "tb/mpcp_dba_sb.sv",
      "tb/mpcp_dba_if.sv",
      "tb/mpcp_dba_bench.sv",
      "tb/mpcp_dba_runs.sv",
      "tb/mpcp_dba_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=registration",
      "+test=windows",
      "+test=sizing",
      "+test=wrap",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=idle",
      "+test=races",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mpcp_dba_ref.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mpcp_dba.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_report_to_gate_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Precision Timed (PRET) Architecture, slides on thread-interleaved pipelines"
    ]
  }
}

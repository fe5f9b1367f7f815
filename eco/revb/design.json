{
  "top": "mpcp_dba",
  "files": [
    "build/revb/src/rtl/sync_cell.sv",
    "build/revb/src/rtl/reset_sync.sv",
    "build/revb/src/rtl/clock_gate.sv",
    "build/revb/src/rtl/sram_512x32.sv",
    "build/revb/src/rtl/sram_512x64.sv",
    "build/revb/src/rtl/mac_hash.sv",
    "build/revb/src/rtl/mem_sched.sv",
    "build/revb/src/rtl/rx_ingest.sv",
    "build/revb/src/rtl/report_sizer.sv",
    "build/revb/src/rtl/poll_sched.sv",
    "build/revb/src/rtl/grant_merge.sv",
    "build/revb/src/rtl/resv_windows.sv",
    "build/revb/src/rtl/grant_alloc.sv",
    "build/revb/src/rtl/gate_build.sv",
    "build/revb/src/rtl/reg_ctrl.sv",
    "build/revb/src/rtl/cfg_regs.sv",
    "build/revb/src/rtl/cfg_ahb.sv",
    "build/revb/src/rtl/cfg_cdc.sv",
    "build/revb/src/rtl/mpcp_dba.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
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
      "build/revb/src/tb/mpcp_dba_ref.sv",
      "build/revb/src/tb/mpcp_dba_sb.sv",
      "build/revb/src/tb/mpcp_dba_if.sv",
      "build/revb/src/tb/mpcp_dba_bench.sv",
      "build/revb/src/tb/mpcp_dba_runs.sv",
      "build/revb/src/tb/mpcp_dba_tb.sv"
    ],
    "inc": [
      "build/revb/src/tb"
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
  "model": "build/revb/src/tb/mpcp_dba_ref.sv",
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

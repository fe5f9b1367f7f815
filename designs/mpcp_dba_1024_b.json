{
  "top": "mpcp_dba",
  "files": [
    "build/revb1024/src/rtl/sync_cell.sv",
    "build/revb1024/src/rtl/reset_sync.sv",
    "build/revb1024/src/rtl/clock_gate.sv",
    "build/revb1024/src/rtl/sram_1024x32.sv",
    "build/revb1024/src/rtl/sram_1024x64.sv",
    "build/revb1024/src/rtl/mac_hash.sv",
    "build/revb1024/src/rtl/mem_sched.sv",
    "build/revb1024/src/rtl/rx_ingest.sv",
    "build/revb1024/src/rtl/report_sizer.sv",
    "build/revb1024/src/rtl/poll_sched.sv",
    "build/revb1024/src/rtl/grant_merge.sv",
    "build/revb1024/src/rtl/resv_windows.sv",
    "build/revb1024/src/rtl/grant_alloc.sv",
    "build/revb1024/src/rtl/gate_build.sv",
    "build/revb1024/src/rtl/reg_ctrl.sv",
    "build/revb1024/src/rtl/cfg_regs.sv",
    "build/revb1024/src/rtl/cfg_ahb.sv",
    "build/revb1024/src/rtl/cfg_cdc.sv",
    "build/revb1024/src/rtl/mpcp_dba.sv"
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
      "build/revb1024/src/tb/mpcp_dba_ref.sv",
      "build/revb1024/src/tb/mpcp_dba_sb.sv",
      "build/revb1024/src/tb/mpcp_dba_if.sv",
      "build/revb1024/src/tb/mpcp_dba_bench.sv",
      "build/revb1024/src/tb/mpcp_dba_runs.sv",
      "build/revb1024/src/tb/mpcp_dba_tb.sv"
    ],
    "inc": [
      "build/revb1024/src/tb"
    ],
    "data": [
      "tests/cases/revb1024_fill_seed1.txt"
    ],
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
  "model": "build/revb1024/src/tb/mpcp_dba_ref.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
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

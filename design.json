{
  "top": "bod_top",
  "files": [
    "rtl/common/bod_sync.sv",
    "rtl/common/bod_rst_sync.sv",
    "rtl/common/bod_clock_gate.sv",
    "rtl/common/bod_clk_mux.sv",
    "rtl/chan/chan_clk_mux.sv",
    "rtl/chan/chan_link.sv",
    "rtl/chan/chan_wr_fifo.sv",
    "rtl/chan/chan_decode.sv",
    "rtl/chan/chan_cfg.sv",
    "rtl/chan/chan_operand.sv",
    "rtl/chan/chan_sched.sv",
    "rtl/chan/chan_slicer.sv",
    "rtl/chan/chan_gather.sv",
    "rtl/chan/chan_expect.sv",
    "rtl/chan/chan_ret_fifo.sv",
    "rtl/chan/bod_chan.sv",
    "rtl/top/top_rst.sv",
    "rtl/top/top_clk_mux.sv",
    "rtl/top/top_freq.sv",
    "rtl/top/top_host_if.sv",
    "rtl/top/top_ret_align.sv",
    "rtl/top/top_reduce.sv",
    "rtl/top/top_sram_bank.sv",
    "rtl/top/top_accum.sv",
    "rtl/top/top_dfi_io.sv",
    "rtl/top/bod_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk_f",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "core_clk_s",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "lane0_clk_f",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane0_clk_s",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "lane1_clk_f",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane1_clk_s",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "lane2_clk_f",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane2_clk_s",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "lane3_clk_f",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane3_clk_s",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bod_tb",
    "files": [
      "model/bod_ref_pkg.sv",
      "tb/bod_tb_pkg.sv",
      "tb/bod_host.sv",
      "tb/bod_device.sv",
      "tb/bod_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=readback",
      "+test=config",
      "+test=ecc",
      "+test=mismatch",
      "+test=freq",
      "+test=reset_lane",
      "+test=reset_core,reset_core_write",
      "+test=reset_core_freq,reset_lane_freq",
      "+test=reset_all,reset_core_sample",
      "+test=stream"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bod_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "bod_chan"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bod_top/config.mk",
    "sdc": [
      "constraints/bod_top_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accum_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

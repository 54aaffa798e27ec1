{
  "top": "bod_chan",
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
    "rtl/chan/bod_chan.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "lane_clk_f", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "lane_clk_s", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_reset", "active": "high", "sync": true},
  "more_resets": [
    {"port": "lane_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bod_tb",
    "instance": "dut.u_chan0",
    "files": [
      "rtl/top/top_rst.sv",
      "rtl/top/top_clk_mux.sv",
      "rtl/top/top_freq.sv",
      "rtl/top/top_host_if.sv",
      "rtl/top/top_ret_align.sv",
      "rtl/top/top_reduce.sv",
      "rtl/top/top_sram_bank.sv",
      "rtl/top/top_accum.sv",
      "rtl/top/top_dfi_io.sv",
      "rtl/top/bod_top.sv",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/bod_chan/config.mk",
    "sdc": ["constraints/bod_chan_flow.sdc"]
  },
  "goal": {"figure": "cell_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

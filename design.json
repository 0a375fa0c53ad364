{
  "top": "meadowfoam",
  "files": [
    "rtl/dms_pkg.sv",
    "rtl/axil_regs.sv",
    "rtl/beat_window.sv",
    "rtl/clock_gate.sv",
    "rtl/color_recon.sv",
    "rtl/gain_merge.sv",
    "rtl/jtag_tap.sv",
    "rtl/linebuf_channel.sv",
    "rtl/linebuf_control.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/meadowfoam.sv",
    "rtl/merged_linebuf.sv",
    "rtl/ratio_divider.sv",
    "rtl/raw_linebuf.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x64.sv",
    "rtl/stream_in.sv",
    "rtl/stream_out.sv",
    "rtl/sync_2ff.sv",
    "rtl/white_linebuf.sv",
    "rtl/white_recon.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "axil_aclk",
      "period_ns": 17.39,
      "target_ns": 17.39
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "meadowfoam_tb",
    "files": [
      "rtl/dms_pkg.sv",
      "rtl/clock_gate.sv",
      "rtl/beat_window.sv",
      "rtl/ratio_divider.sv",
      "rtl/color_recon.sv",
      "model/dms_model_pkg.sv",
      "tb/axil_master.sv",
      "tb/jtag_driver.sv",
      "tb/meadowfoam_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=resets",
      "+test=registers",
      "+test=mbist",
      "+test=framing",
      "+test=content",
      "+test=mbist_fault +sram_fault_mask=2A5",
      "+test=mbist_fault +sram_fault_mask=15A",
      "+test=in_stall"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dms_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/clocks_func.sdc",
      "constraints/ports_func.sdc",
      "constraints/crossings.sdc"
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
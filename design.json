{
  "top": "mpd",
  "files": [
    "rtl/mpd_pkg.sv",
    "rtl/mpd.sv",
    "rtl/mpd_apb.sv",
    "rtl/mpd_clock_mux.sv",
    "rtl/mpd_core.sv",
    "rtl/mpd_ctrl.sv",
    "rtl/mpd_ctx_count.sv",
    "rtl/mpd_ctx_first.sv",
    "rtl/mpd_ctx_index.sv",
    "rtl/mpd_discard.sv",
    "rtl/mpd_errlog.sv",
    "rtl/mpd_front.sv",
    "rtl/mpd_ingress.sv",
    "rtl/mpd_it_ram.sv",
    "rtl/mpd_lookup.sv",
    "rtl/mpd_merge.sv",
    "rtl/mpd_order.sv",
    "rtl/mpd_pt_ram.sv",
    "rtl/mpd_ra.sv",
    "rtl/mpd_ra_ram.sv",
    "rtl/mpd_regs.sv",
    "rtl/mpd_reset_sync.sv",
    "rtl/mpd_rotate.sv",
    "rtl/mpd_sb.sv",
    "rtl/mpd_sb_ram.sv",
    "rtl/mpd_sb_read.sv",
    "rtl/mpd_sb_write.sv",
    "rtl/mpd_sync.sv",
    "rtl/mpd_timeout.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "qe_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
      "port": "qe_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mpd_tb",
    "files": [
      "model/mpd_ref.sv",
      "tb/mpd_tb_pkg.sv",
      "tb/mpd_tb_if.sv",
      "tb/mpd_tb_env.sv",
      "tb/mpd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=basic",
      "+test=split",
      "+test=order",
      "+test=drops",
      "+test=flush",
      "+test=stall",
      "+test=toggle",
      "+test=table",
      "+test=resets",
      "+test=workload",
      "+test=open_rate",
      "+test=late_splice"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/mpd_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/mpd_func.sdc"
    ]
  },
  "goal": {
    "figure": "beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "mpd",
  "files": [
    "build/eco/src/rtl/mpd_pkg.sv",
    "build/eco/src/rtl/mpd.sv",
    "build/eco/src/rtl/mpd_apb.sv",
    "build/eco/src/rtl/mpd_clock_mux.sv",
    "build/eco/src/rtl/mpd_core.sv",
    "build/eco/src/rtl/mpd_ctrl.sv",
    "build/eco/src/rtl/mpd_ctx_count.sv",
    "build/eco/src/rtl/mpd_ctx_first.sv",
    "build/eco/src/rtl/mpd_ctx_index.sv",
    "build/eco/src/rtl/mpd_discard.sv",
    "build/eco/src/rtl/mpd_errlog.sv",
    "build/eco/src/rtl/mpd_front.sv",
    "build/eco/src/rtl/mpd_ingress.sv",
    "build/eco/src/rtl/mpd_it_ram.sv",
    "build/eco/src/rtl/mpd_lookup.sv",
    "build/eco/src/rtl/mpd_merge.sv",
    "build/eco/src/rtl/mpd_order.sv",
    "build/eco/src/rtl/mpd_pt_ram.sv",
    "build/eco/src/rtl/mpd_ra.sv",
    "build/eco/src/rtl/mpd_ra_ram.sv",
    "build/eco/src/rtl/mpd_regs.sv",
    "build/eco/src/rtl/mpd_reset_sync.sv",
    "build/eco/src/rtl/mpd_rotate.sv",
    "build/eco/src/rtl/mpd_sb.sv",
    "build/eco/src/rtl/mpd_sb_ram.sv",
    "build/eco/src/rtl/mpd_sb_read.sv",
    "build/eco/src/rtl/mpd_sb_write.sv",
    "build/eco/src/rtl/mpd_sync.sv",
    "build/eco/src/rtl/mpd_timeout.sv"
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
      "build/eco/src/model/mpd_ref.sv",
      "build/eco/src/tb/mpd_tb_pkg.sv",
      "build/eco/src/tb/mpd_tb_if.sv",
      "build/eco/src/tb/mpd_tb_env.sv",
      "build/eco/src/tb/mpd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=basic",
      "+test=split",
      "+test=order",
      "+test=drops +then=zero_length,page_clear",
      "+test=flush",
      "+test=stall",
      "+test=toggle",
      "+test=table",
      "+test=resets +then=full_buffer_reset,cut_table_write,cut_access,apb_reset_cut",
      "+test=workload",
      "+test=open_rate +then=test_mode",
      "+test=late_splice +then=overload_flag"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/mpd_ref.sv",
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

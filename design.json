{
  "top": "tisza_ftj",
  "files": [
    "rtl/ftj_pkg.sv",
    "rtl/ftj_code_pkg.sv",
    "rtl/ftj_sync.sv",
    "rtl/ftj_reset_sync.sv",
    "rtl/ftj_clock_gate.sv",
    "rtl/ftj_clock_branch.sv",
    "rtl/ftj_rate_control.sv",
    "rtl/ftj_ram_128x64.sv",
    "rtl/ftj_ram_64x64.sv",
    "rtl/ftj_write_queue.sv",
    "rtl/ftj_clocking.sv",
    "rtl/ring_node.sv",
    "rtl/ftj_regs.sv",
    "rtl/ftj_crc_data.sv",
    "rtl/ftj_crc_advance.sv",
    "rtl/ftj_fec_terms.sv",
    "rtl/ftj_fec_locate.sv",
    "rtl/ftj_crc_correction.sv",
    "rtl/ftj_fec_encode.sv",
    "rtl/up_rx.sv",
    "rtl/up_tx.sv",
    "rtl/dn_pipe.sv",
    "rtl/trace_pipe.sv",
    "rtl/ftj_tlp_framer.sv",
    "rtl/up_parse.sv",
    "rtl/dn_snoop.sv",
    "rtl/up_track.sv",
    "rtl/up_jam.sv",
    "rtl/tisza_ftj.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pclk64",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk32",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "trace_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "trace_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tisza_ftj_tb",
    "files": [
      "tb/ftj_model_pkg.sv",
      "tb/tisza_ftj_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=rate",
      "+test=replay",
      "+test=errors",
      "+test=table",
      "+test=straddle",
      "+test=hold",
      "+test=sets",
      "+test=dlp",
      "+test=review_desync",
      "+test=review_dlp"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ftj_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/tisza_ftj.sdc"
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

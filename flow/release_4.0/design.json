{
  "top": "odc",
  "files": [
    "rtl3/odc_pkg.sv",
    "rtl3/dec_color.sv",
    "rtl3/dec_fetch.sv",
    "rtl3/dec_fifo.sv",
    "rtl3/dec_group.sv",
    "rtl3/dec_parse.sv",
    "rtl3/dec_window.sv",
    "rtl3/enc_code.sv",
    "rtl3/enc_color.sv",
    "rtl3/enc_framing.sv",
    "rtl3/enc_group.sv",
    "rtl3/enc_pack.sv",
    "rtl3/enc_search.sv",
    "rtl3/enc_stream.sv",
    "rtl3/od_interp.sv",
    "rtl3/od_table_access.sv",
    "rtl3/odc_bist_collar.sv",
    "rtl3/odc_clkrst.sv",
    "rtl3/odc_clock_gate.sv",
    "rtl3/odc_clock_mux.sv",
    "rtl3/odc_dec.sv",
    "rtl3/odc_enc.sv",
    "rtl3/odc_linebuf.sv",
    "rtl3/odc_mbist.sv",
    "rtl3/odc_od.sv",
    "rtl3/odc_regs.sv",
    "rtl3/odc_reset_sync.sv",
    "rtl3/odc_sm.sv",
    "rtl3/odc_sync.sv",
    "rtl3/odc_tap.sv",
    "rtl3/regs_axi.sv",
    "rtl3/regs_status.sv",
    "rtl3/sm_pointers.sv",
    "rtl3/sm_write_stream.sv",
    "rtl3/sram_1p_256x32.sv",
    "rtl3/sram_1p_512x64.sv",
    "rtl3/sram_2p_512x32.sv",
    "rtl3/odc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "aclk",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "tck",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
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
    "top": "odc_tb",
    "files": [
      "tb/odc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=natural",
      "+test=reload",
      "+test=frames",
      "+test=overflow",
      "+test=starve",
      "+test=resets",
      "+test=reset_all +seed=1",
      "+test=reset_all +seed=2",
      "+test=bist",
      "+test=tap",
      "+test=regs"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/odc_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/release_4.0/func.sdc",
      "eco/sdc/status_bundle.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

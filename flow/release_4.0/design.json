{
  "top": "odc",
  "files": [
    "build/eco31/src/rtl3/odc_pkg.sv",
    "build/eco31/src/rtl3/dec_color.sv",
    "build/eco31/src/rtl3/dec_fetch.sv",
    "build/eco31/src/rtl3/dec_fifo.sv",
    "build/eco31/src/rtl3/dec_group.sv",
    "build/eco31/src/rtl3/dec_parse.sv",
    "build/eco31/src/rtl3/dec_window.sv",
    "build/eco31/src/rtl3/enc_code.sv",
    "build/eco31/src/rtl3/enc_color.sv",
    "build/eco31/src/rtl3/enc_framing.sv",
    "build/eco31/src/rtl3/enc_group.sv",
    "build/eco31/src/rtl3/enc_pack.sv",
    "build/eco31/src/rtl3/enc_search.sv",
    "build/eco31/src/rtl3/enc_stream.sv",
    "build/eco31/src/rtl3/od_interp.sv",
    "build/eco31/src/rtl3/od_table_access.sv",
    "build/eco31/src/rtl3/odc_bist_collar.sv",
    "build/eco31/src/rtl3/odc_clkrst.sv",
    "build/eco31/src/rtl3/odc_clock_gate.sv",
    "build/eco31/src/rtl3/odc_clock_mux.sv",
    "build/eco31/src/rtl3/odc_dec.sv",
    "build/eco31/src/rtl3/odc_enc.sv",
    "build/eco31/src/rtl3/odc_linebuf.sv",
    "build/eco31/src/rtl3/odc_mbist.sv",
    "build/eco31/src/rtl3/odc_od.sv",
    "build/eco31/src/rtl3/odc_regs.sv",
    "build/eco31/src/rtl3/odc_reset_sync.sv",
    "build/eco31/src/rtl3/odc_sm.sv",
    "build/eco31/src/rtl3/odc_sync.sv",
    "build/eco31/src/rtl3/odc_tap.sv",
    "build/eco31/src/rtl3/regs_axi.sv",
    "build/eco31/src/rtl3/regs_status.sv",
    "build/eco31/src/rtl3/sm_pointers.sv",
    "build/eco31/src/rtl3/sm_write_stream.sv",
    "build/eco31/src/rtl3/sram_1p_256x32.sv",
    "build/eco31/src/rtl3/sram_1p_512x64.sv",
    "build/eco31/src/rtl3/sram_2p_512x32.sv",
    "build/eco31/src/rtl3/odc.sv"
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
      "build/eco31/src/tb/odc_tb.sv"
    ],
    "inc": [
      "build/eco31/src/tb"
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
  "model": "build/eco31/src/model/odc_model.py",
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

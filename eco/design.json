{
  "top": "jorhat_fre",
  "files": [
    "build/eco/src/rtl/fre_carry_save.sv",
    "build/eco/src/rtl/fre_cdf_build.sv",
    "build/eco/src/rtl/fre_icg.sv",
    "build/eco/src/rtl/fre_cdf.sv",
    "build/eco/src/rtl/fre_chroma_gain.sv",
    "build/eco/src/rtl/fre_chroma_pred.sv",
    "build/eco/src/rtl/fre_chroma_scale.sv",
    "build/eco/src/rtl/fre_ram_2p128x64.sv",
    "build/eco/src/rtl/fre_hist.sv",
    "build/eco/src/rtl/fre_input.sv",
    "build/eco/src/rtl/fre_ram_sp256x64.sv",
    "build/eco/src/rtl/fre_linebuf.sv",
    "build/eco/src/rtl/fre_luma_pred.sv",
    "build/eco/src/rtl/fre_output.sv",
    "build/eco/src/rtl/fre_sync.sv",
    "build/eco/src/rtl/fre_regs.sv",
    "build/eco/src/rtl/fre_reshape.sv",
    "build/eco/src/rtl/fre_resq.sv",
    "build/eco/src/rtl/fre_rst_sync.sv",
    "build/eco/src/rtl/fre_shadow.sv",
    "build/eco/src/rtl/jorhat_fre.sv",
    "build/eco/src/rtl/models/fakeram_256x64.sv",
    "build/eco/src/rtl/models/fakeregfile_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jorhat_fre_tb",
    "files": [
      "build/eco/src/tb/jorhat_fre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/narrow_range"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=pix_reset",
      "+test=reg_reset",
      "+test=regs",
      "+test=late_clock",
      "+test=short_lines",
      "+test=frames",
      "+test=extremes",
      "+test=tables",
      "+test=cropped",
      "+test=narrow"
    ]
  },
  "spec": "build/eco/src/doc/specification.rst",
  "model": "build/eco/src/model/fre_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

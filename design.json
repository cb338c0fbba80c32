{
  "top": "jorhat_fre",
  "files": [
    "rtl/fre_carry_save.sv",
    "rtl/fre_cdf_build.sv",
    "rtl/fre_icg.sv",
    "rtl/fre_cdf.sv",
    "rtl/fre_chroma_gain.sv",
    "rtl/fre_chroma_pred.sv",
    "rtl/fre_chroma_scale.sv",
    "rtl/fre_ram_2p128x64.sv",
    "rtl/fre_hist.sv",
    "rtl/fre_input.sv",
    "rtl/fre_ram_sp256x64.sv",
    "rtl/fre_linebuf.sv",
    "rtl/fre_luma_pred.sv",
    "rtl/fre_output.sv",
    "rtl/fre_sync.sv",
    "rtl/fre_regs.sv",
    "rtl/fre_reshape.sv",
    "rtl/fre_resq.sv",
    "rtl/fre_rst_sync.sv",
    "rtl/fre_shadow.sv",
    "rtl/jorhat_fre.sv",
    "rtl/models/fakeram_256x64.sv",
    "rtl/models/fakeregfile_128x64.sv"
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
      "tb/jorhat_fre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=narrow",
      "+test=copy_status"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fre_model.py",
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

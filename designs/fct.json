{
  "top": "fct",
  "files": [
    "rtl/fct_pkg.sv",
    "rtl/fct_hash_pkg.sv",
    "rtl/fct_secded_enc.sv",
    "rtl/fct_secded_syndrome.sv",
    "rtl/fct_secded_fix.sv",
    "rtl/fct_secded_dec.sv",
    "rtl/fct_clock_gate.sv",
    "rtl/fct_sram_256x128.sv",
    "rtl/fct_march.sv",
    "rtl/fct_bucket_bitmap.sv",
    "rtl/fct_fp_stage.sv",
    "rtl/fct_record_stage.sv",
    "rtl/fct_export_stage.sv",
    "rtl/fct_subtable.sv",
    "rtl/fct_sync.sv",
    "rtl/fct_reset_sync.sv",
    "rtl/fct_regfile_128x64.sv",
    "rtl/fct_hash.sv",
    "rtl/fct_ingress.sv",
    "rtl/fct_choose.sv",
    "rtl/fct_merge.sv",
    "rtl/fct_export_fifo.sv",
    "rtl/fct_regs.sv",
    "rtl/fct_reg_bridge.sv",
    "rtl/fct_tap.sv",
    "rtl/fct_mbist_ctrl.sv",
    "rtl/fct.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "mgmt_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tck",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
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
    "top": "fct_tb",
    "files": [
      "tb/models/fct_mem_monitor_pkg.sv",
      "tb/fct_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=full",
      "+test=quarter",
      "+test=idle",
      "+test=storm",
      "+test=hazard +spacing=2",
      "+test=hazard +spacing=3",
      "+test=fifo",
      "+test=regs",
      "+test=reset",
      "+test=ecc",
      "+test=mbist",
      "+test=thresh"
    ],
    "timescale": "1ns/1ps"
  },
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fct_subtable"
  ],
  "flow": {
    "config": "flow/fct/config.mk",
    "sdc": [
      "constraints/fct_func.sdc"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fct_model.py",
  "platform": "asap7",
  "goal": {
    "figure": "descriptors_per_kcycle",
    "claimed": 500
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

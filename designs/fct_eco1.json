{
  "top": "fct",
  "files": [
    "build/fct_eco1/src/rtl/fct_pkg.sv",
    "build/fct_eco1/src/rtl/fct_hash_pkg.sv",
    "build/fct_eco1/src/rtl/fct_secded_enc.sv",
    "build/fct_eco1/src/rtl/fct_secded_syndrome.sv",
    "build/fct_eco1/src/rtl/fct_secded_fix.sv",
    "build/fct_eco1/src/rtl/fct_secded_dec.sv",
    "build/fct_eco1/src/rtl/fct_clock_gate.sv",
    "build/fct_eco1/src/rtl/fct_sram_256x128.sv",
    "build/fct_eco1/src/rtl/fct_march.sv",
    "build/fct_eco1/src/rtl/fct_bucket_bitmap.sv",
    "build/fct_eco1/src/rtl/fct_fp_stage.sv",
    "build/fct_eco1/src/rtl/fct_record_stage.sv",
    "build/fct_eco1/src/rtl/fct_export_stage.sv",
    "build/fct_eco1/src/rtl/fct_subtable.sv",
    "build/fct_eco1/src/rtl/fct_sync.sv",
    "build/fct_eco1/src/rtl/fct_reset_sync.sv",
    "build/fct_eco1/src/rtl/fct_regfile_128x64.sv",
    "build/fct_eco1/src/rtl/fct_hash.sv",
    "build/fct_eco1/src/rtl/fct_ingress.sv",
    "build/fct_eco1/src/rtl/fct_choose.sv",
    "build/fct_eco1/src/rtl/fct_merge.sv",
    "build/fct_eco1/src/rtl/fct_export_fifo.sv",
    "build/fct_eco1/src/rtl/fct_regs.sv",
    "build/fct_eco1/src/rtl/fct_reg_bridge.sv",
    "build/fct_eco1/src/rtl/fct_tap.sv",
    "build/fct_eco1/src/rtl/fct_mbist_ctrl.sv",
    "build/fct_eco1/src/rtl/fct.sv"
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
      "build/fct_eco1/src/tb/models/fct_mem_monitor_pkg.sv",
      "build/fct_eco1/src/tb/fct_tb.sv"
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
  "model": "build/fct_eco1/src/model/fct_model.py",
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

{
  "top": "pic",
  "files": [
    "rtl/pic.sv",
    "rtl/pic_adder.sv",
    "rtl/pic_apb.sv",
    "rtl/pic_booth_mult.sv",
    "rtl/pic_carry_save.sv",
    "rtl/pic_clock_gate.sv",
    "rtl/pic_compress_3to2.sv",
    "rtl/pic_compress_4to2.sv",
    "rtl/pic_config_sync.sv",
    "rtl/pic_cross_sum.sv",
    "rtl/pic_id_bit.sv",
    "rtl/pic_lane.sv",
    "rtl/pic_load_path.sv",
    "rtl/pic_loader.sv",
    "rtl/pic_multiplier.sv",
    "rtl/pic_norm.sv",
    "rtl/pic_recip.sv",
    "rtl/pic_reest.sv",
    "rtl/pic_regfile.sv",
    "rtl/pic_reset_sync.sv",
    "rtl/pic_result_fifo.sv",
    "rtl/pic_seq.sv",
    "rtl/pic_soft_writer.sv",
    "rtl/pic_square.sv",
    "rtl/pic_sram_256x128.sv",
    "rtl/pic_sram_64x256.sv",
    "rtl/pic_staging.sv",
    "rtl/pic_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pic_tb",
    "files": [
      "tb/pic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=late_decoder",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=config",
      "+test=res_end",
      "+test=apb",
      "+test=late_window +case=late_window_pass1 +beat=-27",
      "+test=late_window +case=late_window_pass2 +beat=-26",
      "+test=late_window +case=late_window_pass3 +beat=0"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pic_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/pic_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tone_cycles",
    "claimed": 13.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "iqi",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/capture_stage.sv",
    "rtl/elastic_buffer.sv",
    "rtl/lane_receiver.sv",
    "rtl/deskew.sv",
    "rtl/iq_matrix.sv",
    "rtl/cordic.sv",
    "rtl/phase_accumulator.sv",
    "rtl/rotator.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/noise_source.sv",
    "rtl/noise_stage.sv",
    "rtl/register_port.sv",
    "rtl/register_block.sv",
    "rtl/iqi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.02,
      "target_ns": 13.02
    },
    {
      "port": "lane_clk0",
      "period_ns": 13.02,
      "target_ns": 13.02
    },
    {
      "port": "lane_clk1",
      "period_ns": 13.02,
      "target_ns": 13.02
    },
    {
      "port": "lane_clk2",
      "period_ns": 13.02,
      "target_ns": 13.02
    },
    {
      "port": "lane_clk3",
      "period_ns": 13.02,
      "target_ns": 13.02
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iqi_tb",
    "files": [
      "tb/iqi_model_pkg.sv",
      "tb/iqi_tb_pkg.sv",
      "tb/iqi_tb_engine.sv",
      "tb/iqi_tb_host.sv",
      "tb/iqi_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=restart",
      "+test=window",
      "+test=resets",
      "+test=registers",
      "+test=noise",
      "+test=ratio",
      "+test=underflow",
      "+test=matrix",
      "+test=test_mode"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/iqi_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/iqi_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
{
  "top": "bpm",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/cdc_fifo.sv",
    "rtl/clock_monitor.sv",
    "rtl/adc_capture.sv",
    "rtl/nco.sv",
    "rtl/mixer.sv",
    "rtl/cic_decimator.sv",
    "rtl/raw_passthrough.sv",
    "rtl/turn_sequencer.sv",
    "rtl/fir_mac.sv",
    "rtl/fir_engine.sv",
    "rtl/cordic_magnitude.sv",
    "rtl/divider.sv",
    "rtl/poly_correct.sv",
    "rtl/position.sv",
    "rtl/cal_loop.sv",
    "rtl/history_writer.sv",
    "rtl/link_tx.sv",
    "rtl/axi_slave.sv",
    "rtl/regfile.sv",
    "rtl/bpm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "axi_clk",
      "period_ns": 26.666,
      "target_ns": 26.666
    },
    {
      "port": "adc_clk",
      "period_ns": 13.888,
      "target_ns": 13.888
    },
    {
      "port": "link_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bpm_tb",
    "files": [
      "tb/bpm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=stops",
      "+test=stops +seed=2",
      "+test=resets",
      "+test=registers",
      "+test=link",
      "+test=calibration",
      "+test=limits",
      "+test=long"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bpm_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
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
{
  "top": "katsura_bf",
  "files": [
    "rtl/prefix_adder.sv",
    "rtl/csa_tree.sv",
    "rtl/csa_multiplier.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync_3ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/phasor_rom.sv",
    "rtl/delay_gen.sv",
    "rtl/sum_lane.sv",
    "rtl/beam_combine.sv",
    "rtl/mf_lane.sv",
    "rtl/mf.sv",
    "rtl/peak_select.sv",
    "rtl/input_stage.sv",
    "rtl/output_fifo.sv",
    "rtl/sequencer.sv",
    "rtl/reg_port_core.sv",
    "rtl/reg_port_cfg.sv",
    "rtl/katsura_bf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_cfg",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "katsura_bf_tb",
    "files": [
      "tb/katsura_bf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=stop_phases",
      "+test=overrun",
      "+test=backlog",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=registers",
      "+test=dr1",
      "+test=dr7",
      "+test=saturation",
      "+test=ties"
    ],
    "defines": {
      "KATSURA_TOP": "katsura_bf"
    }
  },
  "spec": "doc/spec.rst",
  "model": "model/katsura_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_record",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Medical Ultrasound Imaging: Ultrafast Beamforming Algorithms for Real-Time and High-Quality Imaging",
      "Research on Beam Control Technology for Phased-Array Diagnostic Ultrasound Imaging (dissertation)"
    ]
  }
}

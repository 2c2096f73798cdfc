{
  "top": "stint_fde",
  "files": [
    "rtl/fde_pkg.sv",
    "rtl/fde_clock_gate.sv",
    "rtl/fde_clock_mux.sv",
    "rtl/fde_clocks.sv",
    "rtl/fde_estimator.sv",
    "rtl/fde_estimator_lane.sv",
    "rtl/fde_feeder.sv",
    "rtl/fde_input.sv",
    "rtl/fde_output.sv",
    "rtl/fde_reciprocal.sv",
    "rtl/fde_regenerator.sv",
    "rtl/fde_registers.sv",
    "rtl/fde_sequencer.sv",
    "rtl/fde_slicer.sv",
    "rtl/fde_sram_1024x8.sv",
    "rtl/fde_sram_256x32.sv",
    "rtl/fde_sram_512x32.sv",
    "rtl/fde_sync.sv",
    "rtl/fde_transform.sv",
    "rtl/fde_transform_delay.sv",
    "rtl/fde_transform_delay_sram.sv",
    "rtl/fde_transform_rotator.sv",
    "rtl/fde_transform_stage.sv",
    "rtl/fde_transform_tracker.sv",
    "rtl/fde_twiddle_rom.sv",
    "rtl/fde_weighting.sv",
    "rtl/fde_weights.sv",
    "rtl/stint_fde.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stint_fde_tb",
    "files": [
      "tb/stint_fde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=main",
      "+test=workload",
      "+test=stalls +seed=3",
      "+test=gaps +seed=4",
      "+test=modchange +at=boundary",
      "+test=modchange +at=mid",
      "+test=framing",
      "+test=registers",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=resets +seed=3",
      "+test=resets +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fde_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": 2048
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
{
  "top": "ersa_fpe",
  "files": [
    "rtl/fpe_pkg.sv",
    "rtl/apb_regs.sv",
    "rtl/bit_sampler.sv",
    "rtl/clock_gate.sv",
    "rtl/code_matcher.sv",
    "rtl/config_sync.sv",
    "rtl/contour_intake.sv",
    "rtl/ersa_fpe.sv",
    "rtl/exchange_pairs_pkg.sv",
    "rtl/lane_multiplier.sv",
    "rtl/lane_window.sv",
    "rtl/lane_window_select.sv",
    "rtl/mac_lane.sv",
    "rtl/moment_accumulator.sv",
    "rtl/operand_exchange.sv",
    "rtl/pose_const_rom.sv",
    "rtl/pose_formatter.sv",
    "rtl/pose_sequencer.sv",
    "rtl/pose_ucode_rom.sv",
    "rtl/recip_seed_rom.sv",
    "rtl/recip_unit.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1024x8.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/tile_intake.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.345,
      "target_ns": 12.345
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "ersa_fpe_tb",
    "files": [
      "tb/axis_source.sv",
      "tb/axis_sink.sv",
      "tb/apb_master.sv",
      "tb/pose_checker.sv",
      "tb/ersa_fpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backtoback +seed=2",
      "+test=order +seed=3",
      "+test=geometry +seed=4",
      "+test=stalls +seed=5",
      "+test=dictionary +seed=6",
      "+test=intrinsics +seed=7",
      "+test=extent +seed=8",
      "+test=reset_clk +seed=9",
      "+test=reset_apb +seed=10",
      "+test=reset_sweep +seed=11",
      "+test=reset_sweep +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ersa_fpe_func.sdc"
    ]
  },
  "goal": {
    "figure": "candidate_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Goldschmidt divider and 2x2 matrix inversion (reference thesis)"
    ]
  }
}

{
  "top": "sru",
  "files": [
    "rtl/sru_clock_gate.sv",
    "rtl/sru_synchronizer.sv",
    "rtl/sru_reset_synchronizer.sv",
    "rtl/sru_sram_tile.sv",
    "rtl/sru_sram_line_current.sv",
    "rtl/sru_sram_line_history.sv",
    "rtl/sru_vector.sv",
    "rtl/sru_history_sequencer.sv",
    "rtl/sru_tile_buffer.sv",
    "rtl/sru_align.sv",
    "rtl/sru_warp.sv",
    "rtl/sru_history_fifo.sv",
    "rtl/sru_history.sv",
    "rtl/sru_line_buffer.sv",
    "rtl/sru_current_input.sv",
    "rtl/sru_compare.sv",
    "rtl/sru_blend.sv",
    "rtl/sru_output.sv",
    "rtl/sru_registers.sv",
    "rtl/sru_settings_queue.sv",
    "rtl/sru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sru_tb",
    "files": [
      "tb/sru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=edges +seed=3",
      "+test=disp_backpressure",
      "+test=hist_backpressure",
      "+test=fills",
      "+test=settings",
      "+test=reg_reset",
      "+test=core_reset",
      "+test=core_reset +seed=2",
      "+test=commit_restart +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sru_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sru_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Real-Time Image Super Resolution Using an FPGA (Bowen and Bouganis)",
      "Hexagonal sampling and a pipeline processor element (thesis)"
    ]
  }
}

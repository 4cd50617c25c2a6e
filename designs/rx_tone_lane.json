{
  "top": "rx_tone_lane",
  "files": [
    "rtl/rx_pkg.sv",
    "rtl/rx_mult.sv",
    "rtl/rx_square.sv",
    "rtl/sram_2p_32x46.sv",
    "rtl/sram_1p_64x21.sv",
    "rtl/rx_pteq_filter.sv",
    "rtl/rx_pteq.sv",
    "rtl/rx_slicer_decide.sv",
    "rtl/rx_slicer.sv",
    "rtl/t6/rx_tone_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_equalizer",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "clk_slicer",
      "period_ns": 0.68,
      "target_ns": 0.68
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "rx_lane_tb",
    "files": [
      "rtl/rx_clocking_pkg.sv",
      "rtl/rx_fft_twiddle_pkg.sv",
      "rtl/rx_ahb.sv",
      "rtl/rx_ahb_rx.sv",
      "rtl/rx_clock_gate.sv",
      "rtl/rx_clock_mux.sv",
      "rtl/rx_clocking.sv",
      "rtl/rx_fec_if.sv",
      "rtl/rx_fft.sv",
      "rtl/rx_fft_butterfly.sv",
      "rtl/rx_fft_cmul.sv",
      "rtl/rx_fft_commutator.sv",
      "rtl/rx_fft_delay.sv",
      "rtl/rx_fft_index.sv",
      "rtl/rx_fft_pipe.sv",
      "rtl/rx_fft_queue.sv",
      "rtl/rx_fft_reorder.sv",
      "rtl/rx_fft_split.sv",
      "rtl/rx_fft_stage.sv",
      "rtl/rx_input.sv",
      "rtl/rx_input_capture.sv",
      "rtl/rx_packer.sv",
      "rtl/rx_regs.sv",
      "rtl/rx_sync.sv",
      "rtl/sram_2p_64x64.sv",
      "rtl/t6/rx_lane.sv",
      "model/rx_model_pkg.sv",
      "tb/rx_lane_tb_pkg.sv",
      "tb/rx_lane_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=reset_sweep",
      "+test=host +seed=1",
      "+test=host +seed=2",
      "+test=offsets",
      "+test=fifo",
      "+test=swap",
      "+test=disabled",
      "+test=ahb",
      "+test=counters",
      "+test=link"
    ],
    "defines": {
      "RX_TAPS": "6"
    },
    "instance": "dut.g_lane[0].u_tone"
  },
  "spec": "doc/specification.rst",
  "model": "model/rx_model_pkg.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/t6/rx_tone_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": 36.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

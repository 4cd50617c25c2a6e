{
  "top": "rx_lane",
  "files": [
    "build/rx_lane_eco/src/rtl/rx_pkg.sv",
    "build/rx_lane_eco/src/rtl/rx_clocking_pkg.sv",
    "build/rx_lane_eco/src/rtl/rx_fft_twiddle_pkg.sv",
    "build/rx_lane_eco/src/rtl/rx_ahb.sv",
    "build/rx_lane_eco/src/rtl/rx_ahb_rx.sv",
    "build/rx_lane_eco/src/rtl/rx_clock_gate.sv",
    "build/rx_lane_eco/src/rtl/rx_clock_mux.sv",
    "build/rx_lane_eco/src/rtl/rx_clocking.sv",
    "build/rx_lane_eco/src/rtl/rx_fec_if.sv",
    "build/rx_lane_eco/src/rtl/rx_fft.sv",
    "build/rx_lane_eco/src/rtl/rx_fft_butterfly.sv",
    "build/rx_lane_eco/src/rtl/rx_fft_cmul.sv",
    "build/rx_lane_eco/src/rtl/rx_fft_commutator.sv",
    "build/rx_lane_eco/src/rtl/rx_fft_delay.sv",
    "build/rx_lane_eco/src/rtl/rx_fft_index.sv",
    "build/rx_lane_eco/src/rtl/rx_fft_pipe.sv",
    "build/rx_lane_eco/src/rtl/rx_fft_queue.sv",
    "build/rx_lane_eco/src/rtl/rx_fft_reorder.sv",
    "build/rx_lane_eco/src/rtl/rx_fft_split.sv",
    "build/rx_lane_eco/src/rtl/rx_fft_stage.sv",
    "build/rx_lane_eco/src/rtl/rx_input.sv",
    "build/rx_lane_eco/src/rtl/rx_input_capture.sv",
    "build/rx_lane_eco/src/rtl/rx_lane.sv",
    "build/rx_lane_eco/src/rtl/rx_mult.sv",
    "build/rx_lane_eco/src/rtl/rx_packer.sv",
    "build/rx_lane_eco/src/rtl/rx_pteq.sv",
    "build/rx_lane_eco/src/rtl/rx_pteq_filter.sv",
    "build/rx_lane_eco/src/rtl/rx_regs.sv",
    "build/rx_lane_eco/src/rtl/rx_slicer.sv",
    "build/rx_lane_eco/src/rtl/rx_slicer_decide.sv",
    "build/rx_lane_eco/src/rtl/rx_square.sv",
    "build/rx_lane_eco/src/rtl/rx_sync.sv",
    "build/rx_lane_eco/src/rtl/sram_1p_64x21.sv",
    "build/rx_lane_eco/src/rtl/sram_2p_32x46.sv",
    "build/rx_lane_eco/src/rtl/sram_2p_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "rx_clk",
      "period_ns": 0.624,
      "target_ns": 0.625
    },
    {
      "port": "host_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rx_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rx_lane_tb",
    "files": [
      "build/rx_lane_eco/src/model/rx_model_pkg.sv",
      "build/rx_lane_eco/src/tb/rx_lane_tb_pkg.sv",
      "build/rx_lane_eco/src/tb/rx_lane_tb.sv"
    ],
    "inc": [
      "build/rx_lane_eco/src/tb"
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
      "+test=offsets +seed=1",
      "+test=offsets +seed=2",
      "+test=fifo",
      "+test=swap",
      "+test=disabled",
      "+test=ahb",
      "+test=counters"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/rx_lane_eco/src/model/rx_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rx_lane_func.sdc"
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

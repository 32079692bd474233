{
  "top": "whimbrel_fcc",
  "files": [
    "rtl/wfcc_pkg.sv",
    "rtl/wfcc_apb_regs.sv",
    "rtl/wfcc_bin_buffer.sv",
    "rtl/wfcc_bin_path.sv",
    "rtl/wfcc_bin_scheduler.sv",
    "rtl/wfcc_bist_collar.sv",
    "rtl/wfcc_bist_seq.sv",
    "rtl/wfcc_capture.sv",
    "rtl/wfcc_clk_ctrl.sv",
    "rtl/wfcc_clock_gate.sv",
    "rtl/wfcc_cmul.sv",
    "rtl/wfcc_fft.sv",
    "rtl/wfcc_fft_delay_mem.sv",
    "rtl/wfcc_fft_delay_reg.sv",
    "rtl/wfcc_fft_frame.sv",
    "rtl/wfcc_fft_stage.sv",
    "rtl/wfcc_fft_twiddle.sv",
    "rtl/wfcc_fft_twiddle_table.sv",
    "rtl/wfcc_ifft.sv",
    "rtl/wfcc_ifft_stage.sv",
    "rtl/wfcc_mult.sv",
    "rtl/wfcc_out_buffer.sv",
    "rtl/wfcc_output.sv",
    "rtl/wfcc_phase_loop.sv",
    "rtl/wfcc_reset_sync.sv",
    "rtl/wfcc_rotator.sv",
    "rtl/wfcc_sincos.sv",
    "rtl/wfcc_sram_1p.sv",
    "rtl/wfcc_sram_2p.sv",
    "rtl/wfcc_stream_arbiter.sv",
    "rtl/wfcc_sync.sv",
    "rtl/wfcc_tap.sv",
    "rtl/wfcc_weighting.sv",
    "rtl/whimbrel_fcc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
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
      "active": "low"
    },
    {
      "port": "trst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "whimbrel_fcc_tb",
    "files": [
      "tb/wfcc_tb_pkg.sv",
      "tb/whimbrel_fcc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=virus",
      "+test=track",
      "+test=sizes",
      "+test=upper",
      "+test=backpressure",
      "+test=apb",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=reset_all +seed=1",
      "+test=reset_all +seed=2",
      "+test=timeout",
      "+test=bist"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wfcc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

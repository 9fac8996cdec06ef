{
  "top": "subband_equalizer",
  "files": [
    "build/four_lane/revision/rtl/analysis_bank.sv",
    "build/four_lane/revision/rtl/analysis_fft.sv",
    "build/four_lane/revision/rtl/clock_gate.sv",
    "build/four_lane/revision/rtl/coefficient_store.sv",
    "build/four_lane/revision/rtl/config_decoder.sv",
    "build/four_lane/revision/rtl/equalizer.sv",
    "build/four_lane/revision/rtl/fft16_engine.sv",
    "build/four_lane/revision/rtl/fft_butterfly.sv",
    "build/four_lane/revision/rtl/fft_twiddle_table.sv",
    "build/four_lane/revision/rtl/input_fifo.sv",
    "build/four_lane/revision/rtl/input_fifo_read.sv",
    "build/four_lane/revision/rtl/input_fifo_write.sv",
    "build/four_lane/revision/rtl/input_framer.sv",
    "build/four_lane/revision/rtl/output_queue.sv",
    "build/four_lane/revision/rtl/reciprocal.sv",
    "build/four_lane/revision/rtl/reset_synchronizer.sv",
    "build/four_lane/revision/rtl/rls_engine.sv",
    "build/four_lane/revision/rtl/rls_multiplier.sv",
    "build/four_lane/revision/rtl/rls_queue.sv",
    "build/four_lane/revision/rtl/sequencer.sv",
    "build/four_lane/revision/rtl/sram_256x32.sv",
    "build/four_lane/revision/rtl/stall_reader.sv",
    "build/four_lane/revision/rtl/synchronizer.sv",
    "build/four_lane/revision/rtl/synthesis_bank.sv",
    "build/four_lane/revision/rtl/synthesis_fft.sv",
    "build/four_lane/revision/rtl/subband_equalizer.sv"
  ],
  "defines": [
    "EQUALIZER_LANES=4"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_fe",
      "period_ns": 26.667,
      "target_ns": 26.667
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "subband_equalizer_four_lane_tb",
    "files": [
      "tb/subband_equalizer_tb.sv",
      "tb/subband_equalizer_four_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "eco/channel_hold/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=paced",
      "+test=resets +verilator+rand+reset+2",
      "+test=adaptation",
      "+test=tone",
      "+test=latency",
      "+test=first_outputs +verilator+rand+reset+2",
      "+test=first_outputs +verilator+rand+reset+0 +stalls",
      "+test=backpressure",
      "+test=zeros",
      "+test=config",
      "+test=rls_range"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/core.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "sample_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "subband_equalizer",
  "files": [
    "build/revision/rtl/analysis_bank.sv",
    "build/revision/rtl/analysis_fft.sv",
    "build/revision/rtl/clock_gate.sv",
    "build/revision/rtl/coefficient_store.sv",
    "build/revision/rtl/config_decoder.sv",
    "build/revision/rtl/equalizer.sv",
    "build/revision/rtl/fft16_engine.sv",
    "build/revision/rtl/fft_butterfly.sv",
    "build/revision/rtl/fft_twiddle_table.sv",
    "build/revision/rtl/input_fifo.sv",
    "build/revision/rtl/input_fifo_read.sv",
    "build/revision/rtl/input_fifo_write.sv",
    "build/revision/rtl/input_framer.sv",
    "build/revision/rtl/output_queue.sv",
    "build/revision/rtl/reciprocal.sv",
    "build/revision/rtl/reset_synchronizer.sv",
    "build/revision/rtl/rls_engine.sv",
    "build/revision/rtl/rls_multiplier.sv",
    "build/revision/rtl/rls_queue.sv",
    "build/revision/rtl/sequencer.sv",
    "build/revision/rtl/sram_256x32.sv",
    "build/revision/rtl/stall_reader.sv",
    "build/revision/rtl/synchronizer.sv",
    "build/revision/rtl/synthesis_bank.sv",
    "build/revision/rtl/synthesis_fft.sv",
    "build/revision/rtl/subband_equalizer.sv"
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
    "top": "subband_equalizer_tb",
    "files": [
      "tb/subband_equalizer_tb.sv"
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

{
  "top": "subband_equalizer",
  "files": [
    "build/rehearsal/rtl/analysis_bank.sv",
    "build/rehearsal/rtl/analysis_fft.sv",
    "build/rehearsal/rtl/clock_gate.sv",
    "build/rehearsal/rtl/coefficient_store.sv",
    "build/rehearsal/rtl/config_decoder.sv",
    "build/rehearsal/rtl/equalizer.sv",
    "build/rehearsal/rtl/fft16_engine.sv",
    "build/rehearsal/rtl/fft_butterfly.sv",
    "build/rehearsal/rtl/fft_twiddle_table.sv",
    "build/rehearsal/rtl/input_fifo.sv",
    "build/rehearsal/rtl/input_fifo_read.sv",
    "build/rehearsal/rtl/input_fifo_write.sv",
    "build/rehearsal/rtl/input_framer.sv",
    "build/rehearsal/rtl/output_queue.sv",
    "build/rehearsal/rtl/reciprocal.sv",
    "build/rehearsal/rtl/reset_synchronizer.sv",
    "build/rehearsal/rtl/rls_engine.sv",
    "build/rehearsal/rtl/rls_multiplier.sv",
    "build/rehearsal/rtl/rls_queue.sv",
    "build/rehearsal/rtl/sequencer.sv",
    "build/rehearsal/rtl/sram_256x32.sv",
    "build/rehearsal/rtl/stall_reader.sv",
    "build/rehearsal/rtl/synchronizer.sv",
    "build/rehearsal/rtl/synthesis_bank.sv",
    "build/rehearsal/rtl/synthesis_fft.sv",
    "build/rehearsal/rtl/subband_equalizer.sv"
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
      "tests/cases"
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

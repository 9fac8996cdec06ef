{
  "top": "subband_equalizer",
  "files": [
    "rtl/analysis_bank.sv",
    "rtl/analysis_fft.sv",
    "rtl/clock_gate.sv",
    "rtl/coefficient_store.sv",
    "rtl/config_decoder.sv",
    "rtl/equalizer.sv",
    "rtl/fft16_engine.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_twiddle_table.sv",
    "rtl/input_fifo.sv",
    "rtl/input_fifo_read.sv",
    "rtl/input_fifo_write.sv",
    "rtl/input_framer.sv",
    "rtl/output_queue.sv",
    "rtl/reciprocal.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/rls_engine.sv",
    "rtl/rls_multiplier.sv",
    "rtl/rls_queue.sv",
    "rtl/sequencer.sv",
    "rtl/sram_256x32.sv",
    "rtl/stall_reader.sv",
    "rtl/synchronizer.sv",
    "rtl/synthesis_bank.sv",
    "rtl/synthesis_fft.sv",
    "rtl/subband_equalizer.sv"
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

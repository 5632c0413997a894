{
  "top": "brx",
  "files": [
    "build/eco/rtl/brx_sync.sv",
    "build/eco/rtl/brx_clock_gate.sv",
    "build/eco/rtl/brx_sram_512x32.sv",
    "build/eco/rtl/brx_sram_256x32.sv",
    "build/eco/rtl/brx_clock_mux_gate.sv",
    "build/eco/rtl/brx_clock_mux_nor.sv",
    "build/eco/rtl/brx_clock_mux_inverter.sv",
    "build/eco/rtl/brx_clock_mux_select.sv",
    "build/eco/rtl/brx_clock_mux.sv",
    "build/eco/rtl/brx_regs.sv",
    "build/eco/rtl/brx_sample_in.sv",
    "build/eco/rtl/brx_window.sv",
    "build/eco/rtl/brx_lane.sv",
    "build/eco/rtl/brx_peak.sv",
    "build/eco/rtl/brx_doppler.sv",
    "build/eco/rtl/brx_burst_buffer.sv",
    "build/eco/rtl/brx_mixer.sv",
    "build/eco/rtl/brx_timing_loop.sv",
    "build/eco/rtl/brx_sequencer.sv",
    "build/eco/rtl/brx_output.sv",
    "build/eco/rtl/brx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_wb",
      "period_ns": 12.195,
      "target_ns": 12.195
    },
    {
      "port": "clk_nb",
      "period_ns": 20.345,
      "target_ns": 20.345
    },
    {
      "port": "aclk",
      "period_ns": 24.39,
      "target_ns": 24.39
    },
    {
      "port": "scan_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brx_tb",
    "files": [
      "tb/brx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=narrowband",
      "+test=backpressure +seed=3",
      "+test=gaps,early_burst",
      "+test=timing",
      "+test=noise",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=mode_switch",
      "+test=axi",
      "+test=overflow +watchdog_us=2000",
      "+test=spacing"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/brx_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/brx_wideband.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_kchip",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Research on A Short Burst GMSK Spread Spectrum Doppler Estimation Algorithm",
      "A Digital Timing Tracking Loop Based on Laurent Representation for GMSK Modulations"
    ]
  }
}

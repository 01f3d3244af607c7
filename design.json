{
  "top": "fde",
  "files": [
    "rtl/fde.sv",
    "rtl/fde_clock_gate.sv",
    "rtl/fde_clock_mux.sv",
    "rtl/fde_core_regs.sv",
    "rtl/fde_estimator.sv",
    "rtl/fde_fft_butterfly.sv",
    "rtl/fde_fft_delay_ram.sv",
    "rtl/fde_fft_delay_ring.sv",
    "rtl/fde_fft_delay_shift.sv",
    "rtl/fde_fft_fwd.sv",
    "rtl/fde_fft_inv.sv",
    "rtl/fde_fft_trk.sv",
    "rtl/fde_fft_trk_stage1.sv",
    "rtl/fde_fft_twiddle.sv",
    "rtl/fde_hold.sv",
    "rtl/fde_inbuf.sv",
    "rtl/fde_monitor.sv",
    "rtl/fde_ram_rf128x64.sv",
    "rtl/fde_ram_rf64x64.sv",
    "rtl/fde_ram_sp256x32.sv",
    "rtl/fde_ram_sp256x64.sv",
    "rtl/fde_recip_rom.sv",
    "rtl/fde_ring_node.sv",
    "rtl/fde_slicer.sv",
    "rtl/fde_spec_store.sv",
    "rtl/fde_sync2.sv",
    "rtl/fde_twiddle_fwd16.sv",
    "rtl/fde_twiddle_fwd256.sv",
    "rtl/fde_twiddle_fwd64.sv",
    "rtl/fde_twiddle_inv16.sv",
    "rtl/fde_twiddle_inv256.sv",
    "rtl/fde_twiddle_inv64.sv",
    "rtl/fde_weight_banks.sv",
    "rtl/fde_weight_calc.sv",
    "rtl/fde_weighting.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fde_tb",
    "files": [
      "tb/fde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=train1",
      "+test=train2 +seed=2",
      "+test=train8",
      "+test=train16 +seed=16",
      "+test=sync +seed=6",
      "+test=corereset +seed=7",
      "+test=ringreset +seed=8",
      "+test=window",
      "+test=ring",
      "+test=maindelay +seed=11",
      "+test=decisions +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/fde_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/fde.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_block_cycles",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

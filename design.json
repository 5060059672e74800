{
  "top": "srch",
  "files": [
    "rtl/srch_sram.sv",
    "rtl/srch_clock_gate.sv",
    "rtl/srch_sync.sv",
    "rtl/srch_reset_sync.sv",
    "rtl/srch_input.sv",
    "rtl/srch_forward.sv",
    "rtl/srch_sample_buffer.sv",
    "rtl/srch_code_gen.sv",
    "rtl/srch_sequencer.sv",
    "rtl/srch_lane.sv",
    "rtl/srch_correlator.sv",
    "rtl/srch_sttd.sv",
    "rtl/srch_energy.sv",
    "rtl/srch_detector.sv",
    "rtl/srch_report.sv",
    "rtl/srch_reg_port.sv",
    "rtl/srch_registers.sv",
    "rtl/srch.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "reg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "srch_tb",
    "files": ["tb/srch_tb.sv"],
    "inc": [],
    "timescale": "1ns/1ps",
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=sttd",
      "+test=regs",
      "+test=rewrite",
      "+test=window",
      "+test=frames",
      "+test=strobe",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=backpressure",
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/srch_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_symbol_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "gordes_ulc",
  "files": [
    "rtl/ulc_clock_gate.v",
    "rtl/ulc_sync.v",
    "rtl/ulc_reset_sync.v",
    "rtl/ulc_sram_256x64.v",
    "rtl/ulc_sram_256x128.v",
    "rtl/ulc_regfile_64x64.v",
    "rtl/ulc_sample_stage.v",
    "rtl/ulc_desc_input.v",
    "rtl/ulc_scheduler.v",
    "rtl/ulc_weight_banks.v",
    "rtl/ulc_mac_lane.v",
    "rtl/ulc_output.v",
    "rtl/ulc_ahb_slave.v",
    "rtl/ulc_registers.v",
    "rtl/gordes_ulc.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "gordes_ulc_tb",
    "files": ["tb/gordes_ulc_tb.sv"],
    "inc": [],
    "data": [
      "tests/cases/vectors_params.hex",
      "tests/cases/vectors_desc.hex",
      "tests/cases/vectors_sample.hex",
      "tests/cases/vectors_expect.hex"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=1",
      "+test=sample_order",
      "+test=slots +seed=3",
      "+test=errors +seed=4",
      "+test=skip +seed=5",
      "+test=core_reset +seed=6",
      "+test=ahb_reset +seed=7",
      "+test=resets +seed=8",
      "+test=resets +seed=9",
      "+test=registers",
      "+test=vectors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ulc_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/gordes_ulc.sdc"]},
  "goal": {"figure": "bench_prb_cycles", "claimed": 320},
  "lineage": {"kind": "own", "documents": []}
}

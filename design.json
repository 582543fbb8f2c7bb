{
  "top": "snipe_rce",
  "files": [
    "rtl/rce_pkg.sv",
    "rtl/rce_sync.sv",
    "rtl/rce_clock_gate.sv",
    "rtl/rce_sram_bank.sv",
    "rtl/rce_sram_queue.sv",
    "rtl/rce_assoc_table.sv",
    "rtl/rce_regs.sv",
    "rtl/rce_stats.sv",
    "rtl/rce_ingress.sv",
    "rtl/rce_bank_queue.sv",
    "rtl/rce_bank.sv",
    "rtl/rce_overflow.sv",
    "rtl/rce_reclaim_queue.sv",
    "rtl/rce_sweeper.sv",
    "rtl/rce_inflight.sv",
    "rtl/snipe_rce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "snipe_rce_tb",
    "files": ["model/rce_ref.sv", "tb/snipe_rce_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reclaim +seed=2",
      "+test=overflow,escape +seed=3",
      "+test=inflight,errors +seed=5",
      "+test=backpressure +seed=6",
      "+test=registers,apb_reset +seed=8",
      "+test=resets,reset_phases +seed=9",
      "+test=random_start +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=random_start +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=random_start +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=random_start +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=random_start +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rce_ref.sv",
  "macros": [
    "model/macros/fakeram_256x128.sv",
    "model/macros/fakeregfile_128x64.sv",
    "model/macros/ICGx1_ASAP7_75t_R.sv"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}

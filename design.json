{
  "top": "kirton_rce",
  "files": [
    "rtl/rce_sync.sv",
    "rtl/rce_reset_sync.sv",
    "rtl/rce_clock_gate.sv",
    "rtl/rce_sram_256x64.sv",
    "rtl/rce_sram_256x128.sv",
    "rtl/rce_rf_64x64.sv",
    "rtl/rce_secded_enc.sv",
    "rtl/rce_secded_dec.sv",
    "rtl/rce_cdc_fifo.sv",
    "rtl/rce_irq_coalesce.sv",
    "rtl/rce_ahb_slave.sv",
    "rtl/rce_mem_port.sv",
    "rtl/rce_copy.sv",
    "rtl/rce_bp_cache.sv",
    "rtl/rce_walker.sv",
    "rtl/rce_retarget.sv",
    "rtl/rce_tracker.sv",
    "rtl/rce_scheduler.sv",
    "rtl/kirton_rce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "clk_fabric", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_fabric_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "kirton_rce_tb",
    "files": ["tb/kirton_rce_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lookup_race",
      "+test=reorder",
      "+test=ecc +then=release_chained,release_full,release_disabled",
      "+test=conflict +then=arena_take,arena_walk",
      "+test=backpressure +then=abandon_poison",
      "+test=reset_core +then=retire_in_drain,list_error_in_drain",
      "+test=reset_fabric +then=coalesce +coalesce_seed=2",
      "+test=reset_both",
      "+test=registers +then=coalesce +coalesce_seed=1",
      "+test=lookup_race +seed=5",
      "+test=reset_both +seed=2 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kirton_rce.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/kirton_rce_func.sdc"]},
  "goal": {"figure": "frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

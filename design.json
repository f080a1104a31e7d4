{
  "top": "pfp_chip",
  "files": [
    "rtl/sync2.sv",
    "rtl/rst_sync.sv",
    "rtl/clk_mux.sv",
    "rtl/clk_gate.sv",
    "rtl/scan_tap.sv",
    "rtl/clock_reset.sv",
    "rtl/spi_target.sv",
    "rtl/reg_file.sv",
    "rtl/status_out.sv",
    "rtl/mbist.sv",
    "rtl/sram_sp_512x32.sv",
    "rtl/sram_sp_512x64.sv",
    "rtl/sram_tp_512x32.sv",
    "rtl/fe_capture.sv",
    "rtl/sample_fifo_rd.sv",
    "rtl/env_detect.sv",
    "rtl/edge_store.sv",
    "rtl/regress_acc.sv",
    "rtl/div_radix.sv",
    "rtl/lsq_solver.sv",
    "rtl/replay.sv",
    "rtl/profile_bank.sv",
    "rtl/pulse_queue.sv",
    "rtl/record_ring.sv",
    "rtl/record_port.sv",
    "rtl/pfp_core.sv",
    "rtl/pfp_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "fe_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "spi_sck", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "pfp_tb",
    "files": ["tb/pfp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "plusargs": ["+test=workload", "+test=detect", "+test=binw", "+test=short", "+test=full", "+test=resets", "+test=spi", "+test=runctl", "+test=recport", "+test=status", "+test=bist", "+test=bist_fault +fault=u_ring"]
  },
  "spec": "doc/plan.rst",
  "model": "model/pfp_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": "bench_finish_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Real-time fault detection for small computers"]}
}

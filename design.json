{
  "top": "dsu",
  "files": [
    "rtl/dsu_sync.v",
    "rtl/dsu_reset_sync.v",
    "rtl/dsu_clock_gate.v",
    "rtl/dsu_sram_512x32.v",
    "rtl/dsu_sram_256x32.v",
    "rtl/dsu_ingress.v",
    "rtl/dsu_config.v",
    "rtl/dsu_tetra.v",
    "rtl/dsu_sqrt.v",
    "rtl/dsu_cordic.v",
    "rtl/dsu_de_terms.v",
    "rtl/dsu_de2000.v",
    "rtl/dsu_tolerance.v",
    "rtl/dsu_runs.v",
    "rtl/dsu_labeler.v",
    "rtl/dsu_blob_store.v",
    "rtl/dsu_rec_fifo.v",
    "rtl/dsu_rec_tx.v",
    "rtl/dsu_score_out.v",
    "rtl/dsu.v"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk_px", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "clk_rec", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_px_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_rec_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dsu_tb",
    "files": ["tb/dsu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=labels", "+test=forwarding", "+test=capacity", "+test=backpressure",
                 "+test=resets", "+test=config", "+test=limits", "+test=stream",
                 "+test=colours", "+test=flush"]
  },
  "spec": "doc/spec.rst",
  "model": "model/dsu_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/dsu/config.mk", "sdc": ["constraints/dsu_func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

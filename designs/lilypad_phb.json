{
  "top": "lilypad_phb",
  "files": ["rtl/phb_pkg.sv", "rtl/wrappers/*.sv", "rtl/phb_collar_sp.sv", "rtl/phb_collar_rf.sv", "rtl/phb_slice_*.sv", "rtl/phb_slice.sv",
            "rtl/phb_top_*.sv", "rtl/lilypad_phb.sv"],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 1.25, "target_ns": 1.25},
             {"port": "clk_reg", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "lilypad_phb_tb",
    "files": ["tb/phb_ref_model.sv", "tb/lilypad_phb_tb.sv"],
    "inc": ["tb"],
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=virus", "+test=actions", "+test=timeout", "+test=errors", "+test=reset_core",
                 "+test=reset_reg", "+test=bist", "+test=backpressure", "+test=contexts", "+test=random +seed=1",
                 "+test=cover_order"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/phb_ref_model.sv",
  "macros": ["phb_slice", "fakeram_256x128", "fakeram7_256x32", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/lilypad_phb/config.mk", "sdc": ["constraints/lilypad_phb/func.sdc"]},
  "goal": {"figure": "bench_ingress_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

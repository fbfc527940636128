#!/usr/bin/env python3
"""Write design.json for sign-off from the RTL folder: packages first, then the modules in name order."""
import json
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent
rtl = sorted(p.relative_to(root).as_posix() for p in (root / "rtl").glob("*.sv"))
packages = [f for f in rtl if f.endswith("_pkg.sv")]
modules = [f for f in rtl if not f.endswith("_pkg.sv")]

design = {
    "top": "sunshiner_srs",
    "files": packages + modules,
    "inc": [],
    "clocks": [
        {"port": "core_clk", "period_ns": 0.952, "target_ns": 0.952},
        {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0},
    ],
    "reset": {"port": "core_rst_n", "active": "low", "sync": True},
    "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": True}],
    "bench": {
        "top": "sunshiner_srs_tb",
        "files": ["model/srs_model_pkg.sv", "tb/srs_tb_pkg.sv", "tb/sunshiner_srs_tb.sv"],
        "inc": ["model"],
        "data": [],
        "seconds": 40,
        "plusargs": [
            "+test=workload",
            "+test=mix +seed=1",
            "+test=mix +seed=2",
            "+test=override",
            "+test=malformed",
            "+test=noise",
            "+test=back_to_back",
            "+test=resets",
            "+test=reset_sweep",
            "+test=reset_start +verilator+rand+reset+2",
            "+test=ring",
            "+test=align",
        ],
    },
    "spec": "doc/spec.rst",
    "model": "model/srs_model_pkg.sv",
    "macros": ["fakeram7_128x64", "fakeram7_256x32"],
    "platform": "asap7",
    "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
    "goal": {"figure": "lane_search_cycles", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

text = json.dumps(design, indent=2) + "\n"
if len(sys.argv) > 1 and sys.argv[1] == "--check":
    current = (root / "design.json").read_text() if (root / "design.json").exists() else ""
    if current != text:
        print("design.json is out of date with rtl/: run scripts/gen_design_json.py")
        sys.exit(1)
    sys.exit(0)
(root / "design.json").write_text(text)

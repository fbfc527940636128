#!/usr/bin/env python3
"""Scan shift simulation of the layout netlist, with the PDK's cell models and the SRAM models."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_scan import CheckError, read_report  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/scan/scan_shift_tb.sv"
SRAM_MODELS = [ROOT / "rtl/models/fakeram7_128x64.sv", ROOT / "rtl/models/fakeram7_256x32.sv"]
PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b", re.S | re.M)
REGISTER_OUTPUT = re.compile(r"buf \((QN?), (int_fwire_IQN?)\);")


def fail(message):
    print(f"scan_shift_sim: FAIL: {message}")
    return 1


def cell_models(build, netlist):
    """The PDK ships RVT models only: copies renamed to the other threshold flavours that the netlist uses."""
    model_dir = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/verilog/stdcell"
    sources = sorted(model_dir.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [model_dir / "empty.v"]
    if not all(source.is_file() for source in sources) or len(sources) < 6:
        raise CheckError(f"ASAP7 cell models not found in '{model_dir}' (is FLOW_HOME set?)")
    flavours = set(re.findall(r"_ASAP7_75t_(L|SL|R)\b", netlist.read_text())) - {"R"}
    # Verilator updates the flops of one clock edge one after the other, so that a bit could pass several
    # stages of a chain in one edge. A clock-to-output delay of 20 ps on every flop and latch keeps each
    # edge's reads ahead of its writes.
    text = REGISTER_OUTPUT.sub(r"assign #0.02 \1 = \2;", "\n".join(source.read_text() for source in sources))
    models = [build / "cells_R.v"]
    models[0].write_text(text)
    for flavour in sorted(flavours):
        path = build / f"cells_{flavour}.v"
        path.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", PRIMITIVE.sub("", text)))
        models.append(path)
    return models


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="layout netlist (Verilog) with the chains stitched")
    parser.add_argument("report", help="scan_chains.txt of the same layout")
    parser.add_argument("--build", default="build/scan_sim", help="work folder, outside the repository's sources")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--run", help="simulator command with {files}, {top} and {seed} to fill in, in place of Verilator")
    arguments = parser.parse_args()

    netlist = Path(arguments.netlist)
    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    try:
        if not netlist.is_file():
            raise CheckError(f"no netlist at {netlist}")
        report = read_report(arguments.report)
        if sorted(report["chains"]) != list(range(24)):
            raise CheckError(f"the report lists chains {sorted(report['chains'])}, not 0 to 23")
        models = cell_models(build, netlist)
    except CheckError as error:
        return fail(error)

    chains = build / "chains.txt"
    chains.write_text("".join(f"{chain['length']} {int(chain['inverting'])}\n"
                              for _, chain in sorted(report["chains"].items())))

    sources = [BENCH, netlist.resolve(), *SRAM_MODELS, *models]
    run_log = build / "run.log"
    if arguments.run:
        files = build / "files.f"
        files.write_text("".join(f"{source}\n" for source in sources))
        command = [*arguments.run.format(files=files, top="scan_shift_tb", seed=arguments.seed).split(), f"+chains={chains}"]
    else:
        # The netlist's code is compiled without optimization: at this size an optimizing build takes hours,
        # and the run is short.
        compile_log = build / "verilator.log"
        build_command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                         "--timescale", "1ns/1ps", "-j", str(arguments.threads), "--x-assign", "unique",
                         "--x-initial", "unique", "--output-groups", str(8 * arguments.threads),
                         "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
                         "--top-module", "scan_shift_tb", "-Mdir", str(build / "obj"), "-o", "scan_shift_tb",
                         *map(str, sources)]
        with open(compile_log, "w") as log:
            try:
                result = subprocess.run(build_command, stdout=log, stderr=subprocess.STDOUT, cwd=build)
            except OSError as error:
                return fail(f"cannot run verilator: {error}")
        if result.returncode != 0:
            print(compile_log.read_text()[-3000:])
            return fail(f"the bench did not build, see {compile_log}")
        command = [str(build / "obj/scan_shift_tb"), f"+chains={chains}", f"+verilator+seed+{arguments.seed}",
                   "+verilator+rand+reset+2"]

    with open(run_log, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=build)
        except OSError as error:
            return fail(f"cannot run the simulator: {error}")
    output = run_log.read_text()
    print(output.rstrip())
    if result.returncode != 0 or "SCAN PASS" not in output.splitlines():
        return fail(f"shift through the chains failed, see {run_log}")
    print(f"scan_shift_sim: PASS: 24 chains shifted in {netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

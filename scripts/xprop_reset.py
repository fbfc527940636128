#!/usr/bin/env python3
"""Four-state reset check of the RTL or a layout netlist: no control output is unknown after the minimum reset."""

import argparse
import os
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_scan import CheckError  # noqa: E402
from scan_shift_sim import SRAM_MODELS, cell_models  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
# The RTL's clock gate instantiates the PDK's cell, whose model comes with the sequential cells
GATE_MODELS = [Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/verilog/stdcell" / name for name in (
    "asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v")]
BENCH = ROOT / "tests/xprop/xprop_reset_tb.sv"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sources", nargs="*", help="RTL files (default: rtl/*.sv and the SRAM models)")
    parser.add_argument("--netlist", help="layout netlist, simulated with the PDK's cell models")
    parser.add_argument("--run", required=True,
                        help="simulator command, with {files} (a file list), {top} and {seed} to fill in")
    parser.add_argument("--build", default="build/xprop")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--x-data", action="store_true", help="leave the fields behind idle valids unknown")
    arguments = parser.parse_args()

    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    try:
        if arguments.netlist:
            netlist = Path(arguments.netlist)
            if not netlist.is_file():
                raise CheckError(f"no netlist at {netlist}")
            sources = [netlist.resolve(), *SRAM_MODELS, *cell_models(build, netlist)]
        elif arguments.sources:
            sources = [*GATE_MODELS, *(Path(source).resolve() for source in arguments.sources)]
        else:
            sources = [*GATE_MODELS, *sorted((ROOT / "rtl").glob("*.sv")), *SRAM_MODELS]
        missing = [str(source) for source in sources if not source.is_file()]
        if missing:
            raise CheckError(f"missing sources: {' '.join(missing)}")
    except CheckError as error:
        print(f"xprop_reset: FAIL: {error}")
        return 1

    # Packages first, so that the units that import them compile after them
    sources.sort(key=lambda source: not source.name.endswith("_pkg.sv"))
    files = build / "files.f"
    files.write_text("".join(f"{source}\n" for source in [*sources, BENCH]))
    command = arguments.run.format(files=files, top="xprop_reset_tb", seed=arguments.seed).split()
    if arguments.x_data:
        command.append("+x_data")

    log = build / ("run_x_data.log" if arguments.x_data else "run.log")
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=build)
        except OSError as error:
            print(f"xprop_reset: FAIL: cannot run the simulator: {error}")
            return 1
    output = log.read_text()
    print("\n".join(line for line in output.splitlines() if "XPROP" in line or "unknown" in line or "reset:" in line))
    if result.returncode != 0 or not any(line.startswith("XPROP PASS") for line in output.splitlines()):
        print(output[-3000:])
        print(f"xprop_reset: FAIL: see {log}")
        return 1
    print(f"xprop_reset: PASS: {'netlist ' + arguments.netlist if arguments.netlist else 'RTL'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Prove a netlist of the flow equal to the RTL with eqcheck, in functional mode with the scan outputs left out."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

SCAN_OUTPUTS = "scan_out"
CLOCKS = ["clk_core", "clk_eth", "clk_reg"]


def drop_output(text, port):
    """The netlist's copy keeps the port's net as a plain wire."""
    header = re.search(r"^module \w+\s*\((.*?)\);", text, re.M | re.S)
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"equiv.py: the netlist has no port {port}")
    kept = ",\n    ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    return re.sub(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{port};", rf"\1wire\2 {port};", text, count=1, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--stages", required=True, help="the synthesis stages, as hints")
    parser.add_argument("--work", required=True)
    parser.add_argument("--scan", action="store_true", help="the netlist has stitched scan chains")
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder
    work = Path(os.path.realpath(args.work))
    inputs = work / "inputs"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    libs = [os.path.realpath(lib) for lib in args.lib]
    stages = inputs / "stages"
    shutil.copytree(os.path.realpath(args.stages), stages)

    reference = [
        "gatesyn", "ref", "--top", args.top, "-o", str(inputs / "ref.v"), "--findings", str(inputs / "findings.txt"),
    ]
    for lib in libs:
        reference += ["--lib", lib]
    if args.scan:
        reference += ["--remove-port", SCAN_OUTPUTS]
    subprocess.run(reference + args.rtl, check=True)

    text = Path(args.netlist).read_text()
    if args.scan:
        text = drop_output(text, SCAN_OUTPUTS)
    (inputs / "netlist.v").write_text(text)

    job = [
        "input_paths:",
        "  - ['inputs/ref.v', 'inputs/ref.v.boxes']",
        "  - ['inputs/netlist.v', 'inputs/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        "golden_x: dont_care",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in CLOCKS) + "]",
        "control_rule: off",
        "hints: ['inputs/stages']",
        "budget_wall_s: 1800",
        "threads: 4",
        "report_json: 'report.json'",
    ]
    if args.scan:
        job.append("constants: {scan_en: 0}")
    (work / "job.yaml").write_text("\n".join(job) + "\n")
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())

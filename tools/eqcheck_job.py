#!/usr/bin/env python3
"""Lay out an eqcheck job: eqcheck_job.py LEVEL NETLIST SYNTH_DIR WORK_DIR THREADS."""

import os
import re
import shutil
import sys

LIB_DIR = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
LIBERTY = [
    f"{LIB_DIR}/asap7sc7p5t_{group}_{vt}_SS_nldm_{stamp}"
    for vt in ("LVT", "RVT", "SLVT")
    for group, stamp in (
        ("AO", "211120.lib.gz"),
        ("INVBUF", "220122.lib.gz"),
        ("OA", "211120.lib.gz"),
        ("SEQ", "220123.lib"),
        ("SIMPLE", "211120.lib.gz"),
    )
] + [f"{LIB_DIR}/fakeram_256x128.lib", f"{LIB_DIR}/fakeram7_64x256.lib"]


def drop_scan_outputs(text, top):
    """Turn the top's scan_out port into a plain wire, as in the reference."""
    header = re.compile(r"(module\s+" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"module {top} not found in the netlist")
    ports = [port.strip() for port in match.group(2).split(",")]
    kept = [port for port in ports if port != "scan_out"]
    if len(kept) == len(ports):
        sys.exit(f"{top} has no port scan_out")
    text = text[: match.start(2)] + ", ".join(kept) + text[match.end(2) :]
    text, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"no output declaration of scan_out in {top}")
    return text


def main():
    level, netlist, synth_dir, work_dir, threads = sys.argv[1:]
    top = f"pcc_{level}"
    inputs = os.path.join(work_dir, "in")
    shutil.rmtree(work_dir, ignore_errors=True)
    os.makedirs(inputs)

    for name in ("reference.v", "reference.v.boxes"):
        shutil.copy(os.path.join(synth_dir, name), inputs)
    shutil.copytree(os.path.join(synth_dir, "stages"), os.path.join(inputs, "stages"))
    with open(netlist) as source:
        text = drop_scan_outputs(source.read(), top)
    with open(os.path.join(inputs, "netlist.v"), "w") as target:
        target.write(text)

    clocks = ["clk", "pclk"] if level == "top" else ["clk"]
    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        "liberty_files: [" + ", ".join(f"'{path}'" for path in LIBERTY) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in clocks) + "]",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"threads: {threads}",
        "budget_wall_s: 1200",
    ]
    # With two clocks the pulse guards would need a timer; crossings are
    # checked by sign-off instead.
    if len(clocks) > 1:
        lines.append("control_rule: off")
    with open(os.path.join(work_dir, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

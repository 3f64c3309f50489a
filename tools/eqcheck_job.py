#!/usr/bin/env python3
"""Write and run an eqcheck job: a netlist against its RTL, with ports the RTL does not drive taken off."""
import argparse
import os
import re
import shutil
import subprocess
import sys


def strip_ports(text, ports):
    for port in ports:
        text = re.sub(rf"(\(\s*|,\s*){re.escape(port)}(\s*[,)])",
                      lambda found: found.group(1) if found.group(2).strip() == "," else found.group(2),
                      text, count=1)
        text = re.sub(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", text,
                      count=1, flags=re.M)
    return re.sub(r",(\s*)\)", r"\1)", text, count=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eqcheck", default="eqcheck")
    parser.add_argument("--ref-tool", default="gatesyn")
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--const", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    # eqcheck refuses links and inputs beside its job, so it runs in the real folder with inputs below it
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)

    # reference
    command = [args.ref_tool, "ref", "--top", args.top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "ref.findings"), "--threads", str(args.threads)]
    for lib in args.lib:
        command += ["--lib", lib]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += args.sources
    subprocess.run(command, check=True)

    # netlist without the removed outputs
    with open(args.netlist) as text:
        netlist = strip_ports(text.read(), args.remove_port)
    with open(os.path.join(inputs, "net.v"), "w") as out:
        out.write(netlist)

    golden = ["in/ref.v"]
    candidate = ["in/net.v"]
    if os.path.exists(os.path.join(inputs, "ref.v.boxes")):
        golden.append("in/ref.v.boxes")
        candidate.append("in/ref.v.boxes")

    hints = []
    if args.stages and os.path.isdir(args.stages):
        shutil.copytree(args.stages, os.path.join(inputs, "stages"))
        hints.append("in/stages")

    constants = ", ".join(item.replace("=", ": ") for item in args.const)
    job = [
        "input_paths:",
        f"  - [{', '.join(repr(p) for p in golden)}]",
        f"  - [{', '.join(repr(p) for p in candidate)}]",
        f"verilog_design1_top: {args.top}",
        f"verilog_design2_top: {args.top}",
        f"liberty_files: [{', '.join(repr(os.path.realpath(lib)) for lib in args.lib)}]",
        f"clock: [{', '.join(args.clock)}]",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if constants:
        job.append(f"constants: {{{constants}}}")
    if hints:
        job.append(f"hints: [{', '.join(repr(h) for h in hints)}]")
    with open(os.path.join(work, "job.yaml"), "w") as out:
        out.write("\n".join(job) + "\n")

    result = subprocess.run([args.eqcheck, "--config", "job.yaml"], cwd=work)
    # only 0 is a proof; 2 (no answer) and above fail like a difference
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()

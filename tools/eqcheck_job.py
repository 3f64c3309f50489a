#!/usr/bin/env python3
"""Write and run an eqcheck job: a netlist against its RTL, or against a reference netlist register by
register, with ports the reference does not drive taken off."""
import argparse
import json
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
    parser.add_argument("--reference-netlist", help="a netlist to compare with, in place of the RTL sources")
    parser.add_argument("sources", nargs="*")
    args = parser.parse_args()
    if bool(args.reference_netlist) == bool(args.sources):
        parser.error("give either RTL sources or --reference-netlist")

    # eqcheck refuses links and inputs beside its job, so it runs in the real folder with inputs below it
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)

    if args.reference_netlist:
        sys.exit(netlist_job(args, work, inputs))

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
    job = common_keys(args, golden, candidate) + [
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
    ]
    if constants:
        job.append(f"constants: {{{constants}}}")
    if hints:
        job.append(f"hints: [{', '.join(repr(h) for h in hints)}]")
    with open(os.path.join(work, "job.yaml"), "w") as out:
        out.write("\n".join(job) + "\n")

    sys.exit(run(args, work))


def common_keys(args, golden, candidate):
    return [
        "input_paths:",
        f"  - [{', '.join(repr(p) for p in golden)}]",
        f"  - [{', '.join(repr(p) for p in candidate)}]",
        f"verilog_design1_top: {args.top}",
        f"verilog_design2_top: {args.top}",
        f"liberty_files: [{', '.join(repr(os.path.realpath(lib)) for lib in args.lib)}]",
        f"clock: [{', '.join(args.clock)}]",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]


def netlist_job(args, work, inputs):
    for source, name in ((args.reference_netlist, "ref.v"), (args.netlist, "net.v")):
        with open(source) as text:
            netlist = strip_ports(text.read(), args.remove_port)
        with open(os.path.join(inputs, name), "w") as out:
            out.write(netlist)

    # register by register with nothing guessed: a register that is not paired by
    # name, or a cell that would be dropped, stops the proof instead of passing
    job = common_keys(args, ["in/ref.v"], ["in/net.v"]) + [
        "mode: strict",
        "registers: paired",
        "polarity: same",
        "coarse_cells: false",
        "no_guess: true",
    ]
    if args.const:
        job.append(f"constants: {{{', '.join(item.replace('=', ': ') for item in args.const)}}}")
    with open(os.path.join(work, "job.yaml"), "w") as out:
        out.write("\n".join(job) + "\n")
    return run(args, work)


def run(args, work):
    for stale in ("report.json", "summary.txt", "eqcheck.log"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))
    result = subprocess.run([args.eqcheck, "--config", "job.yaml"], cwd=work)
    # only 0 with a report that says so is a proof; 2 (no answer) and above fail like a difference
    try:
        with open(os.path.join(work, "report.json")) as text:
            report = json.load(text)
    except (OSError, ValueError):
        print("eqcheck_job: no report was written", file=sys.stderr)
        return result.returncode or 5
    summary(report, os.path.join(work, "eqcheck.log"), os.path.join(work, "summary.txt"))
    if result.returncode == 0 and report.get("verdict") != "EQUIVALENT":
        print(f"eqcheck_job: exit 0 with verdict {report.get('verdict')}", file=sys.stderr)
        return 5
    return result.returncode


def summary(report, log, path):
    verdicts = [line.split("] ", 3)[-1].strip() for line in open(log) if "Verdict:" in line] \
        if os.path.exists(log) else []
    registers = report.get("registers", {})
    counted = report.get("counted", {})
    lines = [f"result       {verdicts[-1] if verdicts else report.get('verdict')}"]
    if registers.get("paired") is not None:
        lines.append(f"registers    {registers['paired']} paired, unpaired {registers.get('unpaired')}, "
                     f"renamed {registers.get('renamed_count')}, complemented {registers.get('turned_count')}")
    lines += [
        f"outputs      {counted.get('outputs_compared')} compared, box pins {counted.get('box_pins_compared')}",
        f"dropped      {counted.get('instances_dropped')}",
        f"differences  {report.get('comparison', {}).get('differences_found')}",
    ]
    for difference in report.get("comparison", {}).get("differences", []):
        lines.append(f"  differs    {difference.get('golden')}")
    wall = report.get("resources", {}).get("wall_s")
    if wall is not None:
        lines.append(f"wall         {wall:.1f} s")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()

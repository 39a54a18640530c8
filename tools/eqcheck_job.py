#!/usr/bin/env python3
import argparse
import re
import shutil
from pathlib import Path


def without_ports(text, ports):
    for port in ports:
        text = re.sub(rf"(module\s+\w+\s*\([^;]*?)\b{port}\s*,\s*", r"\1", text, count=1, flags=re.S)
        text = re.sub(rf"(module\s+\w+\s*\([^;]*?),\s*{port}\s*\)", r"\1)", text, count=1, flags=re.S)
        text, found = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?{port}\s*;)", r"\1wire\2", text, count=1, flags=re.M)
        if not found:
            raise SystemExit(f"no output {port} in the netlist")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--job", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--dont-care", action="store_true")
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # inputs one folder below the job, as real files
    job = Path(args.job).resolve()
    inputs = job.parent / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).read_text()
    (inputs / f"{args.top}.v").write_text(without_ports(netlist, args.remove_port))
    stages = inputs / "stages"
    shutil.rmtree(stages, ignore_errors=True)
    shutil.copytree(Path(args.stages).resolve(), stages)
    reference = Path(args.reference).resolve()
    if reference.parent != inputs:
        shutil.copy(reference, inputs / "ref.v")
        shutil.copy(f"{reference}.boxes", inputs / "ref.v.boxes")

    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.hold))
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        f"  - ['in/{args.top}.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(Path(lib).resolve() for lib in args.lib)}",
        "mode: replace",
        f"golden_x: {'dont_care' if args.dont_care else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "hints: ['in/stages']",
        "report_json: report.json",
        "log_file: eqcheck.log",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
    ]
    # several clocks: pulses and crossings stay unchecked
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append(f"constants: {{{constants}}}")
    job.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

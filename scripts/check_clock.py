#!/usr/bin/env python3
"""Core clock insertion delay and skew"""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import CheckError, finish, need_files, run_tool, say

CHECK = "check_clock"
MACRO_CLOCK_PINS = 16
READ_DATA_REGISTERS = 32
HEADER = re.compile(r"# (corner \S+|parasitics (spef|estimate)|tree (yes|no) \d+|unannotated \d+)$")


def read_arrivals(path, corner):
    if not Path(path).is_file():
        raise CheckError(f"{corner}: no arrivals written")
    header = {}
    sinks = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#"):
            if not HEADER.match(line):
                raise CheckError(f"{path} line {number}: cannot read '{line}'")
            words = line[2:].split()
            header[words[0]] = words[1:]
            continue
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in ("register", "macro"):
            raise CheckError(f"{path} line {number}: cannot read '{line}'")
        try:
            late = None if fields[2] == "none" else float(fields[2])
            early = None if fields[3] == "none" else float(fields[3])
        except ValueError:
            raise CheckError(f"{path} line {number}: cannot read '{line}'")
        sinks.append({"kind": fields[0], "pin": fields[1], "late": late, "early": early})
    if set(header) != {"corner", "parasitics", "tree", "unannotated"} or header["corner"] != [corner]:
        raise CheckError(f"{path}: header incomplete or of another corner")
    return header, sinks


def judge(corner, header, sinks, limits):
    failures = []
    registers = [s for s in sinks if s["kind"] == "register"]
    macro_pins = [s for s in sinks if s["kind"] == "macro"]
    say(CHECK, f"{corner}: {len(registers)} register clock pins, {len(macro_pins)} SRAM clock pins, "
        f"parasitics {header['parasitics'][0]}")

    # reasons the figures cannot stand
    if header["tree"][0] == "no":
        failures.append(f"{corner}: no clock tree, {header['tree'][1]} clock pins hang on the port's net")
    if header["parasitics"][0] != "spef":
        failures.append(f"{corner}: parasitics estimated from placement, not extracted")
    if int(header["unannotated"][0]):
        failures.append(f"{corner}: {header['unannotated'][0]} clock nets without parasitics")
    unclocked = [s["pin"] for s in sinks if s["late"] is None]
    if unclocked:
        failures.append(f"{corner}: {len(unclocked)} sinks without a clock arrival, such as {unclocked[0]}")
    if len(macro_pins) != MACRO_CLOCK_PINS:
        failures.append(f"{corner}: {len(macro_pins)} SRAM clock pins found, {MACRO_CLOCK_PINS} expected")
    clocked = [s for s in sinks if s["late"] is not None]
    if not registers or not clocked:
        failures.append(f"{corner}: no clocked sinks")
        return failures, None

    # Both figures take the late arrival, derated as the SDC says, so the skew is the spread of
    # the tree itself and holds no on-chip variation between early and late.
    latest = max(clocked, key=lambda s: s["late"])
    earliest = min(clocked, key=lambda s: s["late"])
    insertion = latest["late"]
    skew = latest["late"] - earliest["late"]
    say(CHECK, f"{corner}: insertion delay {insertion:.3f} ns at {latest['pin']} (limit {limits.max_insertion})")
    say(CHECK, f"{corner}: skew {skew:.3f} ns, earliest {earliest['late']:.3f} ns at {earliest['pin']} "
        f"(limit {limits.max_skew})")
    if insertion > limits.max_insertion:
        failures.append(f"{corner}: insertion delay {insertion:.3f} ns over {limits.max_insertion}")
    if skew > limits.max_skew:
        failures.append(f"{corner}: skew {skew:.3f} ns over {limits.max_skew}")

    # Compare each SRAM clock pin with the read-data registers of its own port
    # (clk0 with p0_rdata, clk1 with p1_rdata). Port 0 of a trace bank only
    # writes, so it has no read-data register and no half-cycle read to keep.
    say(CHECK, f"{corner}: SRAM clock pin      arrival   read-data registers   margin")
    by_name = {s["pin"].rsplit("/", 1)[0]: s for s in registers if s["late"] is not None}
    for pin in sorted(macro_pins, key=lambda s: s["pin"]):
        instance, clock_pin = pin["pin"].rsplit("/", 1)
        wrapper = instance[:-len("u_macro")] if instance.endswith("u_macro") else None
        port = clock_pin[-1]
        pattern = re.compile(re.escape(wrapper or "") + r"p" + port + r"_rdata\[\d+\]")
        read_data = [s["late"] for name, s in by_name.items() if wrapper is not None and pattern.match(name)]
        if not read_data and port == "0" and pin["late"] is not None and (wrapper or "").startswith("u_tb"):
            say(CHECK, f"{corner}: {pin['pin']:<27} {pin['late']:6.3f}   write only, no read-data register")
            continue
        if len(read_data) != READ_DATA_REGISTERS or pin["late"] is None:
            failures.append(f"{corner}: {len(read_data)} read-data registers found for {pin['pin']}, "
                            f"{READ_DATA_REGISTERS} expected")
            continue
        margin = min(read_data) - pin["late"]
        state = "ok" if margin >= -limits.tolerance else "LATE"
        say(CHECK, f"{corner}: {pin['pin']:<27} {pin['late']:6.3f}   {min(read_data):6.3f} to {max(read_data):6.3f}"
            f"   {margin:+.3f} {state}")
        if state != "ok":
            failures.append(f"{corner}: {pin['pin']} arrives {-margin:.3f} ns after its read-data registers")
    return failures, (insertion, skew)


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and skew of the core clock at every corner.")
    parser.add_argument("--design", required=True, help="layout database (.odb) or DEF")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files, for a DEF")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIBS", "PARASITICS"),
                        help="corner name, its Liberty files joined by commas, and its SPEF (or 'estimate')")
    parser.add_argument("--rc", help="wire RC script, for estimated parasitics")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--tool", required=True, help="command template of the layout tool with {script}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--max-insertion", type=float, required=True)
    parser.add_argument("--max-skew", type=float, required=True)
    parser.add_argument("--tolerance", type=float, default=0.001, help="ns of rounding allowed in the SRAM comparison")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    def body():
        script = Path(__file__).resolve().parent / "clock_arrivals.tcl"
        inputs = [args.design, args.sdc, script, *args.lef]
        for name, libs, parasitics in args.corner:
            inputs += libs.split(",")
            if parasitics == "estimate":
                if not args.rc:
                    raise CheckError(f"{name}: estimated parasitics need --rc")
                inputs.append(args.rc)
            else:
                inputs.append(parasitics)
        if not args.design.endswith(".odb") and not args.lef:
            raise CheckError("a DEF needs --lef")
        need_files(inputs)
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)

        failures = []
        figures = {}
        for name, libs, parasitics in args.corner:
            say(CHECK, f"{name}: measuring {args.clock} on {args.design}")
            out = work / f"clock_{name}.tsv"
            if out.exists():
                out.unlink()
            environment = {
                "CLOCK_DESIGN": str(Path(args.design).resolve()),
                "CLOCK_LEFS": " ".join(str(Path(p).resolve()) for p in args.lef),
                "CLOCK_LIBS": " ".join(str(Path(p).resolve()) for p in libs.split(",")),
                "CLOCK_SDC": str(Path(args.sdc).resolve()),
                "CLOCK_PARASITICS": parasitics if parasitics == "estimate" else str(Path(parasitics).resolve()),
                "CLOCK_RC": str(Path(args.rc).resolve()) if args.rc else "",
                "CLOCK_NAME": args.clock,
                "CLOCK_CORNER": name,
                "CLOCK_OUT": str(out.resolve()),
            }
            os.environ.update(environment)
            log, _ = run_tool(CHECK, args.tool, {"script": str(script)}, work / f"clock_{name}.log", args.timeout)
            if re.search(r"^\[WARNING STA-\d+\] .* not found\.", log, re.M):
                failures.append(f"{name}: the constraints or parasitics name objects that are not found, see the log")
            header, sinks = read_arrivals(out, name)
            found, figure = judge(name, header, sinks, args)
            failures += found
            if figure:
                figures[name] = figure

        say(CHECK, "corner          insertion   skew")
        for name, (insertion, skew) in figures.items():
            say(CHECK, f"{name:<14}  {insertion:7.3f}   {skew:6.3f}")
        return failures

    finish(CHECK, body)


if __name__ == "__main__":
    main()

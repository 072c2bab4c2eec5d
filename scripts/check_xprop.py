#!/usr/bin/env python3
"""Four-state simulation of the control outputs after reset"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import CheckError, finish, need_files, run_tool, say

CHECK = "check_xprop"
OUTPUTS = ["tin_ready", "tout_valid", "tout_last", "hreadyout", "hresp", "irq"]


def run(args, label, sources, work):
    say(CHECK, f"{label}: both resets for 200 ns, {args.idle_cycles} hclk cycles idle, AHB accesses, idle again")
    fields = {
        "files": " ".join(str(Path(f).resolve()) for f in [*sources, args.bench]),
        "top": "xprop_tb",
        "args": f"+idle_cycles={args.idle_cycles}",
    }
    # The bench ends with an error status when it finds an unknown output, so exit code 1 is read too
    log, code = run_tool(CHECK, args.simulator, fields, work / f"xprop_{label}.log", args.timeout,
                         echo="xprop_tb:", exit_codes=(0, 1))
    failures = []

    # Every output must have been looked at, and the bench must have reached its end
    counts = {}
    for name in OUTPUTS:
        match = re.search(rf"^xprop_tb: {name} +unknown in (\d+) of (\d+) samples", log, re.M)
        if match is None:
            raise CheckError(f"{label}: no count for {name} in the log")
        counts[name] = (int(match.group(1)), int(match.group(2)))
    expected_samples = 4 * args.idle_cycles
    for name, (unknown, samples) in counts.items():
        if samples < expected_samples:
            failures.append(f"{label}: {name} sampled {samples} times, fewer than {expected_samples}")
        if unknown:
            failures.append(f"{label}: {name} unknown in {unknown} samples")
    errors = re.search(r"^xprop_tb: [0-9.]+ ns: (\d+) samples, (\d+) errors", log, re.M)
    if errors is None:
        raise CheckError(f"{label}: the bench did not reach its end")
    if int(errors.group(2)):
        failures.append(f"{label}: the bench found {errors.group(2)} errors")
    if code != 0 and not failures:
        failures.append(f"{label}: the simulator exited with {code}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after both resets.")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL sources, package first")
    parser.add_argument("--netlist", help="gate netlist, run after the RTL")
    parser.add_argument("--bench", default=str(Path(__file__).resolve().parent / "xprop_tb.sv"))
    parser.add_argument("--simulator", required=True, help="command template with {files}, {top} and {args}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--idle-cycles", type=int, default=400)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    def body():
        need_files([*args.rtl, args.bench] + ([args.netlist] if args.netlist else []))
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        failures = run(args, "rtl", args.rtl, work)
        if args.netlist:
            failures += run(args, "netlist", [args.netlist], work)
        else:
            say(CHECK, "no netlist given, RTL only")
        return failures

    finish(CHECK, body)


if __name__ == "__main__":
    main()

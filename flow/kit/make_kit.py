#!/usr/bin/env python3
"""Run-time copies of the SRAM views"""

import argparse
import os
import re
import sys
from pathlib import Path

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
ANTENNA = "      ANTENNAGATEAREA 0.06 ;\n"
LIMITED_BUSES = ("addr0", "addr1", "wmask0")


def add_gate_area(text):
    out = []
    count = 0
    pin = None
    for line in text.splitlines(keepends=True):
        words = line.split()
        if len(words) == 2 and words[0] == "PIN":
            pin = words[1]
        elif pin and words[:1] == ["END"] and words[1:] == [pin]:
            pin = None
        out.append(line)
        if pin and words == ["DIRECTION", "INPUT", ";"]:
            out.append(ANTENNA)
            count += 1
    return "".join(out), count


def drop_pin_slew_limits(text):
    out = []
    removed = 0
    groups = []
    for line in text.splitlines(keepends=True):
        inside = any(name.split("[")[0] in LIMITED_BUSES for name in groups)
        if inside and re.match(r"\s*max_transition\s*:", line):
            removed += 1
            continue
        out.append(line)
        opened = re.match(r"\s*\w+\s*\(\s*([^)]*)\)\s*\{", line)
        for _ in range(line.count("{")):
            groups.append(opened.group(1).strip() if opened else "")
        for _ in range(line.count("}")):
            if groups:
                groups.pop()
    return "".join(out), removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros = Path(args.pdk_root) / "sky130A" / "libs.ref" / "sky130_sram_macros"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # protect the macro inputs in the LEF
    lef_text, pins = add_gate_area((macros / "lef" / f"{MACRO}.lef").read_text())
    if pins == 0:
        sys.exit(f"kit: no input pin found in {MACRO}.lef")
    (out / f"{MACRO}.lef").write_text(lef_text)
    print(f"kit: {MACRO}.lef, gate area on {pins} input pins")

    # drop the address and mask slew limits in the Liberty view
    lib_name = f"{MACRO}_TT_1p8V_25C.lib"
    lib_text, limits = drop_pin_slew_limits((macros / "lib" / lib_name).read_text())
    if limits != len(LIMITED_BUSES):
        sys.exit(f"kit: expected {len(LIMITED_BUSES)} pin slew limits in {lib_name}, found {limits}")
    (out / lib_name).write_text(lib_text)
    print(f"kit: {lib_name}, {limits} pin slew limits removed")


if __name__ == "__main__":
    main()

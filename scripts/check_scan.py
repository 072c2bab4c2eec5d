#!/usr/bin/env python3
"""Scan shift and capture simulation"""

import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import CheckError, finish, need_files, read_lef, run_tool, say

CHECK = "check_scan"
CHAINS = 8
CLOCK_PORTS = ("clk_core", "hclk")
CLOCK_GATE = re.compile(r"__sdlclkp_\d+$")
SEQUENTIAL_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}
REQUIRED_GATES = ["u_lane_clk_gate", "u_deconv_clk_gate", "u_adapt_clk_gate"]
INVERTING = re.compile(r"__(clk)?inv(lp)?_\d+$|__bufinv_\d+$")
BUFFERING = re.compile(r"__(clk)?buf(lp)?_\d+$|__bufbuf_\d+$|__dly\w+_\d+$|__clkdlybuf\w+_\d+$")
SPACE = re.compile(r"\s*")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{}.,;:=])")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    line = 1
    while True:
        match = SPACE.match(text, position)
        line += text.count("\n", position, match.end())
        position = match.end()
        if position >= len(text):
            return
        match = TOKEN.match(text, position)
        if match is None:
            raise CheckError(f"netlist line {line}: cannot read '{text[position:position + 40].strip()}'")
        kind = match.lastindex
        value = match.group(kind)
        yield (("name" if kind in (1, 2) else "const" if kind == 3 else "number" if kind == 4 else "mark"), value, line)
        position = match.end()


def constant_bits(text):
    width, _, digits = text.partition("'")
    base = digits.lstrip("sS")[0].lower()
    digits = digits.lstrip("sS")[1:].replace("_", "")
    if base != "b" and re.search(r"[xXzZ]", digits):
        raise CheckError(f"constant {text} is not read")
    value = digits if base == "b" else format(int(digits, {"h": 16, "d": 10, "o": 8}[base]), "b")
    width = int(width) if width else max(len(value), 1)
    value = value.rjust(width, "0")[-width:]
    return [f"const:{bit}" for bit in value]


class Netlist:
    def __init__(self, path):
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.top = None
        self.parse(list(tokens(Path(path).read_text())))

    def find(self, bit):
        while self.aliases.get(bit, bit) != bit:
            bit = self.aliases[bit]
        return bit

    def parse(self, words):
        index = 0
        statement = []
        while index < len(words):
            kind, value, line = words[index]
            index += 1
            if not statement and kind == "name" and value == "endmodule":
                continue
            statement.append((kind, value, line))
            if kind == "mark" and value == ";":
                self.statement(statement)
                statement = []
        if statement:
            raise CheckError(f"netlist line {statement[0][2]}: statement without an end")
        if self.top is None:
            raise CheckError("netlist has no module")

    def statement(self, words):
        head = words[0][1]
        line = words[0][2]
        if head == "module":
            if self.top is not None:
                raise CheckError(f"netlist line {line}: a second module, {words[1][1]}; a flat netlist is expected")
            self.top = words[1][1]
        elif head in ("input", "output", "inout", "wire"):
            self.declaration(words)
        elif head == "assign":
            self.assign(words)
        elif words[0][0] == "name" and len(words) > 3 and words[1][0] == "name" and words[2][1] == "(":
            self.instance(words)
        else:
            raise CheckError(f"netlist line {line}: cannot read the statement starting '{' '.join(w[1] for w in words[:6])}'")

    def declaration(self, words):
        kind = words[0][1]
        position = 1
        bits = None
        if words[position][1] == "[":
            if [w[0] for w in words[position:position + 5]] != ["mark", "number", "mark", "number", "mark"]:
                raise CheckError(f"netlist line {words[0][2]}: cannot read the range")
            bits = (int(words[position + 1][1]), int(words[position + 3][1]))
            position += 5
        for kind_word, value, line in words[position:-1]:
            if kind_word == "mark" and value == ",":
                continue
            if kind_word != "name":
                raise CheckError(f"netlist line {line}: cannot read the declaration")
            if bits is not None:
                self.ranges[value] = bits
            if kind != "wire":
                self.ports[value] = kind.upper()

    def expression(self, words, position):
        kind, value, line = words[position]
        if kind == "const":
            return constant_bits(value), position + 1
        if kind == "mark" and value == "{":
            bits = []
            position += 1
            while True:
                part, position = self.expression(words, position)
                bits += part
                if words[position][1] == ",":
                    position += 1
                elif words[position][1] == "}":
                    return bits, position + 1
                else:
                    raise CheckError(f"netlist line {line}: cannot read the concatenation")
        if kind != "name":
            raise CheckError(f"netlist line {line}: cannot read '{value}'")
        position += 1
        if words[position][1] == "[":
            if words[position + 2][1] == "]":
                return [f"{value}[{words[position + 1][1]}]"], position + 3
            if words[position + 2][1] == ":" and words[position + 4][1] == "]":
                high, low = int(words[position + 1][1]), int(words[position + 3][1])
                step = -1 if high >= low else 1
                return [f"{value}[{n}]" for n in range(high, low + step, step)], position + 5
            raise CheckError(f"netlist line {line}: cannot read the select of {value}")
        if value in self.ranges:
            high, low = self.ranges[value]
            step = -1 if high >= low else 1
            return [f"{value}[{n}]" for n in range(high, low + step, step)], position
        return [value], position

    def assign(self, words):
        left, position = self.expression(words, 1)
        if words[position][1] != "=":
            raise CheckError(f"netlist line {words[0][2]}: cannot read the assignment")
        right, position = self.expression(words, position + 1)
        if words[position][1] != ";" or len(left) != len(right):
            raise CheckError(f"netlist line {words[0][2]}: cannot read the assignment")
        for target, source in zip(left, right):
            self.aliases[self.find(target)] = self.find(source)

    def instance(self, words):
        master, name, line = words[0][1], words[1][1], words[0][2]
        pins = {}
        position = 3
        while words[position][1] != ")":
            if words[position][1] == ",":
                position += 1
                continue
            if words[position][1] != "." or words[position + 2][1] != "(":
                raise CheckError(f"netlist line {line}: cannot read the pins of {name}")
            pin = words[position + 1][1]
            position += 3
            if words[position][1] == ")":
                position += 1
                continue
            bits, position = self.expression(words, position)
            if words[position][1] != ")":
                raise CheckError(f"netlist line {line}: cannot read pin {pin} of {name}")
            position += 1
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{offset}]"] = bit
        if [w[1] for w in words[position:]] != [")", ";"]:
            raise CheckError(f"netlist line {line}: cannot read the end of {name}")
        if name in self.instances:
            raise CheckError(f"netlist line {line}: instance {name} twice")
        self.instances[name] = (master, pins)


def port_bits(netlist, name):
    if name in netlist.ranges:
        high, low = netlist.ranges[name]
        return [f"{name}[{n}]" for n in range(min(high, low), max(high, low) + 1)]
    return [name]


def connectivity(netlist, masters):
    loads = {}
    for name, (master, pins) in netlist.instances.items():
        if master not in masters:
            raise CheckError(f"no LEF view of {master} ({name})")
        directions = masters[master]["pins"]
        for pin, bit in pins.items():
            if pin not in directions:
                raise CheckError(f"{master} has no signal pin {pin} ({name})")
            if directions[pin] == "INPUT":
                loads.setdefault(netlist.find(bit), []).append((name, pin))
    for port, direction in netlist.ports.items():
        if direction == "OUTPUT":
            for bit in port_bits(netlist, port):
                loads.setdefault(netlist.find(bit), []).append(("PORT", bit))
    return loads


def trace_chains(netlist, masters):
    loads = connectivity(netlist, masters)
    scan_flops = {name for name, (master, pins) in netlist.instances.items()
                  if {"SCD", "SCE"} <= set(masters[master]["pins"])}
    say(CHECK, f"{len(scan_flops)} scan flip-flops, {len(netlist.instances)} instances")

    # Follow a net through buffers and inverters to the next scan input or scan output.
    def next_stages(bit, inverted):
        found = []
        frontier = [(netlist.find(bit), inverted)]
        for _ in range(16):
            following = []
            for net, parity in frontier:
                for owner, pin in loads.get(net, []):
                    if owner == "PORT":
                        if pin.startswith("scan_out["):
                            found.append((pin, parity))
                        continue
                    master, pins = netlist.instances[owner]
                    if owner in scan_flops:
                        if pin == "SCD":
                            found.append((owner, parity))
                        continue
                    inputs = [p for p, d in masters[master]["pins"].items() if d == "INPUT" and p in pins]
                    outputs = [p for p, d in masters[master]["pins"].items() if d == "OUTPUT" and p in pins]
                    if len(inputs) == 1 and len(outputs) == 1 and (BUFFERING.search(master) or INVERTING.search(master)):
                        flip = bool(INVERTING.search(master))
                        following.append((netlist.find(pins[outputs[0]]), parity ^ flip))
            frontier = following
            if not frontier:
                break
        return found

    chains = {}
    seen = {}
    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        if netlist.ports.get("scan_in") != "INPUT" or start not in port_bits(netlist, "scan_in"):
            raise CheckError(f"netlist has no input port {start}")
        members = []
        parities = []
        inverted = False
        found = next_stages(start, False)
        problem = None
        while True:
            if len(found) != 1:
                where = members[-1] if members else start
                problem = (f"chain {chain} ends nowhere after {where}" if not found else
                           f"chain {chain} forks after {where} into {', '.join(f[0] for f in found[:3])}")
                break
            target, inverted = found[0]
            if target.startswith("scan_out["):
                if target != f"scan_out[{chain}]":
                    problem = f"chain {chain} comes out on {target}"
                elif not members:
                    problem = f"chain {chain} holds no flip-flop"
                break
            if target in seen:
                problem = f"chain {chain} meets {target} a second time (chain {seen[target]})"
                break
            seen[target] = chain
            members.append(target)
            parities.append(inverted)
            master, pins = netlist.instances[target]
            found = []
            for output, flip in (("Q", False), ("Q_N", True)):
                if output in pins:
                    found += next_stages(pins[output], inverted ^ flip)
        chains[chain] = {"members": members, "parities": parities, "inverted": inverted, "problem": problem}
    unchained = scan_flops - set(seen)
    return chains, unchained


def simulate(args, chains, work):
    lengths = [len(chain["members"]) for chain in chains.values()]
    shifts = max(lengths) + args.extra_shifts
    generator = random.Random(args.seed)
    pattern = [generator.randrange(256) for _ in range(shifts)]
    pattern_file = work / "scan_pattern.hex"
    result_file = work / "scan_out.txt"
    pattern_file.write_text("".join(f"{value:02x}\n" for value in pattern))
    if result_file.exists():
        result_file.unlink()

    say(CHECK, f"shifting {shifts} cycles at 40 ns on both clocks, scan_mode and scan_en at 1")
    fields = {
        "files": " ".join(str(Path(f).resolve()) for f in [args.netlist, args.bench]),
        "top": "scan_shift_tb",
        "args": f"+shifts={shifts} +pattern={pattern_file.resolve()} +result={result_file.resolve()}",
    }
    log, _ = run_tool(CHECK, args.simulator, fields, work / "scan_sim.log", args.timeout)
    if f"scan_shift_tb: done, {shifts} shifts" not in log:
        raise CheckError("the simulation did not report its end")
    samples = result_file.read_text().split() if result_file.exists() else []
    if len(samples) != shifts or any(not re.fullmatch(r"[01xz]{8}", s) for s in samples):
        raise CheckError(f"{result_file} holds {len(samples)} readable samples, {shifts} expected")
    return pattern, samples


def compare(chain, record, pattern, samples, minimum):
    """Find the shift count after which scan_out repeats scan_in, and count mismatches there."""
    column = [sample[7 - chain] for sample in samples]
    expected = [str(((value >> chain) & 1) ^ int(record["inverted"])) for value in pattern]
    length = len(record["members"])

    def mismatches(delay):
        return sum(1 for index in range(delay - 1, len(column)) if column[index] != expected[index - delay + 1])

    simulated = None
    for delay in range(1, len(column) - minimum + 2):
        if all(column[index] == expected[index - delay + 1] for index in range(delay - 1, len(column))):
            simulated = delay
            break
    compared = len(column) - length + 1
    return simulated, compared, mismatches(length) if compared > 0 else None


# Capture test

def drivers_of(netlist, masters):
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, bit in pins.items():
            if masters[master]["pins"].get(pin) != "OUTPUT":
                continue
            net = netlist.find(bit)
            if net.startswith("const:"):
                continue
            if net in drivers:
                raise CheckError(f"net {net} has two drivers, {drivers[net][0]} and {name}")
            drivers[net] = (name, pin)
    for port, direction in netlist.ports.items():
        if direction == "INPUT":
            for bit in port_bits(netlist, port):
                drivers[netlist.find(bit)] = ("PORT", bit)
    return drivers


def gate_group(name):
    return re.sub(r"(\.u_cell)?(_copy\d+)?$", "", name)


def trace_clocks(netlist, masters, drivers, flops):
    """The clock gates on each register's clock path, nearest first, back to a clock port."""
    memo = {}

    def trace(net, depth):
        if net in memo:
            return memo[net]
        if depth > 64:
            raise CheckError(f"clock path through {net} is longer than 64 stages")
        owner, pin = drivers.get(net, (None, None))
        if owner is None:
            raise CheckError(f"clock net {net} has no driver")
        if owner == "PORT":
            if pin not in CLOCK_PORTS:
                raise CheckError(f"clock net {net} comes from the port {pin}")
            result = ((), False, pin)
        else:
            master, pins = netlist.instances[owner]
            directions = masters[master]["pins"]
            inputs = [p for p, d in directions.items() if d == "INPUT" and p in pins]
            if CLOCK_GATE.search(master) and pin == "GCLK":
                gates, parity, root = trace(netlist.find(pins["CLK"]), depth + 1)
                result = ((owner,) + gates, parity, root)
            elif len(inputs) == 1 and (BUFFERING.search(master) or INVERTING.search(master)):
                gates, parity, root = trace(netlist.find(pins[inputs[0]]), depth + 1)
                result = (gates, parity ^ bool(INVERTING.search(master)), root)
            else:
                raise CheckError(f"clock net {net} is driven by {owner} ({master}), which the check cannot follow")
        memo[net] = result
        return result

    clocks = {}
    for flop in flops:
        master, pins = netlist.instances[flop]
        if "CLK" not in pins:
            raise CheckError(f"{flop} ({master}) has no rising-edge clock pin")
        gates, parity, root = trace(netlist.find(pins["CLK"]), 0)
        if parity:
            raise CheckError(f"the clock of {flop} is inverted on its way from {root}")
        clocks[flop] = (gates, root)
    return clocks


def enable_sources(netlist, masters, drivers, net):
    """Registers and other stops in the combinational cone that drives a net."""
    sources = set()
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen or net.startswith("const:"):
            continue
        seen.add(net)
        owner, _ = drivers.get(net, (None, None))
        if owner is None or owner == "PORT":
            continue
        master, pins = netlist.instances[owner]
        directions = masters[master]["pins"]
        if SEQUENTIAL_PINS & set(directions) or not master.startswith("sky130_fd_sc_hd__"):
            sources.add(owner)
            continue
        stack += [netlist.find(pins[p]) for p, d in directions.items() if d == "INPUT" and p in pins]
    return sources


def escaped(name):
    return f"scan_capture_tb.dut.\\{name} "


def write_probes(path, gates, flops, enabled):
    """A module that writes each gate's GATE and SCE and each register's D, data enable and Q, a line
    each. A register without a DE pin reads 1 for its data enable."""
    lines = ["// Probes of one netlist for the scan capture bench", "", "module scan_capture_probes;", "",
             "  task automatic record(input int fd);"]
    for label, names, pin in (("gate", gates, "GATE"), ("sce", gates, "SCE"), ("d", flops, "D"), ("de", flops, "DE"),
                              ("q", flops, "Q")):
        lines.append(f'    $fwrite(fd, "{label} ");')
        for first in range(0, len(names), 128):
            terms = [f"{escaped(name)}.{pin}" if pin != "DE" or name in enabled else "1'b1"
                     for name in names[first:first + 128]]
            part = ", ".join(terms)
            lines.append(f'    $fwrite(fd, "%b", {{{part}}});')
        lines.append('    $fwrite(fd, "\\n");')
    lines += ["  endtask", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def capture_loads(chains, shifts, patterns, sources, seed):
    """Scan-in values for each load. Load 1 sets every enable source to 0, load 2 sets them to 1,
    and every other bit is random. The last load only pushes the last capture out."""
    generator = random.Random(seed)
    loads = [[generator.randrange(256) for _ in range(shifts)] for _ in range(patterns + 1)]
    place = {}
    for chain, record in chains.items():
        for position, (member, parity) in enumerate(zip(record["members"], record["parities"])):
            place[member] = (chain, position, parity)
    for load, value in ((1, 0), (2, 1)):
        if load >= patterns:
            continue
        for flop in sources:
            chain, position, parity = place[flop]
            bit = value ^ int(parity)
            shift = shifts - 1 - position
            loads[load][shift] = (loads[load][shift] & ~(1 << chain)) | (bit << chain)
    return loads


def loaded_value(loads, pattern, shifts, chain, position, parity):
    return str(((loads[pattern][shifts - 1 - position] >> chain) & 1) ^ int(parity))


def read_captures(path, patterns, shifts, gates, flops):
    if not Path(path).exists():
        raise CheckError(f"{path} was not written")
    lines = Path(path).read_text().split("\n")
    captures = []
    index = 0
    for pattern in range(patterns):
        record = {}
        if index >= len(lines) or lines[index] != f"pattern {pattern}":
            raise CheckError(f"{path}: pattern {pattern} is missing")
        index += 1
        for label, count in (("gate", len(gates)), ("sce", len(gates)), ("d", len(flops)), ("de", len(flops)),
                             ("q", len(flops))):
            words = lines[index].split() if index < len(lines) else []
            if len(words) != 2 or words[0] != label or not re.fullmatch(rf"[01xz]{{{count}}}", words[1]):
                raise CheckError(f"{path}: pattern {pattern} has no readable line of {count} {label} values")
            record[label] = words[1]
            index += 1
        outs = []
        for _ in range(shifts + 1):
            words = lines[index].split() if index < len(lines) else []
            if len(words) != 2 or words[0] != "out" or not re.fullmatch(r"[01xz]{8}", words[1]):
                raise CheckError(f"{path}: pattern {pattern} has fewer than {shifts + 1} scan_out samples")
            outs.append(words[1])
            index += 1
        record["out"] = outs
        captures.append(record)
    return captures


def capture(args, netlist, masters, chains, work):
    failures = []
    drivers = drivers_of(netlist, masters)
    flops = [member for record in chains.values() for member in record["members"]]
    gates = sorted(name for name, (master, _) in netlist.instances.items() if CLOCK_GATE.search(master))
    if not gates:
        raise CheckError("the netlist has no clock gate")
    clocks = trace_clocks(netlist, masters, drivers, flops)
    behind = {}
    for flop, (path, _) in clocks.items():
        for gate in path:
            behind.setdefault(gate, []).append(flop)
    ungated = sum(1 for path, _ in clocks.values() if not path)
    say(CHECK, f"capture: {len(gates)} clock gates in {len(set(map(gate_group, gates)))} groups, "
        f"{len(flops) - ungated} registers behind them, {ungated} on free-running clocks")

    # Find the registers that form the enables
    sources = set()
    for gate in gates:
        sources |= enable_sources(netlist, masters, drivers, netlist.find(netlist.instances[gate][1]["GATE"]))
    chained = sources & set(flops)
    say(CHECK, f"capture: the enables come from {len(chained)} scan registers and {len(sources - chained)} other cells")

    shifts = max(len(record["members"]) for record in chains.values())
    patterns = args.capture_patterns
    loads = capture_loads(chains, shifts, patterns, chained, args.seed)
    load_file = work / "capture_load.hex"
    result_file = work / "capture_out.txt"
    probe_file = work / "scan_capture_probes.sv"
    load_file.write_text("".join(f"{value:02x}\n" for load in loads for value in load))
    enabled = {flop for flop in flops if "DE" in masters[netlist.instances[flop][0]]["pins"]}
    say(CHECK, f"capture: {len(enabled)} registers have a data enable pin (DE)")
    write_probes(probe_file, gates, flops, enabled)
    if result_file.exists():
        result_file.unlink()

    say(CHECK, f"capture: {patterns} patterns, each {shifts} shifts in, one capture cycle with scan_en at 0 "
        "and shifted out under the next")
    fields = {
        "files": " ".join(str(Path(f).resolve()) for f in [args.netlist, probe_file, args.capture_bench]),
        "top": "scan_capture_tb",
        "args": f"+shifts={shifts} +patterns={patterns} +load={load_file.resolve()} +result={result_file.resolve()}",
    }
    log, _ = run_tool(CHECK, args.simulator, fields, work / "capture_sim.log", args.timeout)
    if f"scan_capture_tb: done, {patterns} patterns of {shifts} shifts" not in log:
        raise CheckError("the capture simulation did not report its end")
    captures = read_captures(result_file, patterns, shifts, gates, flops)

    # Judge every register of every pattern
    position = {}
    for chain, record in chains.items():
        for index, (member, parity) in enumerate(zip(record["members"], record["parities"])):
            position[member] = (chain, index, parity, len(record["members"]), record["inverted"])
    gate_index = {gate: index for index, gate in enumerate(gates)}
    counts = dict(loaded_wrong=0, held=0, held_differing=0, changed=0, captured=0, missed=0, unknown=0)
    examples = {}
    test_enable_high = set()
    for pattern, record in enumerate(captures):
        for gate in gates:
            if record["sce"][gate_index[gate]] != "0":
                test_enable_high.add(gate)
        for index, flop in enumerate(flops):
            chain, place, parity, length, inverted = position[flop]
            loaded = loaded_value(loads, pattern, shifts, chain, place, parity)
            out = record["out"][length - 1 - place][7 - chain]
            seen = out if out not in "01" else str(int(out) ^ int(parity) ^ int(inverted))
            before = record["q"][index]
            data = record["d"][index]
            enable = record["de"][index]
            if before != loaded:
                counts["loaded_wrong"] += 1
                examples.setdefault("loaded_wrong", f"{flop} in pattern {pattern}: loaded {loaded}, holds {before}")
            states = [record["gate"][gate_index[gate]] for gate in clocks[flop][0]]
            if "0" in states or enable == "0":
                if seen == loaded:
                    counts["held"] += 1
                    if data in "01" and data != loaded:
                        counts["held_differing"] += 1
                else:
                    counts["changed"] += 1
                    stop = f"behind {clocks[flop][0][states.index('0')]}" if "0" in states else "with DE 0"
                    examples.setdefault("changed", f"{flop} {stop} in pattern {pattern}: kept {loaded} expected, "
                                        f"D {data}, shifted out {seen}")
            elif any(state not in "01" for state in states) or data not in "01" or enable != "1":
                counts["unknown"] += 1
            elif seen == data:
                counts["captured"] += 1
            else:
                counts["missed"] += 1
                examples.setdefault("missed", f"{flop} in pattern {pattern}: D {data}, shifted out {seen}")

    # Closed and open per gate group
    say(CHECK, "capture: gate group                              cells  registers  closed  open  unknown  mixed")
    groups = {}
    for gate in gates:
        groups.setdefault(gate_group(gate), []).append(gate)
    for group, members in sorted(groups.items()):
        closed = opened = unknown = mixed = 0
        for record in captures:
            states = {record["gate"][gate_index[gate]] for gate in members}
            if states == {"0"}:
                closed += 1
            elif states == {"1"}:
                opened += 1
            elif states <= {"0", "1"}:
                mixed += 1
            else:
                unknown += 1
        registers = sum(len(behind.get(gate, [])) for gate in members)
        say(CHECK, f"capture: {group:42s} {len(members):5d}  {registers:9d}  {closed:6d}  {opened:4d}  "
            f"{unknown:7d}  {mixed:5d}")
        if mixed:
            failures.append(f"the copies of {group} disagreed in {mixed} patterns")
        if group in REQUIRED_GATES and (closed == 0 or opened == 0):
            failures.append(f"{group} was closed in {closed} and open in {opened} of {patterns} patterns")
        elif closed == 0 or opened == 0:
            say(CHECK, f"capture: {group} was not seen {'closed' if closed == 0 else 'open'}")
    missing = [gate for gate in REQUIRED_GATES if gate not in groups]
    if missing:
        failures.append(f"no clock gate named {', '.join(missing)}")

    judged = len(flops) * patterns
    say(CHECK, f"capture: {judged} register captures, {counts['captured']} took D behind an open gate, "
        f"{counts['held']} kept their value behind a closed gate or with DE 0 ({counts['held_differing']} of them against "
        f"a different D), {counts['unknown']} not judged for an unknown D or enable")
    if test_enable_high:
        failures.append(f"SCE was not 0 in a capture cycle on {len(test_enable_high)} of {len(gates)} clock gates, "
                        f"such as {sorted(test_enable_high)[0]}")
    if counts["loaded_wrong"]:
        failures.append(f"{counts['loaded_wrong']} registers did not hold their shifted-in value before capture, "
                        f"such as {examples['loaded_wrong']}")
    if counts["changed"]:
        failures.append(f"{counts['changed']} registers behind a closed gate or with DE 0 changed in the capture cycle, "
                        f"such as {examples['changed']}")
    if counts["missed"]:
        failures.append(f"{counts['missed']} registers behind open gates did not take D, such as {examples['missed']}")
    if counts["held_differing"] == 0:
        failures.append("no register behind a closed gate had a D that differed from its value")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a gate netlist, then capture through the clock gates.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--bench", default=str(Path(__file__).resolve().parent / "scan_shift_tb.sv"))
    parser.add_argument("--capture-bench", default=str(Path(__file__).resolve().parent / "scan_capture_tb.sv"))
    parser.add_argument("--capture-patterns", type=int, default=16)
    parser.add_argument("--simulator", required=True, help="command template with {files}, {top} and {args}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--extra-shifts", type=int, default=128)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    def body():
        need_files([args.netlist, args.bench, args.capture_bench, *args.lef])
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        failures = []

        say(CHECK, f"reading {args.netlist}")
        masters = read_lef(args.lef)
        netlist = Netlist(args.netlist)
        say(CHECK, "tracing the chains from scan_in to scan_out")
        chains, unchained = trace_chains(netlist, masters)
        for chain, record in chains.items():
            members = record["members"]
            say(CHECK, f"chain {chain}: {len(members)} flip-flops traced"
                + (f", {members[0]} to {members[-1]}" if members else "")
                + (", inverting" if record["inverted"] else ""))
            if record["problem"]:
                failures.append(record["problem"])
                say(CHECK, f"chain {chain}: {record['problem']}")
        if unchained:
            failures.append(f"{len(unchained)} scan flip-flops on no chain, such as {sorted(unchained)[0]}")
        if failures:
            return failures

        pattern, samples = simulate(args, chains, work)
        say(CHECK, "chain  traced  simulated  bits compared  mismatches")
        for chain, record in chains.items():
            length = len(record["members"])
            simulated, compared, wrong = compare(chain, record, pattern, samples, args.extra_shifts)
            say(CHECK, f"{chain:5d}  {length:6d}  {simulated if simulated else 'none':>9}  {compared:13d}  {wrong:10d}")
            if simulated != length or wrong:
                failures.append(f"chain {chain}: traced {length}, simulated {simulated or 'no match'}, {wrong} bits wrong")
        if failures:
            return failures

        return capture(args, netlist, masters, chains, work)

    finish(CHECK, body)


if __name__ == "__main__":
    main()

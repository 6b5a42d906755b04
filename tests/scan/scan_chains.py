#!/usr/bin/env python3
# ----------------------------------------------------------------
# scan_chains.py    Scan chain tracer, cell models and broken copy
# ----------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

SCAN_FLOP  = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_(L|SL|R)$")
BUFFER     = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(L|SL|R)$")
INVERTER   = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(L|SL|R)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(L|SL|R)$")
KIT_CELL   = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")


def fail(message):
    print(f"SCAN FAIL, {message}")
    sys.exit(1)


# ----------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------

class Netlist:
    """One flat module as OpenROAD's write_verilog writes it."""

    def __init__(self, path):
        self.path      = path
        self.text      = open(path).read()
        self.ports     = {}
        self.instances = {}
        self.loads     = {}
        self.parse()

    def parse(self):
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", self.text, flags=re.S)
        header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;", text, re.S)
        if not header:
            fail(f"no module in {self.path}")
        body_end = text.find("endmodule", header.end())
        if body_end < 0:
            fail(f"no endmodule in {self.path}")

        for statement in statements(text[header.end():body_end]):
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                self.declare_ports(words[0], words[1])
            elif words[0] == "wire":
                continue
            elif words[0] == "assign":
                fail(f"assign statements are not traced: {statement[:80]}")
            else:
                self.add_instance(statement)

    def declare_ports(self, direction, text):
        declaration = re.match(r"\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", text, re.S)
        names = [name.strip() for name in declaration.group(3).split(",")]
        for name in names:
            if declaration.group(1) is None:
                self.ports[name] = direction
                continue
            high, low = int(declaration.group(1)), int(declaration.group(2))
            for bit in range(min(high, low), max(high, low) + 1):
                self.ports[f"{name}[{bit}]"] = direction

    def add_instance(self, statement):
        instance = re.match(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            fail(f"unparsed statement in {self.path}: {statement[:80]}")
        master, name, connections = instance.groups()
        pins = {}
        for pin, value in pin_connections(connections, statement):
            nets = [net for net in (normal_net(item) for item in split_concatenation(value)) if net]
            pins[pin] = nets
            for net in nets:
                self.loads.setdefault(net, []).append((name, pin))
        if name in self.instances:
            fail(f"instance {name} is declared twice")
        self.instances[name] = (master, pins)

    def master(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None


# Statements end at semicolons outside escaped identifiers.
def statements(text):
    found = []
    start = 0
    position = 0
    while position < len(text):
        character = text[position]
        if character == "\\":
            while position < len(text) and not text[position].isspace():
                position += 1
            continue
        if character == ";":
            statement = text[start:position].strip()
            if statement:
                found.append(statement)
            start = position + 1
        position += 1
    if text[start:].strip():
        fail(f"statement without a semicolon: {text[start:start + 80]}")
    return found


def pin_connections(text, statement):
    found = []
    position = 0
    while True:
        match = re.compile(r"\s*\.(\w+)\s*\(").match(text, position)
        if not match:
            break
        depth = 1
        position = match.end()
        start = position
        while depth:
            if position >= len(text):
                fail(f"unbalanced connection: {statement[:80]}")
            character = text[position]
            if character == "\\":
                while not text[position].isspace():
                    position += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            position += 1
        found.append((match.group(1), text[start:position - 1].strip()))
        comma = re.compile(r"\s*,?").match(text, position)
        position = comma.end()
    if text[position:].strip():
        fail(f"unparsed connection: {statement[:80]}")
    return found


def split_concatenation(value):
    value = value.strip()
    if value.startswith("{") and value.endswith("}"):
        return re.findall(r"\\\S+|[^,\s{}]+(?:\s*\[\s*\d+\s*\])?", value[1:-1])
    return [value]


def normal_net(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


# Names as the stitch report writes them, without escapes.
def plain_name(name):
    return name.lstrip("\\").replace("\\", "")


# ----------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------

def trace(netlist, report_path, out_path):
    flops = sorted(name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master))
    scan_inputs = [port for port in netlist.ports if port.startswith("scan_in[")]
    expected = read_report(report_path)
    if len(expected) != len(scan_inputs):
        fail(f"{len(scan_inputs)} scan inputs in the netlist and {len(expected)} chains in {report_path}")

    clock_of = {}
    chained = {}
    results = []
    for chain, (clock, length, first, last) in enumerate(expected):
        members, inverting, fault = walk(netlist, chain)
        for flop in members:
            if flop in chained and not fault:
                fault = ("shared", f"{flop} is also on chain {chained[flop]}")
            chained.setdefault(flop, chain)

        clocks = sorted({clock_at(netlist, netlist.net(flop, "CLK"), clock_of) for flop in members})
        ends = (plain_name(members[0]), plain_name(members[-1])) if members else ("", "")
        if fault:
            pass
        elif clocks != [clock]:
            fault = ("clock", f"clocks {', '.join(clocks)}, expected {clock}")
        elif len(members) != length:
            fault = ("length", f"expected {length} flops")
        elif ends != (first, last):
            fault = ("ends", f"runs from {ends[0]} to {ends[1]}, expected {first} to {last}")

        results.append((chain, clock, length, inverting, fault[0] if fault else "ok"))
        polarity = "inverting" if inverting else "non-inverting"
        print(f"chain {chain:2d}  {clock:<9s} {len(members):5d} flops  {polarity:<13s}  "
              f"{fault[1] if fault else 'traced'}")

    unchained = len(flops) - len(chained)
    print(f"scan flops {len(flops)}, on a chain {len(chained)}, on no chain {unchained}")

    # Read by the testbench: one line for each chain, with a one-word status.
    with open(out_path, "w") as out:
        out.write(f"scan_flops {len(flops)} chained {len(chained)} chains {len(results)}\n")
        for chain, clock, length, inverting, status in results:
            out.write(f"{chain} {clock} {length} {1 if inverting else 0} {status}\n")


# The stitch report: chain, clock, flops, then the first and last flop.
def read_report(path):
    if not os.path.exists(path):
        fail(f"no stitch report {path}")
    chains = []
    for line in open(path).read().splitlines()[1:]:
        fields = re.match(r"(\d+)\s+(\w+)\s+(\d+)\s+(\S+),\s+(\S+)\s*$", line)
        if not fields:
            fail(f"unparsed line in {path}: {line}")
        if int(fields.group(1)) != len(chains):
            fail(f"chains out of order in {path}")
        chains.append((fields.group(2), int(fields.group(3)),
                       fields.group(4).replace("\\", ""), fields.group(5).replace("\\", "")))
    return chains


# Scan inputs and the chain's scan output reached from a net through
# buffers and inverters, each with its inversion.
def sinks(netlist, net):
    found = []
    seen = set()
    stack = [(net, 0)]
    while stack:
        net, inverting = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out[") and netlist.ports.get(net) == "output":
            found.append(("port", net, inverting))
        for name, pin in netlist.loads.get(net, []):
            master = netlist.master(name)
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inverting))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                output = netlist.net(name, "Y")
                if output:
                    stack.append((output, inverting ^ bool(INVERTER.match(master))))
    return found


def walk(netlist, chain):
    net = f"scan_in[{chain}]"
    scan_out = f"scan_out[{chain}]"
    members = []
    visited = set()
    inverting = 0
    while True:
        found = sinks(netlist, net)
        after = f"after {members[-1]}" if members else f"after scan_in[{chain}]"
        others = [item[1] for item in found if item[0] == "port" and item[1] != scan_out]
        if others:
            return members, inverting, ("crossed", f"reaches {', '.join(others)} {after}")
        if len(found) > 1:
            return members, inverting, ("fanout", f"fans out to {len(found)} scan inputs {after}")
        if not found:
            return members, inverting, ("open", f"open {after}")
        kind, name, path_inverting = found[0]
        inverting ^= path_inverting
        if kind == "port":
            return members, inverting, None
        if name in visited:
            return members, inverting, ("loop", f"loops back to {name}")
        visited.add(name)
        members.append(name)
        inverting ^= 1
        net = netlist.net(name, "QN")
        if net is None:
            return members, inverting, ("open", f"open at the output of {name}")


# The clock port behind a net, through buffers, inverters and clock gates,
# with a tilde where the clock arrives inverted.
def clock_at(netlist, net, cache, depth=0):
    if net is None:
        return "unknown"
    if net in cache:
        return cache[net]
    if depth > 200:
        fail(f"clock path through {net} does not end")
    clock = "unknown"
    if netlist.ports.get(net) == "input":
        clock = net
    for name, pin in netlist.loads.get(net, []):
        master = netlist.master(name)
        if pin == "Y" and BUFFER.match(master):
            clock = clock_at(netlist, netlist.net(name, "A"), cache, depth + 1)
        elif pin == "Y" and INVERTER.match(master):
            clock = invert(clock_at(netlist, netlist.net(name, "A"), cache, depth + 1))
        elif pin == "GCLK" and CLOCK_GATE.match(master):
            clock = clock_at(netlist, netlist.net(name, "CLK"), cache, depth + 1)
    cache[net] = clock
    return clock


def invert(clock):
    if clock == "unknown":
        return clock
    return clock[1:] if clock.startswith("~") else "~" + clock


# ----------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------

# Flops get a small clock-to-output delay. With zero-delay models a flop deep
# in the clock tree sees the edge some delta cycles after the flop that feeds
# it, and whether the shift skips a stage would rest on the simulator's event
# order.
CLOCK_TO_OUTPUT = "0.02"


def models(netlist, kit, macros, out_path, list_path):
    modules = {}
    primitives = {}
    for path in sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*.v"))):
        text = open(path).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
    if not modules:
        fail(f"no cell models in {kit}")

    macro_files = {}
    for path in sorted(glob.glob(os.path.join(macros, "*.v"))):
        for name in re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M):
            macro_files[name] = path

    masters = sorted({master for master, _ in netlist.instances.values()})
    cells = []
    files = set()
    missing = []
    for master in masters:
        kit_cell = KIT_CELL.match(master)
        model = kit_cell and modules.get(f"{kit_cell.group(1)}_ASAP7_75t_R")
        if model:
            cells.append(run_time_model(model, master))
        elif master in macro_files:
            files.add(macro_files[master])
        else:
            missing.append(master)
    if missing:
        fail(f"no simulation model for {', '.join(missing)}")

    with open(out_path, "w") as out:
        out.write(f"// Generated by tests/scan/scan_chains.py from the models in {kit}\n")
        out.write("`timescale 1ns/1ps\n\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for text in cells:
            out.write(text + "\n\n")
    with open(list_path, "w") as out:
        for path in sorted(files) + [out_path]:
            out.write(path + "\n")
    print(f"{len(masters)} masters, {len(cells)} kit models, {len(files)} macro models")


# The kit model of the RVT cell under the flavour's name, without its
# timing section. The timing checks drive the delayed_ copies of the inputs,
# so plain assignments take their place.
def run_time_model(text, master):
    text = re.sub(r"^module\s+\w+", f"module {master}", text, count=1)
    text = re.sub(r"^\s*// Timing\b.*?^\s*endspecify\s*$", "", text, flags=re.M | re.S)
    if re.search(r"\bspecify\b|// Timing", text):
        fail(f"timing section of {master} not removed")
    ports = re.match(r"module\s+\w+\s*\(([^)]*)\)", text).group(1).replace(",", " ").split()
    delayed = [port for port in ports if re.search(rf"\bwire\b[^;]*\bdelayed_{port}\b", text)]
    if delayed:
        assigns = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed)
        text = re.sub(r"^endmodule", assigns + "endmodule", text, flags=re.M)
    if re.search(r"^\s*altos_dff", text, re.M):
        text = re.sub(r"^(\s*)buf \((QN?), ", rf"\1buf #({CLOCK_TO_OUTPUT}) (\2, ", text, flags=re.M)
    return text


# ----------------------------------------------------------------
# Broken copy
# ----------------------------------------------------------------

# One flop in the middle of one chain gets its scan enable tied low, and one
# flop of another chain takes its scan input from its predecessor's source,
# so that the predecessor drops out of the chain.
def break_chains(netlist, enable_chain, input_chain, out_path):
    text = netlist.text
    members, _, fault = walk(netlist, enable_chain)
    if fault or len(members) < 3:
        fail(f"chain {enable_chain} cannot be broken: {fault[1] if fault else 'too short'}")
    flop = members[len(members) // 2]
    text = reconnect(text, flop, "SE", "1'b0")
    print(f"chain {enable_chain}: scan enable of {flop} tied low")

    members, _, fault = walk(netlist, input_chain)
    if fault or len(members) < 3:
        fail(f"chain {input_chain} cannot be broken: {fault[1] if fault else 'too short'}")
    flop = members[len(members) // 2]
    source = netlist.net(members[len(members) // 2 - 1], "SI")
    text = reconnect(text, flop, "SI", source)
    print(f"chain {input_chain}: scan input of {flop} moved to {source}")

    with open(out_path, "w") as out:
        out.write(text)


def reconnect(text, instance, pin, net):
    start = re.search(r"\s" + re.escape(instance) + r"\s*\(", text)
    if not start:
        fail(f"no instance {instance}")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    changed, count = re.subn(r"\." + pin + r"\s*\((?:\\\S+\s|[^()])*?\)", f".{pin}({net} )", statement)
    if count != 1:
        fail(f"no pin {pin} on {instance}")
    return text[:start.start()] + changed + text[end:]


# ----------------------------------------------------------------
# Command line
# ----------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("trace")
    command.add_argument("netlist")
    command.add_argument("--report", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("models")
    command.add_argument("netlist")
    command.add_argument("--kit", required=True)
    command.add_argument("--macros", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--list", required=True)

    command = commands.add_parser("break")
    command.add_argument("netlist")
    command.add_argument("--enable-chain", type=int, required=True)
    command.add_argument("--input-chain", type=int, required=True)
    command.add_argument("--out", required=True)

    arguments = parser.parse_args()
    if not os.path.exists(arguments.netlist):
        fail(f"no netlist {arguments.netlist}")
    netlist = Netlist(arguments.netlist)
    if arguments.command == "trace":
        trace(netlist, arguments.report, arguments.out)
    elif arguments.command == "models":
        models(netlist, arguments.kit, arguments.macros, arguments.out, arguments.list)
    else:
        break_chains(netlist, arguments.enable_chain, arguments.input_chain, arguments.out)


if __name__ == "__main__":
    main()

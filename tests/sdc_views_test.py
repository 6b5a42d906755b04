#!/usr/bin/env python3
# ----------------------------------------------------------------
# sdc_views_test.py    Hand-off SDC views against the mode constraints
# ----------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys

# Port groups of the budgets, with the clock each is timed against
INPUT_GROUPS = [
    ("record_in", "core_clk", ["rec_valid*", "rec_data*", "bnd_valid", "bnd_data*", "bnd_slot*", "bnd_part*"]),
    ("descriptor_in", "core_clk", ["desc_valid", "desc_data*"]),
    ("hit_in", "core_clk", ["hit_ready"]),
    ("ahb", "hclk", ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]),
    ("other", "hclk", ["scan_in[15]"]),
    ("other", "core_clk", ["core_rst_n", "scan_en", "test_mode", "scan_in*"]),
]
OUTPUT_GROUPS = [
    ("record_out", "core_clk", ["rec_ready*", "bnd_ready"]),
    ("descriptor_out", "core_clk", ["desc_ready"]),
    ("hit_out", "core_clk", ["hit_valid", "hit_data*"]),
    ("ahb", "hclk", ["hreadyout", "hrdata*", "hresp"]),
    ("other", "hclk", ["scan_out[15]"]),
    ("other", "core_clk", ["scan_out*"]),
]
CLOCK_PORTS = {"core_clk", "hclk"}
SRAM_MASTERS = ["fakeregfile_128x64", "fakeram7_64x256", "fakeram_32x46"]


class Failure(Exception):
    pass


def group_of(port, groups):
    base = port.split("[")[0]
    for name, clock, patterns in groups:
        for pattern in patterns:
            if fnmatch.fnmatchcase(port, pattern.replace("[", "[[]")) or pattern == base:
                return name, clock
    return None, None


# Ports of module hor in the view's netlist, each bus bit by name
def netlist_ports(path):
    text = open(path).read()
    module = re.search(r"^module\s+hor\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise Failure(f"no module hor in {path}")
    ports = {"input": [], "output": []}
    for kind, high, low, names in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(1), re.M):
        for name in (word.strip() for word in names.split(",")):
            if high:
                lo, hi = sorted((int(high), int(low)))
                ports[kind] += [f"{name}[{bit}]" for bit in range(lo, hi + 1)]
            else:
                ports[kind].append(name)
    if not ports["input"] or not ports["output"]:
        raise Failure(f"no ports of hor in {path}")
    return ports


# The mode's source constraints with the files they source, as one text
def source_text(path, root):
    text = open(path).read()
    for sourced in re.findall(r"^\s*source\s+(\S+)", text, re.M):
        if sourced.startswith("constraints/") or sourced.startswith("eco/"):
            text += "\n" + source_text(os.path.join(root, sourced), root)
    return text


def expected(path, root):
    text = source_text(path, root)
    facts = {
        "clocks": {name: float(period) for name, period in
                   re.findall(r"^\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)", text, re.M)},
        "budgets": {name: float(value) for name, value in re.findall(r"^\s*set\s+budget\((\w+)\)\s+(\S+)", text, re.M)},
        "cases": {port: value for value, port in
                  re.findall(r"^\s*set_case_analysis\s+(\d)\s+\[get_ports\s+\{?([\w\[\]]+)\}?\]", text, re.M)},
        "uncertainty": {kind: float(value) for kind, value in
                        re.findall(r"^\s*set_clock_uncertainty\s+-(setup|hold)\s+(\S+)", text, re.M)},
    }
    driver = re.search(r"^\s*set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)\s+\[all_inputs\]", text, re.M)
    load = re.search(r"^\s*set_load\s+(\S+)\s+\[all_outputs\]", text, re.M)
    if not (facts["clocks"] and facts["budgets"] and driver and load and facts["uncertainty"]):
        raise Failure(f"{path}: clocks, budgets, uncertainty, driving cell or load not found in the source constraints")
    facts["driver"] = driver.group(1)
    facts["load"] = float(load.group(1))
    return facts


# Statements of a written SDC, continuation lines joined
def statements(path):
    text = open(path).read().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def ports_of(statement):
    found = re.findall(r"\[get_ports\s+\{([^}]*)\}\]", statement)
    return [name for group in found for name in group.split()]


def check_view(view, facts, ports, label):
    lines = statements(view)
    missing = []

    clocks = {}
    for line in lines:
        match = re.match(r"create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s+\[get_ports\s+\{(\S+)\}\]", line)
        if match:
            clocks[match.group(1)] = (float(match.group(2)), match.group(3))
    for name, period in facts["clocks"].items():
        if name not in clocks or abs(clocks[name][0] - period) > 1e-3 or clocks[name][1] != name:
            missing.append(f"clock {name} at {period} ps on its port (found {clocks.get(name)})")
        if not any(re.match(rf"set_propagated_clock\s+\[get_clocks\s+\{{{name}\}}\]", line) for line in lines):
            missing.append(f"propagated clock {name}")
        for kind, value in facts["uncertainty"].items():
            if not any(re.match(rf"set_clock_uncertainty\s+-{kind}\s+(\S+)\s+{name}$", line) and
                       abs(float(line.split()[2]) - value) < 1e-3 for line in lines):
                missing.append(f"{kind} uncertainty {value} ps on {name}")
    if set(clocks) != set(facts["clocks"]):
        missing.append(f"clocks {sorted(clocks)} against {sorted(facts['clocks'])}")

    cases = {}
    for line in lines:
        match = re.match(r"set_case_analysis\s+(\d)\s+\[get_ports\s+\{(\S+)\}\]", line)
        if match:
            cases[match.group(2)] = match.group(1)
    if cases != facts["cases"]:
        missing.append(f"case analysis {cases} against {facts['cases']}")

    driven = set()
    for line in lines:
        match = re.match(r"set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+\{?(\w+)\}?", line)
        if match and match.group(1) == facts["driver"]:
            driven.update(ports_of(line))
    undriven = [port for port in ports["input"] if port not in driven]
    if undriven:
        missing.append(f"{len(undriven)} of {len(ports['input'])} inputs without driving cell {facts['driver']} "
                       f"(first {undriven[0]})")

    loaded = set()
    for line in lines:
        match = re.match(r"set_load\s+-pin_load\s+(\S+)\s", line)
        if match and abs(float(match.group(1)) - facts["load"]) < 1e-3:
            loaded.update(ports_of(line))
    unloaded = [port for port in ports["output"] if port not in loaded]
    if unloaded:
        missing.append(f"{len(unloaded)} of {len(ports['output'])} outputs without a {facts['load']} fF load "
                       f"(first {unloaded[0]})")

    delays = {}
    for line in lines:
        match = re.match(r"set_(input|output)_delay\s+(\S+)\s+-clock\s+\[get_clocks\s+\{(\w+)\}\]\s+-(min|max)\b", line)
        if match:
            for port in ports_of(line):
                delays.setdefault((match.group(1), port), {})[match.group(4)] = (float(match.group(2)), match.group(3))
    for kind, groups in (("input", INPUT_GROUPS), ("output", OUTPUT_GROUPS)):
        wrong = []
        for port in ports[kind]:
            if port in CLOCK_PORTS:
                continue
            group, clock = group_of(port, groups)
            if group is None:
                wrong.append(f"{port} in no budget group")
                continue
            budget = facts["budgets"].get(group)
            if budget is None:
                wrong.append(f"{port} in group {group}, which has no budget")
                continue
            want = {"max": (budget, clock), "min": (0.0, clock)}
            found = delays.get((kind, port), {})
            for side in ("max", "min"):
                value = found.get(side)
                if value is None or value[1] != want[side][1] or abs(value[0] - want[side][0]) > 1e-3:
                    wrong.append(f"{port} {side} {value} against {want[side]}")
        if wrong:
            missing.append(f"{len(wrong)} {kind} delays off the budgets (first {wrong[0]})")

    derates = " ".join(line for line in lines if line.startswith("set_timing_derate"))
    for words in ("-early 0.9500", "-late 1.0500"):
        if not re.search(rf"set_timing_derate {words}\b", derates):
            missing.append(f"timing derate {words}")
    for master in SRAM_MASTERS:
        for words in ("-early 0.9000", "-late 1.1000"):
            if f"-cell_delay {words} [get_lib_cells {{{master}/{master}}}]" not in derates:
                missing.append(f"SRAM derate {words} on {master}")

    exceptions = " ".join(line for line in lines if line.startswith(("set_max_delay", "set_false_path")))
    for text in ("set_max_delay -ignore_clock_latency -from [get_clocks {core_clk}] -to [get_clocks {hclk}] 1176.0000",
                 "set_max_delay -ignore_clock_latency -from [get_clocks {hclk}] -to [get_clocks {core_clk}] 1176.0000",
                 "set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n}] 1176.0000",
                 "set_false_path -hold -from [get_clocks {core_clk}] -to [get_clocks {hclk}]",
                 "set_false_path -hold -from [get_clocks {hclk}] -to [get_clocks {core_clk}]",
                 "set_false_path -hold -from [get_ports {core_rst_n}]"):
        if " ".join(text.split()) not in " ".join(exceptions.split()):
            missing.append(f"exception '{text}'")

    if missing:
        for item in missing:
            print(f"FAIL sdc {label}: {item}")
        return False
    print(f"PASS sdc {label}: {len(clocks)} clocks, {len(driven)} inputs driven by {facts['driver']}, "
          f"{len(loaded)} outputs loaded, {len(delays)} port delays on their budgets, case analysis {cases or 'none'}")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("--func", required=True, help="the functional mode's constraints as signed off")
    parser.add_argument("--shift", required=True, help="the scan shift mode's constraints as signed off")
    parser.add_argument("--root", default=".")
    args = parser.parse_args()

    try:
        ports = netlist_ports(os.path.join(args.views, "hor.v"))
        passed = True
        for mode, source in (("func", args.func), ("shift", args.shift)):
            view = os.path.join(args.views, f"hor_{mode}.sdc")
            if not os.path.isfile(view):
                print(f"FAIL sdc {mode}: no view {view}")
                passed = False
                continue
            passed &= check_view(view, expected(source, args.root), ports, mode)
    except (Failure, OSError, ValueError) as error:
        print(f"FAIL sdc: {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ----------------------------------------------------------------
# release_table.py    Before and after figures of two releases
# ----------------------------------------------------------------

"""Print an RST table of sign-off figures from two report.json files.

Usage: release_table.py BEFORE.json AFTER.json [BEFORE_HOLD.txt AFTER_HOLD.txt]
The optional files are the hold cell counts of scripts/hold_cells.tcl.
"""

import json
import sys

ROWS = [
    ("power_mw", "power, workload at TT (mW)", 1.0, "{:.1f}"),
    ("macro_power_mw", "SRAM power (mW)", 1.0, "{:.1f}"),
    ("clock_power_mw", "clock network power (mW)", 1.0, "{:.2f}"),
    ("placed_cells", "cells after routing", 1.0, "{:,.0f}"),
    ("cell_area_um2", "cell area (um2)", 1.0, "{:,.1f}"),
    ("setup_slack_func_SS_ns", "setup slack SS (ps)", 1000.0, "{:+.1f}"),
    ("setup_slack_func_TT_ns", "setup slack TT (ps)", 1000.0, "{:+.1f}"),
    ("setup_slack_func_FF_ns", "setup slack FF (ps)", 1000.0, "{:+.1f}"),
    ("hold_slack_func_SS_ns", "hold slack SS (ps)", 1000.0, "{:+.1f}"),
    ("hold_slack_func_TT_ns", "hold slack TT (ps)", 1000.0, "{:+.1f}"),
    ("hold_slack_func_FF_ns", "hold slack FF (ps)", 1000.0, "{:+.1f}"),
    ("port_skew_ns", "port-register skew (ps)", 1000.0, "{:.1f}"),
    ("clock_latency_ns", "clock latency at the port registers (ps)", 1000.0, "{:.1f}"),
    ("clock_slew_ps", "clock slew at TT (ps)", 1.0, "{:.1f}"),
    ("ir_drop_pct", "IR drop (%)", 1.0, "{:.2f}"),
    ("wire_length_um", "wire length (um)", 1.0, "{:,.0f}"),
    ("bench_record_latency", "record latency (edges)", 1.0, "{:.0f}"),
    ("bench_hit_rate", "hit rate, workload", 1.0, "{:.4f}"),
    ("bench_hit_rate_uneven", "hit rate, uneven blocks", 1.0, "{:.4f}"),
    ("eco_changed_pct", "instances changed by the ECO (%)", 1.0, "{:.3f}"),
]


def figures(path):
    with open(path) as handle:
        report = json.load(handle)
    return report["figures"]


def hold_counts(path):
    counts = {}
    in_table = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["end", "points"]:
                in_table = True
                continue
            if in_table:
                if not words:
                    break
                counts[words[0]] = int(words[1])
    if "total" not in counts:
        sys.exit(f"no hold cell table in {path}")
    return counts


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(3)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) not in (3, 5):
        sys.exit(__doc__)
    before, after = figures(sys.argv[1]), figures(sys.argv[2])
    rows = [("Figure", "Before", "After")]
    for key, label, scale, form in ROWS:
        if key not in before and key not in after:
            continue
        if key not in before or key not in after:
            sys.exit(f"{key} is in one report only")
        rows.append((label, form.format(before[key] * scale), form.format(after[key] * scale)))
    if len(sys.argv) == 5:
        old, new = hold_counts(sys.argv[3]), hold_counts(sys.argv[4])
        for kind in sorted(set(old) | set(new), key=lambda name: (name == "total", name)):
            rows.append((f"hold cells, {kind}", f"{old.get(kind, 0):,}", f"{new.get(kind, 0):,}"))
    print(table(rows))


if __name__ == "__main__":
    main()

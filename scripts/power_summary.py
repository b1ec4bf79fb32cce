#!/usr/bin/env python3
"""Power breakdown, largest instances and SRAM pin activity of a sign-off power run."""
import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: power_summary.py SIGNOFF_OUT [COUNT]")
    out = Path(sys.argv[1])
    count = int(sys.argv[2]) if len(sys.argv) == 3 else 10

    # Figures of the power group
    try:
        report = json.loads((out / "report.json").read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {out}/report.json: {error}")
    figures = report.get("figures", {})
    period_ns = figures.get("period_ns")
    if not period_ns:
        fail(f"{out}/report.json has no period_ns")
    names = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
             "combinational_power_mw", "leakage_power_mw", "workload_ns"]
    missing = [name for name in names if name not in figures]
    if missing:
        fail(f"report.json has no {', '.join(missing)}")
    print(f"== {out.name}")
    for name in names:
        print(f"  {name:26s} {figures[name]:10.2f}")

    # Largest instances
    rows = []
    table = out / "power" / "instances.tsv"
    try:
        lines = table.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {table}: {error}")
    if not lines or not lines[0].startswith("instance\tcell\t"):
        fail(f"{table} has no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"unparsed line in {table}: {line}")
        rows.append((float(fields[5]), fields[0], fields[1]))
    rows.sort(reverse=True)
    print(f"  largest {count} of {len(rows)} instances (mW, macro_mw aside)")
    for total, instance, cell in rows[:count]:
        print(f"    {total * 1e3:8.3f}  {instance} ({cell})")

    # Activity of the SRAM enables and clocks, as toggles a cycle and share high
    activity = out / "activity" / "activity.tcl"
    try:
        text = activity.read_text()
    except OSError as error:
        fail(f"cannot read {activity}: {error}")
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    print("  SRAM enables and clocks: share of cycles high, edges a cycle")
    found = 0
    for line in text.splitlines():
        match = pattern.match(line)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        if re.search(r"u_ram\.u_ram\.(ren_in|wen_in|ce_in|we_in|rclk|wclk|clk)$", name) \
                or re.search(r"u_ram\.(ren_in|wen_in|ce_in|we_in|rclk|wclk|clk)$", name):
            rate = float(match.group(2)) * period_ns * 1e-9
            print(f"    {name:48s} {float(match.group(3)):6.3f} high, {rate:6.3f} toggles a cycle")
            found += 1
    srams = [instance for _, instance, cell in rows if cell.startswith("fake")]
    if srams and not found:
        fail(f"no SRAM enable in {activity}, though {len(srams)} SRAMs are placed")
    if not srams:
        print("    none, no SRAM at this level")


if __name__ == "__main__":
    main()

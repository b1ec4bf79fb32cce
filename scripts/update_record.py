#!/usr/bin/env python3
"""Refresh a level's rows of runs/signoff.csv from its last sign-off run."""
import csv
import json
import sys
from pathlib import Path

RECORD = Path("runs/signoff.csv")


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    arguments = [argument for argument in sys.argv[1:] if argument != "--partial"]
    partial = len(arguments) < len(sys.argv) - 1
    if not arguments:
        fail("usage: update_record.py LEVEL [SIGNOFF_OUT] [--partial]")
    level = arguments[0]
    out = Path(arguments[1]) if len(arguments) > 1 else Path("build/signoff") / level
    try:
        report = json.loads((out / "report.json").read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {out}/report.json: {error}")
    figures = report.get("figures", {})

    # Keep the figures that the record already holds for the level
    with RECORD.open() as handle:
        rows = list(csv.reader(handle))
    if rows[0] != ["name", "figure", "value"]:
        fail(f"{RECORD} has no header")
    names = [figure for name, figure, _ in rows[1:] if name == level]

    # A speed grade's level starts with the figures of its base level
    if not names and level.endswith("_1250"):
        base = level[: -len("_1250")]
        names = [figure for name, figure, _ in rows[1:] if name == base]
        rows.extend([level, figure, ""] for figure in names)
        rows[1:] = sorted(rows[1:], key=lambda row: (row[0], row[1]))
        print(f"{level}: new rows for the figures of {base}")
    if not names:
        fail(f"{RECORD} holds no figure of {level}")

    # A run of some groups (--only) renews only the figures that it measured
    missing = [figure for figure in names if figure not in figures]
    if missing and not partial:
        fail(f"{out}/report.json has no {', '.join(missing)}")
    if missing:
        if level.endswith("_1250") and any(row[0] == level and row[1] in missing and not row[2] for row in rows[1:]):
            base = level[: -len("_1250")]
            values = {row[1]: row[2] for row in rows[1:] if row[0] == base}
            for row in rows[1:]:
                if row[0] == level and row[1] in missing and not row[2]:
                    row[2] = values[row[1]]
            print(f"{level}: figures not measured start from {base}")
        print(f"{level}: kept {', '.join(missing)}")

    # Write the new values in place
    for row in rows[1:]:
        if row[0] == level and row[1] in figures:
            old = row[2]
            row[2] = f"{figures[row[1]]:.6g}"
            if row[2] != old:
                print(f"{level} {row[1]}: {old} -> {row[2]}")
    with RECORD.open("w", newline="") as handle:
        csv.writer(handle, lineterminator="\n").writerows(rows)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# flow against sign-off slack on one database, as a table for a run record
import argparse
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "bist")
SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
STAGE_LINE = re.compile(
    r"^(?P<stage>\S+) (?P<mode>\w+): setup WNS (?P<setup>-?[0-9.]+) ns, TNS -?[0-9.]+ ns, \d+ endpoints \(slow\); "
    r"hold WNS (?P<hold_fast>-?[0-9.]+) ns, \d+ endpoints \(fast\), (?P<hold_slow>-?[0-9.]+) ns, \d+ endpoints \(slow\)$")


def flow_slack(reports, stage, mode):
    path = reports / f"timing_{stage}_{mode}.rpt"
    if not path.is_file():
        sys.exit(f"correlation: no report {path}")
    first = path.read_text().splitlines()[0] if path.stat().st_size else ""
    match = STAGE_LINE.match(first)
    if not match or match["stage"] != stage or match["mode"] != mode:
        sys.exit(f"correlation: unparsed line in {path}: {first!r}")
    return {"setup slow": float(match["setup"]), "hold slow": float(match["hold_slow"]),
            "hold fast": float(match["hold_fast"])}


def signoff_slack(figures, mode):
    names = {"setup slow": f"setup_slack_{mode}_{SLOW}_ns", "hold slow": f"hold_slack_{mode}_{SLOW}_ns",
             "hold fast": f"hold_slack_{mode}_{FAST}_ns"}
    values = {}
    for check, name in names.items():
        if name not in figures:
            sys.exit(f"correlation: sign-off report has no figure {name}")
        values[check] = float(figures[name])
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", type=Path, default=Path("build/flow/reports"))
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff/report.json"))
    args = parser.parse_args()

    if not args.signoff.is_file():
        sys.exit(f"correlation: no sign-off report {args.signoff}")
    figures = json.loads(args.signoff.read_text()).get("figures", {})

    rows = []
    for mode in MODES:
        flow = flow_slack(args.reports, args.stage, mode)
        signoff = signoff_slack(figures, mode)
        for check in ("setup slow", "hold slow", "hold fast"):
            gap = flow[check] - signoff[check]
            rows.append((mode, check, f"{flow[check]:+.3f}", f"{signoff[check]:+.3f}", f"{gap:+.3f}"))

    header = ("mode", "check, corner", "flow (ns)", "sign-off (ns)", "flow - sign-off (ns)")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()

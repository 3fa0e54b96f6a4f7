#!/usr/bin/env python3
"""Access-weighted estimate of macro power from the clocked cycles of each macro in a sign-off power run."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_breakdown import Unreadable, read_instances, read_macro_views  # noqa: E402

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
# a macro pin that toggles faster than the reference clock is on another clock
SHARE_MAX = 1.001


def read_activity(path, wanted):
    """{pin: toggles a second} for the wanted pins, names in the instance table's spelling."""
    found = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line)
        if not match:
            raise Unreadable(f"{path}:{number}: unread activity line {line[:80]!r}")
        name = re.sub(r"\\(.)", r"\1", match[1])
        if name in wanted:
            try:
                found[name] = float(match[2])
            except ValueError:
                raise Unreadable(f"{path}:{number}: toggle rate {match[2]!r} is not a number")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of the sign-off power run")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the same run")
    parser.add_argument("--activity", help="the run's activity/activity.tcl; by default beside the report")
    parser.add_argument("--macro-mw", type=float, required=True, help="power of a macro clocked in every cycle")
    parser.add_argument("--clock", default="clk_core", help="clock port whose cycles are counted")
    args = parser.parse_args()
    activity_path = Path(args.activity) if args.activity else Path(args.report).parent / "activity" / "activity.tcl"

    try:
        figures = json.loads(Path(args.report).read_text())["figures"]
        workload_ns = float(figures["workload_ns"])
    except (json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
        raise Unreadable(f"{args.report}: no workload_ns figure ({error!r})")
    if workload_ns <= 0:
        raise Unreadable(f"{args.report}: workload_ns is {workload_ns}")

    views = read_macro_views(Path(args.instances).parent)
    if not views:
        raise Unreadable(f"no macro view (macro*.lib) beside {args.instances}")
    macros = []
    for name, cell, _ in read_instances(args.instances):
        if cell in views:
            if len(views[cell]) != 1:
                raise Unreadable(f"{cell} has clock pins {views[cell]}, where one is expected")
            macros.append((name, f"{name}.{views[cell][0]}"))
    if not macros:
        raise Unreadable(f"no instance of {', '.join(sorted(views))} in {args.instances}")

    rates = read_activity(activity_path, {pin for _, pin in macros} | {args.clock})
    if args.clock not in rates:
        raise Unreadable(f"{activity_path}: no activity for the clock port {args.clock}")
    missing = [pin for _, pin in macros if pin not in rates]
    if missing:
        raise Unreadable(f"{activity_path}: no activity for the clock pin of {len(missing)} of {len(macros)} macros, "
                         f"first {missing[0]}")

    # rising edges are half the toggles over the workload
    seconds = workload_ns * 1e-9
    cycles = rates[args.clock] * seconds / 2
    if cycles < 1:
        raise Unreadable(f"{args.clock} runs {cycles:.1f} cycles in the workload")

    rows = []
    total = 0.0
    for name, pin in sorted(macros):
        share = rates[pin] / rates[args.clock]
        if share > SHARE_MAX:
            raise Unreadable(f"{pin} toggles {share:.3f} times as often as {args.clock}")
        total += share * args.macro_mw
        rows.append((name, f"{share:.4f}", f"{share * args.macro_mw:.3f}"))
    rows.append(("total, estimate", "", f"{total:.3f}"))

    header = ("instance", "clocked share", "mW")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(3)]
    rule = "  ".join("=" * width for width in widths)

    def line(fields):
        return "  ".join([fields[0].ljust(widths[0]), fields[1].rjust(widths[1]), fields[2].rjust(widths[2])])

    print(f"Macro power, access-weighted estimate: {args.macro_mw:.3f} mW a macro times its clocked share "
          f"of {cycles:.0f} {args.clock} cycles in the workload")
    print()
    print("\n".join([rule, line(header), rule, *(line(row) for row in rows), rule]))
    print()
    print(f"Estimate {total:.3f} mW for {len(macros)} macros; the sign-off command charges "
          f"{len(macros) * args.macro_mw:.3f} mW, each macro in every cycle.")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        print(f"macro_power: FAIL: {error}")
        sys.exit(1)

"""ECO rounds table for the integration notes, from the rounds' logs and the sign-off reports."""

import argparse
import json
import re
import sys
from pathlib import Path

# level, round, flow variant, database the round starts from, sign-off run
ROUNDS = [
    ("wsu_ingress", "base", "eco", "base", "wsu_ingress"),
    ("wsu_top", "base", "eco", "base", "wsu_top"),
    ("wsu_bank", "833 MHz", "eco833", "base", "wsu_bank-eco833"),
    ("wsu_ingress", "833 MHz", "eco833", "eco", "wsu_ingress-eco833"),
    ("wsu_top", "833 MHz", "eco833", "eco", "wsu_top-eco833"),
]
FIGURE = re.compile(r"^WSU: (before|after) (setup|hold) (slow|fast) worst (-?[0-9.]+) ps, ([0-9]+) failing endpoints$")
CHANGED = re.compile(r"^WSU: changed cells ([0-9.]+)%")


def fail(message):
    print(f"ECO_ROUNDS FAIL {message}")
    sys.exit(1)


def round_figures(log, completion=None):
    if not log.is_file():
        fail(f"no log {log}")
    figures = {}
    changed = None
    complete = False
    for line in log.read_text().splitlines():
        match = FIGURE.match(line)
        if match:
            when, check, corner, slack, failing = match.groups()
            figures[when, check, corner] = (float(slack), int(failing))
        match = CHANGED.match(line)
        if match:
            changed = float(match.group(1))
        complete |= line == (completion or "WSU: ECO round complete")
    wanted = [(when, "setup", "slow") for when in ("before", "after")] + [(when, "hold", "fast") for when in ("before", "after")]
    missing = [" ".join(key) for key in wanted if key not in figures]
    if missing or changed is None or not complete:
        fail(f"{log}: no {', '.join(missing) or 'changed cells line or completion line'}")
    return figures, changed


def signoff_figures(report):
    if not report.is_file():
        fail(f"no sign-off report {report}")
    data = json.loads(report.read_text())
    slack = data["checks"]["slack"]["figures"]
    try:
        return data["verdict"], slack["setup_slack_func_SS_ns"]["value"] * 1000, slack["hold_slack_func_FF_ns"]["value"] * 1000
    except KeyError as missing:
        fail(f"{report}: no figure {missing}")


def tns(figures, check, corner):
    failing = figures["after", check, corner][1]
    return "0" if failing == 0 else f"{failing} failing, not summed"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", default="build/flow")
    parser.add_argument("--signoff", default="build/signoff")
    args = parser.parse_args()
    flow = Path(args.flow)

    rows = []
    for level, name, variant, start, run in ROUNDS:
        # A round may go on in a hold pass and a round of swaps, each in a log of its own with its
        # own figures; the table gives the first log's before, the last log's after and the sum
        # of their changed cells.
        logs = flow / level / "logs" / "asap7" / level / variant
        figures, changed = round_figures(logs / "5_eco.log")
        for step in ("5_eco_hold.log", "5_eco_swap.log"):
            if (logs / step).is_file() and "WSU: after setup slow" in (logs / step).read_text():
                step_figures, step_changed = round_figures(logs / step, "WSU: hold pass complete" if step == "5_eco_hold.log" else None)
                figures.update({key: value for key, value in step_figures.items() if key[0] == "after"})
                changed += step_changed
        verdict, setup, hold = signoff_figures(Path(args.signoff) / run / "report.json")
        rows.append([
            f"``{level}``, {name}",
            f"``{start}/6_final.odb`` to ``{variant}/6_final.odb``",
            f"{changed:.2f}%",
            f"{figures['before', 'setup', 'slow'][0]:+.1f}, {figures['after', 'setup', 'slow'][0]:+.1f}",
            f"{figures['before', 'hold', 'fast'][0]:+.1f}, {figures['after', 'hold', 'fast'][0]:+.1f}",
            tns(figures, "setup", "slow"),
            f"{verdict}, {setup:+.1f}, {hold:+.1f}",
        ])

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    header = ["Level and round", "Database", "Cells changed", "Setup at SS, before and after (ps)",
              "Hold at FF, before and after (ps)", "TNS after (ps)", "Sign-off: verdict, setup at SS, hold at FF (ps)"]
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")
    print()
    print(f"ECO_ROUNDS PASS {len(rows)} rounds")


if __name__ == "__main__":
    main()

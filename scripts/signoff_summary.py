"""Table of the sign-off runs of one build, from their reports and logs."""

import argparse
import json
import sys
from datetime import datetime
from pathlib import Path

RUNS = ["wsu_bank", "wsu_ingress", "wsu_top", "wsu_bank-eco833", "wsu_ingress-eco833", "wsu_top-eco833"]


def fail(message):
    print(f"SIGNOFF_SUMMARY FAIL {message}")
    sys.exit(1)


def figure(report, check, name, scale=1.0):
    try:
        return report["checks"][check]["figures"][name]["value"] * scale
    except KeyError:
        fail(f"{report['name']}: no figure {check}.{name}")


def summary(folder, run):
    report_path = folder / run / "report.json"
    log_path = folder / f"{run}.log"
    if not report_path.is_file() or not log_path.is_file():
        fail(f"no report or log for {run} in {folder}")
    report = json.loads(report_path.read_text())
    last = log_path.read_text().strip().splitlines()[-1]
    if not last.startswith("SIGNOFF "):
        fail(f"{run}: last log line is not a verdict ({last})")

    goals = {item["name"]: item for item in report["checks"]["goals"].get("items", [])}
    outline = goals.get("die_area_um2")
    outline_text = f"{outline['status']}" if outline else "not listed"
    started = min(path.stat().st_mtime for path in (folder / run).iterdir())
    minutes = (report_path.stat().st_mtime - started) / 60

    return [
        run,
        " ".join(last.split()[:2]),
        "; ".join(part for part in last.split(": ", 1)[-1].split("; ") if not part.startswith("not applicable")),
        f"{figure(report, 'slack', 'setup_slack_func_SS_ns', 1000):+.1f}",
        f"{figure(report, 'slack', 'hold_slack_func_FF_ns', 1000):+.1f}",
        f"{figure(report, 'placement', 'die_area_um2'):,.1f} ({outline_text})",
        f"{figure(report, 'ir', 'ir_drop_pct'):.2f}%",
        f"{figure(report, 'power', 'power_mw'):.1f}",
        f"{figure(report, 'mutants', 'mutants_percent'):.1f}%, {figure(report, 'mutants', 'control_mutants_percent'):.1f}%",
        f"{minutes:.0f} min, ending {datetime.fromtimestamp(report_path.stat().st_mtime).strftime('%H:%M')}",
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--suffix", default="", help="run folders named RUN + suffix, such as -release")
    args = parser.parse_args()
    folder = Path(args.signoff)

    header = ["Run", "Verdict", "Checks", "Setup at SS (ps)", "Hold at FF (ps)", "Die area, um2 (outline goal)",
              "IR drop", "Power (mW)", "Mutants caught, all and control", "Wall time"]
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [header] + [summary(folder, run + args.suffix) for run in RUNS]:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")
    print()
    print(f"SIGNOFF_SUMMARY PASS {len(RUNS)} runs")


if __name__ == "__main__":
    main()

"""Flow slack against sign-off slack on the endpoints near the worst."""
import argparse
import csv
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SIDES = {"setup": "max", "hold": "min"}


def signoff_slacks(path, side, check):
    slacks = {}
    with open(path) as facts:
        for row in csv.reader(facts, delimiter="\t"):
            if len(row) >= 6 and row[0] == "slack" and row[1] == side and row[2] == check:
                endpoint, slack = row[5], float(row[4])
                slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    return slacks


def flow_slacks(path):
    slacks = {}
    with open(path) as dump:
        for line in dump:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"{path}: unparsed line {line!r}")
            corner, check, endpoint, slack = fields
            key = (corner, check, endpoint)
            slacks[key] = min(float(slack), slacks.get(key, float(slack)))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="endpoint slacks written by timing_calibration.tcl")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder of one mode")
    parser.add_argument("--window", type=float, default=1.0, help="ns above sign-off's worst")
    parser.add_argument("--rows", type=int, default=8)
    parser.add_argument("--checks", default="setup,hold", help="setup, hold or both")
    options = parser.parse_args()

    flow = flow_slacks(options.flow)
    problems = []
    print(f"{'corner':<6} {'check':<6} {'endpoints':>9} {'signoff_worst':>13} {'flow_worst':>10} "
          f"{'residual_max':>12} {'residual_mean':>13}")
    details = []
    for corner, folder in CORNERS.items():
        facts = Path(options.signoff) / folder / "sta.tsv"
        if not facts.is_file():
            problems.append(f"no sign-off timing {facts}")
            continue
        for check, side in SIDES.items():
            if check not in options.checks.split(","):
                continue
            signoff = signoff_slacks(facts, side, check)
            if not signoff:
                problems.append(f"{facts} holds no {check} slack")
                continue
            worst = min(signoff.values())
            near = {end: slack for end, slack in signoff.items() if slack <= worst + options.window}
            residuals = []
            for end, slack in near.items():
                key = (corner, check, end)
                if key not in flow:
                    problems.append(f"{corner} {check}: {end} is not in the flow's endpoints")
                    continue
                residuals.append((flow[key] - slack, end, flow[key], slack))
            if not residuals:
                continue
            residuals.sort(reverse=True)
            flow_worst = min(value for (c, k, e), value in flow.items() if c == corner and k == check)
            mean = sum(item[0] for item in residuals) / len(residuals)
            print(f"{corner:<6} {check:<6} {len(residuals):>9} {worst:>13.3f} {flow_worst:>10.3f} "
                  f"{residuals[0][0]:>12.3f} {mean:>13.3f}")
            details.append((corner, check, residuals[:options.rows]))
    for corner, check, rows in details:
        print(f"\n{corner} {check}: largest residuals (flow less sign-off, ns)")
        for residual, end, flow_slack, signoff_slack in rows:
            print(f"  {residual:+.3f}  flow {flow_slack:+.3f}  sign-off {signoff_slack:+.3f}  {end}")
    for problem in problems[:20]:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(f"{len(problems)} problem(s)")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# groups of flow/reports/timing.tcl
GROUPS = ["reg2reg", "in2reg", "reg2out", "in2out", "gating", "async", "gated clock", "path delay"]

SLACK = re.compile(r"^(setup|hold) ([-+][0-9]+\.[0-9]+) ps, ([0-9]+) endpoints failing, TNS ([-+]?[0-9]+\.[0-9]+) ps$")
NO_PATH = re.compile(r"^(setup|hold) no path$")
LINE = re.compile(r"^summary ([a-z0-9_ ]+): (.*?) \(.*\)$")


def read_report(path):
    groups = {}
    unread = []
    for line in path.read_text().splitlines():
        if not line.startswith("summary "):
            continue
        match = LINE.match(line)
        if not match:
            unread.append(line)
            continue
        group, body = match.groups()
        if body == "none":
            groups[group] = {"setup": None, "hold": None}
            continue
        checks = {}
        for part in body.split("; "):
            slack = SLACK.match(part)
            no_path = NO_PATH.match(part)
            if slack:
                checks[slack.group(1)] = float(slack.group(2))
            elif no_path:
                checks[no_path.group(1)] = None
            else:
                unread.append(line)
                checks = None
                break
        if checks is not None:
            if set(checks) != {"setup", "hold"}:
                unread.append(line)
            else:
                groups[group] = checks
    return groups, unread


def main():
    parser = argparse.ArgumentParser(description="setup and hold guard band of each level's final timing reports")
    parser.add_argument("reports", type=Path)
    parser.add_argument("--designs", nargs="+", default=["ers_stop", "ers_top"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--setup", type=float, default=10.0, help="setup guard band (ps)")
    parser.add_argument("--hold", type=float, default=5.0, help="hold guard band (ps)")
    args = parser.parse_args()

    failures = 0
    for design in args.designs:
        for corner in args.corners:
            for mode in args.modes:
                path = args.reports / design / f"timing_{corner}_{mode}.rpt"
                name = f"{design} {corner} {mode}"
                if not path.is_file():
                    print(f"FAIL {name}: no report {path}")
                    failures += 1
                    continue
                groups, unread = read_report(path)
                for line in unread:
                    print(f"FAIL {name}: summary line not read: {line}")
                    failures += 1
                worst = {}
                # a clock's own group as well
                for group in GROUPS + sorted(set(groups) - set(GROUPS)):
                    if group not in groups:
                        print(f"FAIL {name}: no summary of group {group} in {path}")
                        failures += 1
                        continue
                    for check, bar in (("setup", args.setup), ("hold", args.hold)):
                        slack = groups[group][check]
                        if slack is None:
                            continue
                        if check not in worst or slack < worst[check][0]:
                            worst[check] = (slack, group)
                        if slack < bar:
                            print(f"FAIL {name}: {group} {check} {slack:+.1f} ps, under the guard band of {bar:+.1f} ps")
                            failures += 1
                figures = ", ".join(f"{check} {slack:+.1f} ps ({group})" for check, (slack, group) in sorted(worst.items()))
                print(f"{name}: worst {figures or 'no path'}")
    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"guard band {verdict}: setup {args.setup:+.1f} ps and hold {args.hold:+.1f} ps; {failures} failures")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""ECO 2's timing sessions against sign-off's, endpoint by endpoint.

Usage: compare_timing.py SESSION_REPORTS SIGNOFF_TIMING [MODE_CORNER...]

SESSION_REPORTS holds eco2_endpoints_MODE_CORNER.tsv (flow/eco2/timing.tcl:
endpoint, setup and hold slack in ps); SIGNOFF_TIMING is a sign-off run's
timing folder, whose MODE/CORNER/sta.tsv lines "slack max|min setup|hold
0 SLACK_NS ENDPOINT STARTPOINT" give each endpoint's slack. For each mode
and corner (by default func, shift and capture at SS and FF) it prints the
endpoints compared, the worst slack in each, the largest difference and
how many endpoints differ by more than 0.1 ps. A missing file, a line that
does not parse, or no endpoint in common fails (exit 1). This is a
measurement, with no bound on the difference.
"""
import sys
from pathlib import Path


def session_slacks(path):
    slacks = {"max": {}, "min": {}}
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "endpoint\tsetup\thold":
        raise ValueError(f"{path}: no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3:
            raise ValueError(f"{path}:{number}: {line!r}")
        for delay, value in zip(("max", "min"), fields[1:]):
            if value != "-":
                slacks[delay][fields[0]] = float(value)
    return slacks


def signoff_slacks(path):
    slacks = {"max": {}, "min": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) < 6 or fields[1] not in slacks:
            raise ValueError(f"{path}:{number}: {line!r}")
        value = float(fields[4]) * 1000.0
        end = fields[5]
        known = slacks[fields[1]].get(end)
        slacks[fields[1]][end] = value if known is None else min(known, value)
    return slacks


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        return 2
    session_dir, signoff_dir = Path(sys.argv[1]), Path(sys.argv[2])
    cases = sys.argv[3:] or [f"{m}_{c}" for m in ("func", "shift", "capture") for c in ("SS", "FF")]
    failed = False
    print(f"{'mode corner':14} {'check':6} {'common':>7} {'session':>9} {'sign-off':>9} {'max diff':>9} {'> 0.1 ps':>8}")
    for case in cases:
        mode, corner = case.rsplit("_", 1)
        ours = session_dir / f"eco2_endpoints_{case}.tsv"
        theirs = signoff_dir / mode / corner / "sta.tsv"
        try:
            a, b = session_slacks(ours), signoff_slacks(theirs)
        except (OSError, ValueError) as error:
            print(f"FAIL {case}: {error}")
            failed = True
            continue
        for delay, check in (("max", "setup"), ("min", "hold")):
            common = sorted(set(a[delay]) & set(b[delay]))
            if not common:
                print(f"FAIL {case} {check}: no endpoint in common")
                failed = True
                continue
            diffs = [a[delay][e] - b[delay][e] for e in common]
            worst_diff = max(diffs, key=abs)
            over = sum(1 for d in diffs if abs(d) > 0.1)
            print(f"{mode + ' ' + corner:14} {check:6} {len(common):7d} {min(a[delay][e] for e in common):9.1f} "
                  f"{min(b[delay][e] for e in common):9.1f} {worst_diff:+9.2f} {over:8d}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

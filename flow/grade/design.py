#!/usr/bin/env python3
"""Design files of a speed grade, from the patched copy of the sources.

Usage: design.py SOURCE_COPY GRADE PERIOD_NS OUT_DIR

Each level's design file is the copy's, with its paths taken from the
project's root, the core clock at the grade's period, and the grade's
constraints for the flow.
"""

import json
import pathlib
import sys

CORE_CLOCKS = {"bcjr_part": "clk", "bcjr_top": "clk_core"}


def main():
    copy, grade, period, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), pathlib.Path(sys.argv[4])
    out.mkdir(parents=True, exist_ok=True)
    prefix = copy.rstrip("/") + "/"
    for level, port in CORE_CLOCKS.items():
        design = json.loads(pathlib.Path(prefix, "designs", level + ".json").read_text())
        design["files"] = [prefix + name for name in design["files"]]
        design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
        design["spec"] = prefix + design["spec"]
        design["model"] = prefix + design["model"]
        design["flow"] = {"config": design["flow"]["config"],
                          "sdc": [f"constraints/{level}{grade}/func.sdc"]}
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1:
            sys.exit(f"design.py: {level} has no single clock on {port}")
        clocks[0]["period_ns"] = period
        clocks[0]["target_ns"] = period
        (out / (level + ".json")).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()

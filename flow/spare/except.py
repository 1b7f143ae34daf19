#!/usr/bin/env python3
"""Writes the spare flops that a spare stage placed into the except list of
a sign-off configuration's [frozen] table.

  except.py INSERT_REPORT CONFIG

Sign-off's clock_tree item counts every added flop as a change to the
tree, tied clock or not. Its placement item does not count fillers, and an
except name that matches no change fails, so the fillers that the stage
removed stay in the stage's report and are not listed.
"""

import re
import sys

report, config = sys.argv[1:3]
with open(report) as handle:
    names = sorted(
        fields[0]
        for fields in (line.split() for line in handle)
        if len(fields) > 1 and fields[0].startswith("spare_") and fields[1].startswith("SDFH")
    )
if not names:
    sys.exit(f"spare except: {report} lists no spare flop")
with open(config) as handle:
    text = handle.read()
line = "except = [" + ", ".join(f'"{name}"' for name in names) + "]"
text, count = re.subn(r"(?m)^except = \[.*\]$", lambda match: line, text)
if count != 1:
    sys.exit(f"spare except: {config} has {count} except lines, expected 1")
with open(config, "w") as handle:
    handle.write(text)
print(f"spare except: {len(names)} spare flops from {report} written to {config}")

#!/usr/bin/env python3
"""Writes the fillers that a spare stage removed into the except list of a
sign-off configuration's [frozen] table.

  except.py REMOVED_LIST CONFIG
"""

import re
import sys

removed_list, config = sys.argv[1:3]
with open(removed_list) as handle:
    names = sorted(line.strip() for line in handle if line.strip())
if not names:
    sys.exit(f"spare except: {removed_list} lists no filler")
with open(config) as handle:
    text = handle.read()
line = "except = [" + ", ".join(f'"{name}"' for name in names) + "]"
text, count = re.subn(r"(?m)^except = \[.*\]$", lambda match: line, text)
if count != 1:
    sys.exit(f"spare except: {config} has {count} except lines, expected 1")
with open(config, "w") as handle:
    handle.write(text)
print(f"spare except: {len(names)} fillers from {removed_list} written to {config}")

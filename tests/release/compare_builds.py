#!/usr/bin/env python3
"""Compares the final files of two builds of the frozen design.

Usage: compare_builds.py RELEASE_BUILD THIS_BUILD [--fault] [--eco1]
       compare_builds.py --sizes RECORD THIS_BUILD [--fault] [--eco1]
       compare_builds.py --digests DIGESTS THIS_BUILD [--fault] [--eco1]
       compare_builds.py --write-digests DIGESTS THIS_BUILD [--eco1]

Each level's synthesized netlist, final database, DEF, netlist, parasitics
and GDS, and the partition's views, must be equal byte for byte, except for
the dates that the writers stamp: the SPEF's *DATE line and the GDS's
library and structure dates (BGNLIB and BGNSTR). With --fault, one byte of
the first compared file's copy is changed, and the comparison must find it.
With --eco1, ECO 1's stage (release 1.2) is compared instead of the levels.
A missing file fails.

Where the release's build is no longer at hand, --sizes compares each
file's size with the one that a committed compare record (lines "same
LEVEL/NAME (N bytes)") gives for the release's copy. Equal sizes are
evidence, not proof, of equal bytes. The SPEF's size is not compared,
since the length of its date line varies, and is listed as such.
--write-digests writes the SHA-256 of each file's content, dates aside,
and --digests compares a build with such a list, byte for byte in effect.
"""
import hashlib
import re
import struct
import sys
from pathlib import Path

FILES = {
    "bcjr_part": ["1_synth.v", "6_final.odb", "6_final.def", "6_final.v", "6_final.spef", "6_final.gds",
                  "views/bcjr_part.lef", "views/bcjr_part_whole.lef", "views/bcjr_part.gds",
                  "views/bcjr_part_SS.lib", "views/bcjr_part_FF.lib", "views/bcjr_part_TT.lib"],
    "bcjr_top": ["1_synth.v", "6_final.odb", "6_final.def", "6_final.v", "6_final.spef", "6_final.gds"],
}
ECO1_FILES = {
    "eco1": ["1_synth.v", "6_final.odb", "6_final.def", "6_final.v", "6_final.spef", "6_final.gds"],
}


def gds_without_dates(data):
    """The GDS stream with the 12 date words of BGNLIB and BGNSTR zeroed."""
    out = bytearray(data)
    at = 0
    while at + 4 <= len(out):
        length, kind = struct.unpack(">HH", out[at:at + 4])
        if length < 4:
            raise ValueError(f"GDS record of length {length} at byte {at}")
        if kind in (0x0102, 0x0502):
            out[at + 4:at + 28] = bytes(24)
        at += length
        if kind == 0x0400:  # ENDLIB
            break
    return bytes(out)


def spef_without_date(data):
    lines = data.split(b"\n")
    return b"\n".join(line for line in lines if not line.startswith(b"*DATE "))


def normal(name, data):
    if name.endswith(".gds"):
        return gds_without_dates(data)
    if name.endswith(".spef"):
        return spef_without_date(data)
    return data


def changed(data):
    """The planted fault: one byte of the copy flipped."""
    middle = len(data) // 2
    return data[:middle] + bytes([data[middle] ^ 1]) + data[middle + 1:]


def by_record(mode, record, this, files, fault):
    """Sizes against a compare record, or digests against a digest list."""
    if not record.is_file():
        print(f"FAIL {record} is missing")
        return 1
    pattern = (r"^same (\S+) \((\d+) bytes\)$" if mode == "--sizes"
               else r"^(\S+) ([0-9a-f]{64}) (\d+)$")
    known = {}
    for line in record.read_text().splitlines():
        match = re.match(pattern, line)
        if match:
            known[match.group(1)] = match.group(2)
    failures = compared = 0
    total = sum(len(n) for n in files.values())
    for level, names in files.items():
        for name in names:
            key, path = f"{level}/{name}", this / level / name
            if key not in known:
                print(f"FAIL {key}: not in {record}")
                failures += 1
                continue
            if not path.is_file():
                print(f"FAIL {key}: {path} is missing")
                failures += 1
                continue
            data = path.read_bytes()
            if fault and compared == 0:
                data = data + b"\0" if mode == "--sizes" else changed(data)
            if mode == "--sizes":
                if name.endswith(".spef"):
                    print(f"not compared {key}: the SPEF's date line varies in length")
                    total -= 1
                    continue
                same = len(data) == int(known[key])
                what = f"size {len(data)} bytes, the release's {known[key]}"
            else:
                same = hashlib.sha256(normal(name, data)).hexdigest() == known[key]
                what = "digest"
            compared += 1
            if same:
                print(f"same {key} ({what})")
            else:
                print(f"FAIL {key}: {what} differs")
                failures += 1
    if failures:
        print(f"BUILD COMPARE FAIL: {failures} of {total} files")
        return 1
    print(f"BUILD COMPARE PASS: {compared} files equal to the record's by {mode[2:]}")
    return 0


def write_digests(out, this, files):
    lines = []
    for level, names in files.items():
        for name in names:
            path = this / level / name
            if not path.is_file():
                print(f"FAIL {level}/{name}: {path} is missing")
                return 1
            data = path.read_bytes()
            lines.append(f"{level}/{name} {hashlib.sha256(normal(name, data)).hexdigest()} {len(data)}")
    with open(out, "a") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {len(lines)} digests to {out}")
    return 0


def main():
    args = [arg for arg in sys.argv[1:] if not arg.startswith("--")]
    fault = "--fault" in sys.argv
    files = ECO1_FILES if "--eco1" in sys.argv else FILES
    if len(args) != 2:
        print(__doc__)
        return 2
    for mode in ("--sizes", "--digests"):
        if mode in sys.argv:
            return by_record(mode, Path(args[0]), Path(args[1]), files, fault)
    if "--write-digests" in sys.argv:
        return write_digests(Path(args[0]), Path(args[1]), files)
    release, this = Path(args[0]), Path(args[1])
    failures = 0
    compared = 0
    for level, names in files.items():
        for name in names:
            a, b = release / level / name, this / level / name
            for path in (a, b):
                if not path.is_file():
                    print(f"FAIL {level}/{name}: {path} is missing")
                    failures += 1
            if not (a.is_file() and b.is_file()):
                continue
            data_b = b.read_bytes()
            if fault and compared == 0:
                data_b = changed(data_b)
            try:
                same = normal(name, a.read_bytes()) == normal(name, data_b)
            except ValueError as error:
                print(f"FAIL {level}/{name}: {error}")
                failures += 1
                continue
            compared += 1
            if same:
                print(f"same {level}/{name} ({len(data_b)} bytes)")
            else:
                print(f"FAIL {level}/{name}: differs from the release's")
                failures += 1
    if failures:
        print(f"BUILD COMPARE FAIL: {failures} of {sum(len(n) for n in files.values())} files")
        return 1
    print(f"BUILD COMPARE PASS: {compared} files equal to the release's")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==============================================================================
# compare_builds.py : hand-off files of two builds, file by file
# ==============================================================================
"""Compares the hand-off files of two build folders.

Text files must be equal byte for byte, but for a SPEF's *DATE line. A GDS is
compared record by record with the twelve date fields of each BGNLIB and
BGNSTR record set to zero, which are the only times that the stream format
holds. Every other record, the library name included, must be equal. The
final database is compared byte for byte as well, but its verdict is given
apart, since a database also holds state that no written view shows.
"""

import argparse
import hashlib
import os
import re
import struct
import sys

# The 1 GHz grade signs off the base's files.
CONFIGURATIONS = [
    ("sack", "flow"),
    ("sack_dsack", "eco/flow"),
    ("sack_limit3", "limit3/flow"),
    ("sack_768", "768/flow"),
]

FILES = [
    ("netlist", "results/1_synth.v"),
    ("final DEF", "results/final.def"),
    ("ODB-written DEF", "compare/final_odb.def"),
    ("final SPEF", "results/final.spef"),
    ("GDS", "results/final.gds"),
    ("view GDS", "views/sack.gds"),
    ("view LEF", "views/sack.lef"),
    ("view netlist", "views/sack.v"),
    ("view Liberty SS", "views/sack_ss.lib"),
    ("view Liberty TT", "views/sack_tt.lib"),
    ("view Liberty FF", "views/sack_ff.lib"),
    ("view SPEF SS", "views/sack_ss.spef"),
    ("view SPEF TT", "views/sack_tt.spef"),
    ("view SPEF FF", "views/sack_ff.spef"),
    ("view SDC func", "views/sack_func.sdc"),
    ("view SDC shift", "views/sack_shift.sdc"),
]

GDS_DATED = {0x01, 0x05}


def gds_digest(path):
    digest = hashlib.sha256()
    dates = 0
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in GDS_DATED:
            if length != 28:
                raise ValueError(f"{path}: date record of {length} bytes at byte {offset}")
            record = record[:4] + bytes(24)
            dates += 1
        digest.update(record)
        offset += length
        if kind == 0x04:
            break
    return digest.hexdigest(), f"{dates} date records zeroed"


def text_digest(path, spef):
    digest = hashlib.sha256()
    left = 0
    with open(path, "rb") as stream:
        for line in stream:
            if spef and line.startswith(b"*DATE"):
                left += 1
                continue
            digest.update(line)
    return digest.hexdigest(), f"{left} date line left out" if spef else ""


def digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    if path.endswith(".odb"):
        with open(path, "rb") as stream:
            return hashlib.sha256(stream.read()).hexdigest(), ""
    return text_digest(path, path.endswith(".spef"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    unequal = 0
    total = 0
    for configuration, folder in CONFIGURATIONS:
        for label, name in FILES:
            paths = [os.path.join(root, folder, name) for root in (args.first, args.second)]
            total += 1
            missing = [path for path in paths if not os.path.isfile(path)]
            if missing:
                print(f"MISSING  {configuration:12s} {label:16s} {' '.join(missing)}")
                unequal += 1
                continue
            (one, note), (two, _) = digest(paths[0]), digest(paths[1])
            verdict = "equal" if one == two else "DIFFERS"
            if one != two:
                unequal += 1
            print(f"{verdict:8s} {configuration:12s} {label:16s} {folder}/{name}  {note}".rstrip())

    for configuration, folder in CONFIGURATIONS:
        paths = [os.path.join(root, folder, "results/final.odb") for root in (args.first, args.second)]
        if all(os.path.isfile(path) for path in paths):
            verdict = "equal" if digest(paths[0])[0] == digest(paths[1])[0] else "differs"
        else:
            verdict = "missing"
        print(f"database {configuration:12s} {folder}/results/final.odb byte for byte: {verdict}")

    print("sack_1ghz: the base's files, compared as sack")
    print(f"compare_builds: {total - unequal} of {total} files equal")
    return 1 if unequal else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==============================================================================
# path_check.py : absolute machine paths in netlists, views and databases
# ==============================================================================
"""Fails when any file holds an absolute path of the machine.

A hit is the checkout or build folder (plain, real or with DEF's escaped
slashes), or a path that starts at a common top-level folder of a Unix
machine. Binary files (GDS, ODB) are searched as bytes.
"""

import argparse
import mmap
import os
import re
import sys

TOP_FOLDERS = ("bin", "etc", "home", "lib", "mnt", "nfs", "opt", "proj", "root",
               "scratch", "srv", "tmp", "usr", "var", "work")


def patterns(roots):
    literal = set()
    for root in roots:
        for form in {root, os.path.realpath(root)}:
            form = form.rstrip("/")
            if form:
                literal.add(form.encode())
                literal.add(form.replace("/", "\\/").encode())
    top = b"|".join(re.escape(name.encode()) for name in TOP_FOLDERS)
    generic = rb"(?<![A-Za-z0-9_.\\])(?:/|\\/)(?:" + top + rb")(?:/|\\/)[A-Za-z0-9_.+$-]"
    alternatives = [re.escape(text) for text in sorted(literal, key=len, reverse=True)]
    return re.compile(b"|".join(alternatives + [generic]))


def scan(path, pattern, examples):
    with open(path, "rb") as stream:
        if os.fstat(stream.fileno()).st_size == 0:
            return 0, []
        with mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
            count = 0
            found = []
            for match in pattern.finditer(data):
                count += 1
                if len(found) < examples:
                    start = max(0, match.start() - 40)
                    text = data[start:match.end() + 40]
                    found.append(text.decode("latin-1").replace("\n", " "))
            return count, found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("files", nargs="*")
    parser.add_argument("--root", action="append", default=[],
                        help="folder whose path must not appear (checkout, build)")
    parser.add_argument("--examples", type=int, default=3)
    args = parser.parse_args()

    if not args.files:
        print("path_check: no file to check")
        return 1

    pattern = patterns(args.root)
    failed = 0
    for path in args.files:
        if not os.path.isfile(path):
            print(f"FAIL  {path}: missing")
            failed += 1
            continue
        count, found = scan(path, pattern, args.examples)
        if count:
            print(f"FAIL  {path}: {count} absolute paths")
            for text in found:
                print(f"        ...{text}...")
            failed += 1
        else:
            print(f"pass  {path}")

    print(f"path_check: {len(args.files) - failed} of {len(args.files)} files hold no absolute path")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

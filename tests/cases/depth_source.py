# ============================================================================
# depth_source.py : RTL source as read at one bank count
# ============================================================================
"""Resolves the SACK_BANKS conditionals of an RTL file, with the define unset
at 16 banks and set below, and refuses any other conditional."""

import sys

CONDITIONALS = ("`ifdef", "`ifndef", "`elsif", "`else", "`endif")


def resolve(path, text, banks):
    kept, taken = [], []
    for number, line in enumerate(text.splitlines(keepends=True), 1):
        directive = line.split()
        if directive in (["`ifdef", "SACK_BANKS"], ["`ifndef", "SACK_BANKS"]):
            taken.append((banks != 16) == (directive[0] == "`ifdef"))
        elif directive == ["`else"] and taken:
            taken[-1] = not taken[-1]
        elif directive == ["`endif"] and taken:
            taken.pop()
        elif directive and directive[0] in CONDITIONALS:
            sys.exit(f"{path}:{number}: conditional other than SACK_BANKS")
        elif all(taken):
            kept.append(line)
    if taken:
        sys.exit(f"{path}: unterminated `ifdef")
    return "".join(kept)


if __name__ == "__main__":
    source = sys.argv[1]
    sys.stdout.write(resolve(source, open(source).read(), int(sys.argv[2])))

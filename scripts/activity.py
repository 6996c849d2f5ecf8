# ==============================================================================
# activity.py : reader of sign-off's pin activity table
# ==============================================================================

import re

ENTRY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class ActivityError(Exception):
    pass


def read_activity(path):
    """Toggles per second of every pin in an activity.tcl, by unescaped pin name."""
    if not path.is_file():
        raise ActivityError(f"missing {path}")
    activity = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        # The file ends with the loop that applies the table
        if line.startswith("foreach "):
            break
        found = ENTRY.match(line)
        if not found:
            raise ActivityError(f"{path} line {number} is not an activity entry")
        try:
            activity[re.sub(r"\\(.)", r"\1", found[1])] = float(found[2])
        except ValueError:
            raise ActivityError(f"{path} line {number} has no number of toggles")
    if not activity:
        raise ActivityError(f"no activity in {path}")
    return activity

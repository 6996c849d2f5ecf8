#!/usr/bin/env python3
# ==============================================================================
# bank_writes.py : register file reads and writes per accepted range
# ==============================================================================
"""Counts, from the workload activity of a sign-off build folder, the rising
edges of every register file's port clocks per accepted range. The ranges are
the pulses of the two ingest entry clocks, which open once per handshake."""

import sys
from pathlib import Path

from activity import ActivityError, read_activity

ENTRIES = ["ingest.entry0_gate.gate_cell.GCLK", "ingest.entry1_gate.gate_cell.GCLK"]
MEMORIES = [("bitmap", f"pipeline.slice[{bank}].bitmap.bank") for bank in range(16)] + \
           [("context", f"pipeline.context{memory}") for memory in range(5)]
AGREEMENT = 0.01


def fail(message):
    print(f"bank_writes: FAIL {message}")
    sys.exit(1)


def rising(activity, pin):
    if pin not in activity:
        fail(f"no activity for {pin}")
    return activity[pin] / 2


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: bank_writes.py SIGNOFF_FOLDER | ACTIVITY_TCL")
    path = Path(sys.argv[1])
    try:
        activity = read_activity(path / "activity" / "activity.tcl" if path.is_dir() else path)
    except ActivityError as error:
        fail(error)

    # Accepted ranges
    ranges = sum(rising(activity, pin) for pin in ENTRIES)
    if ranges <= 0:
        fail("no range is accepted in the workload")
    clock = rising(activity, "clk")
    print(f"bank_writes: {path}, {ranges:.5g} ranges/s accepted, clk {clock:.5g} cycles/s, "
          f"RD loads {rising(activity, 'pipeline.rd_gate.gate_cell.GCLK'):.5g}/s")

    # Port clocks
    totals = {}
    print(f"{'memory':<32} {'reads_per_range':>16} {'writes_per_range':>17}")
    for kind, memory in MEMORIES:
        per_range = []
        for port, gate in (("rclk", "read_gate"), ("wclk", "write_gate")):
            edges = rising(activity, f"{memory}.register_file.{port}")
            gated = rising(activity, f"{memory}.{gate}.gate_cell.GCLK")
            if abs(edges - gated) > AGREEMENT * max(edges, gated, 1.0):
                fail(f"{memory}: {port} rises {edges:.5g}/s, its {gate} {gated:.5g}/s")
            per_range.append(edges / ranges)
            totals[(kind, port)] = totals.get((kind, port), 0.0) + edges / ranges
        print(f"{memory:<32} {per_range[0]:16.3f} {per_range[1]:17.3f}")

    for (kind, port), value in totals.items():
        print(f"FIGURE {kind}_{'reads' if port == 'rclk' else 'writes'}_per_range {value:.3f}")


if __name__ == "__main__":
    main()

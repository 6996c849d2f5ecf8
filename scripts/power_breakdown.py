#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py : sign-off power split into memory, clock and logic parts
# ==============================================================================
"""Splits the per-instance power of a sign-off build folder (build/signoff/sack)
into the register files' port clocks, their remaining power, the clock tree,
the registers, other logic and the leakage of each threshold voltage."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

from activity import ActivityError, read_activity

MACRO = "fakeregfile_128x64"
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUP = re.compile(r"^GROUP (\w+) (\S+)$")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
KINDS = [("bitmap", r"\.bitmap\.bank\.register_file$"), ("context", r"\.context\d\.register_file$")]
TOLERANCE_MW = 0.01


def fail(message):
    print(f"power_breakdown: FAIL {message}")
    sys.exit(1)


def read(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


def pin_energies(path):
    """Joules per toggle of each macro pin, from the first rise and fall table of its group."""
    text = read(path)
    units = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(pf|ff)\s*\)", text, re.I)
    volts = re.search(r'voltage_unit\s*:\s*"1(m?)V"', text)
    if not units or not volts:
        fail(f"{path} states no capacitance or voltage unit")
    # OpenSTA takes internal energy in capacitance times voltage squared, pJ for this file
    scale = float(units[1]) * {"pf": 1e-12, "ff": 1e-15}[units[2].lower()] * (1e-6 if volts[1] else 1.0)
    energies = {}
    for name, body in re.findall(r"\b(?:pin|bus)\s*\(\s*(\w+)\s*\)\s*\{(.*?)(?=\b(?:pin|bus)\s*\(|\Z)", text, re.S):
        tables = [re.search(rf"{edge}_power\s*\([^)]*\)\s*\{{[^}}]*?values\s*\(\s*\"([^\"]*)\"", body) for edge in ("rise", "fall")]
        if all(tables):
            values = [[float(value) for value in table[1].split(",")] for table in tables]
            # The slew at the pin is not known here, so only tables flat in slew are taken
            if any(max(row) != min(row) for row in values):
                fail(f"{path}: the energy of {name} depends on slew")
            energies[name] = scale * (values[0][0] + values[1][0]) / 2
    for name in ("rclk", "wclk"):
        if name not in energies:
            fail(f"{path} gives no internal energy for {name}")
    return energies


def macro_estimate(name, config):
    """The power.macro_mw that sign-off adds to every copy of the macro, with the files it includes."""
    path = Path(config or f"signoff/{name}.toml")
    while path:
        try:
            data = tomllib.loads(read(path))
        except tomllib.TOMLDecodeError as error:
            fail(f"{path} cannot be read: {error}")
        estimate = data.get("power", {}).get("macro_mw", {}).get(MACRO)
        if estimate is not None:
            return float(estimate), path
        path = Path(data["include"]) if "include" in data else None
    return 0.0, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="sign-off output folder of one configuration")
    parser.add_argument("--config", help="sign-off configuration, signoff/NAME.toml by default")
    arguments = parser.parse_args()
    folder = Path(arguments.folder)

    # Inputs
    try:
        report = json.loads(read(folder / "report.json"))
        signoff_mw = {key: float(report["figures"][key])
                      for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")}
    except (ValueError, KeyError, TypeError):
        fail(f"{folder / 'report.json'} holds no power figures")
    try:
        activity = read_activity(folder / "activity" / "activity.tcl")
    except ActivityError as error:
        fail(error)
    macro_pins = {}
    for name, toggles in activity.items():
        if found := re.match(r"(.*\.register_file)\.(\w+)(\[\d+\])?$", name):
            macro_pins.setdefault(found[1], []).append((found[2], toggles))
    energies = pin_energies(folder / "power" / "macro0.lib")
    estimate_mw, estimate_file = macro_estimate(report.get("name", folder.name), arguments.config)
    # Clock tree cells are those with an output that the timer's clock propagation
    # reaches, which is sign-off's own rule (CTS buffers, inverters, load cells, gates).
    groups = {}
    for line in read(folder / "power" / "clocks.log").splitlines():
        if found := GROUP.match(line):
            groups[found[2]] = "clock" if groups.get(found[2]) == "clock" else found[1]
    if "clock" not in groups.values():
        fail(f"{folder / 'power' / 'clocks.log'} lists no clock tree cell")

    lines = read(folder / "power" / "instances.tsv").splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{folder / 'power' / 'instances.tsv'} has no header {' '.join(HEADER)}")

    # Parts
    parts = dict.fromkeys(["bitmap read clocks", "bitmap write clocks", "context read clocks", "context write clocks",
                           "macro pins and outputs", "macro leakage", "macro estimate", "clock tree", "registers",
                           "other logic", "leakage R", "leakage L", "leakage SL"], 0.0)
    by_group = dict.fromkeys(["clock", "sequential", "combinational", "macro"], 0.0)
    liberty_pins = 0.0
    beyond_clocks = 0.0
    macros = 0
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            internal, switching, leakage, whole = (1e3 * float(value) for value in fields[2:])
        except ValueError:
            fail(f"instances.tsv line {number} is not {len(HEADER)} columns of power")
        instance, cell = fields[:2]

        if cell == MACRO:
            kind = next((kind for kind, pattern in KINDS if re.search(pattern, instance)), None)
            clocks = [activity.get(f"{instance}.{pin}") for pin in ("rclk", "wclk")]
            if kind is None or None in clocks:
                fail(f"macro {instance} is no bitmap bank or context memory with rclk and wclk activity")
            # Each port clock takes its pin's toggles at Liberty's mean rise and fall energy
            read_mw, write_mw = (1e3 * toggles * energies[pin] for toggles, pin in zip(clocks, ("rclk", "wclk")))
            if internal - read_mw - write_mw < -1e-3 * internal:
                fail(f"{instance}: its clock edges take {read_mw + write_mw:.4f} mW, more than its internal {internal:.4f} mW")
            parts[f"{kind} read clocks"] += read_mw
            parts[f"{kind} write clocks"] += write_mw
            parts["macro pins and outputs"] += internal - read_mw - write_mw + switching
            beyond_clocks += internal - read_mw - write_mw
            parts["macro leakage"] += leakage
            parts["macro estimate"] += estimate_mw
            by_group["macro"] += whole + estimate_mw
            macros += 1
            liberty_pins += sum(1e3 * toggles * energies.get(pin, 0.0)
                                for pin, toggles in macro_pins.get(instance, []) if pin not in ("rclk", "wclk"))
            continue

        vt = VT.search(cell)
        if vt is None:
            fail(f"{instance} ({cell}) has no threshold voltage suffix")
        group = groups.get(instance, "combinational")
        parts[{"clock": "clock tree", "sequential": "registers"}.get(group, "other logic")] += internal + switching
        parts[f"leakage {vt[1]}"] += leakage
        by_group[group] += whole

    if macros == 0:
        fail("no register file in instances.tsv")

    # Table
    total = sum(parts.values())
    print(f"power_breakdown: {folder}, {macros} macros, power.macro_mw {estimate_mw:g} mW from {estimate_file or 'no file'}")
    print(f"{'part':<26} {'mW':>9} {'share_pct':>10}")
    for part, milliwatts in parts.items():
        print(f"{part:<26} {milliwatts:9.3f} {100 * milliwatts / total:10.1f}")
    print(f"{'total':<26} {total:9.3f}")
    print(f"{'sign-off power_mw':<26} {signoff_mw['power_mw']:9.3f}")
    print(f"power_breakdown: the macros' input pins would take {liberty_pins:.3f} mW at Liberty's energies, "
          f"sign-off's macro internal power holds {beyond_clocks:.3f} mW beyond the clock edges")

    # Checks against sign-off
    if abs(total - signoff_mw["power_mw"]) > TOLERANCE_MW:
        fail(f"the parts add up to {total:.3f} mW, sign-off's power_mw is {signoff_mw['power_mw']:.3f}")
    for group, milliwatts in by_group.items():
        if abs(milliwatts - signoff_mw[f"{group}_power_mw"]) > TOLERANCE_MW:
            fail(f"the {group} cells give {milliwatts:.3f} mW, sign-off's {group}_power_mw is {signoff_mw[f'{group}_power_mw']:.3f}")

    # Figures
    fixed = parts["macro pins and outputs"] + parts["macro leakage"] + parts["macro estimate"]
    for part, milliwatts in list(parts.items()) + [("macro fixed", fixed), ("total", total)]:
        print(f"FIGURE {part.replace(' ', '_').replace('-', '_').lower()}_mw {milliwatts:.3f}")
    print(f"power_breakdown: PASS, parts add up to sign-off's {signoff_mw['power_mw']:.3f} mW within {TOLERANCE_MW} mW")


if __name__ == "__main__":
    main()

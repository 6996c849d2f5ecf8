#!/usr/bin/env python3
# ============================================================================
# mask_layers.py : routing layers that differ between two DEF files
# ============================================================================
"""Usage: mask_layers.py BASE.def CHANGED.def TECH.lef [--out FILE]"""

import argparse
import re
import sys
from collections import Counter, defaultdict


def fail(message):
    print(f"mask_layers: FAIL {message}")
    sys.exit(1)


# Via layers
def lef_vias(path):
    vias = {}
    name = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2:
                name = words[1]
                vias[name] = []
            elif name and words[0] == "LAYER" and len(words) >= 2:
                vias[name].append(words[1].rstrip(";"))
            elif name and words[0] == "END" and len(words) >= 2 and words[1] == name:
                name = None
    return vias


def def_vias(text):
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if not section:
        return vias
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layers = []
        if "+ LAYERS" in entry:
            index = words.index("LAYERS")
            layers = words[index + 1:index + 4]
        for match in re.finditer(r"\+ (?:RECT|POLYGON) (\S+)", entry):
            layers.append(match.group(1))
        vias[words[1]] = sorted(set(layers))
    return vias


# Routed shapes
# A routing statement is a layer, for a special net its width, then points,
# via names and patches, each at the last point.
TOKEN = re.compile(r"\(|\)|[^\s()]+")


def statement_shapes(name, statement, vias):
    tokens = TOKEN.findall(statement)
    if not tokens:
        return []
    layer = tokens[0]
    found = []
    width = None
    last = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 2 <= len(tokens) and tokens[index + 1] in ("SHAPE", "MASK", "STYLE"):
            index += 3
            continue
        if token == "(":
            values = []
            index += 1
            while index < len(tokens) and tokens[index] != ")":
                values.append(tokens[index])
                index += 1
            index += 1
            if len(values) < 2:
                fail(f"unparsed point in net {name}: {values}")
            x = last[0] if values[0] == "*" and last else values[0]
            y = last[1] if values[1] == "*" and last else values[1]
            try:
                point = (int(x), int(y))
            except ValueError:
                fail(f"unparsed point in net {name}: {values}")
            if last is not None and point != last:
                found.append((layer, "wire", width, min(last, point), max(last, point)))
            last = point
            continue
        if token == "RECT":
            values = [t for t in tokens[index + 1:index + 7] if t not in "()"]
            found.append((layer, "rect", last, tuple(int(v) for v in values)))
            index += 7
            continue
        if token in ("VIRTUAL", "TAPER"):
            index += 1
            continue
        if token == "TAPERRULE":
            index += 2
            continue
        if token in vias:
            for via_layer in vias[token]:
                found.append((via_layer, "via", token, last))
            index += 1
            continue
        if width is None and last is None and re.fullmatch(r"\d+", token):
            width = int(token)
            index += 1
            continue
        fail(f"unparsed word {token} in the routing of net {name}")
    if not found and last is not None:
        found.append((layer, "point", last))
    return found


def shapes(text, vias, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        fail(f"no {section} section")
    by_layer = defaultdict(Counter)
    nets = {}
    for entry in re.split(r"\n\s+- ", "\n" + match.group(1))[1:]:
        name = entry.split()[0]
        entry = entry.rsplit(";", 1)[0]
        net_shapes = []
        routing = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", entry)
        for part in routing[1:]:
            part = re.split(r"\+ (?:USE|SOURCE|WEIGHT|PROPERTY|ORIGINAL|PATTERN|NONDEFAULTRULE)\b", part)[0]
            for statement in re.split(r"\bNEW\b", part):
                net_shapes.extend(statement_shapes(name, statement, vias))
        nets[name] = Counter(net_shapes)
        for shape in net_shapes:
            by_layer[shape[0]][shape[1:]] += 1
    return by_layer, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("lef")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    texts = []
    for path in (arguments.base, arguments.changed):
        try:
            with open(path) as stream:
                texts.append(stream.read())
        except OSError as error:
            fail(str(error))
    vias = lef_vias(arguments.lef)
    if not vias:
        fail(f"no vias in {arguments.lef}")

    lines = []
    changed_layers = []
    for section in ("NETS", "SPECIALNETS"):
        base_layers, base_nets = shapes(texts[0], {**vias, **def_vias(texts[0])}, section)
        new_layers, new_nets = shapes(texts[1], {**vias, **def_vias(texts[1])}, section)
        rerouted = sorted(name for name in set(base_nets) | set(new_nets)
                          if base_nets.get(name) != new_nets.get(name))
        lines.append(f"{section}: {len(rerouted)} of {len(new_nets)} nets differ")
        lines.append(f"{'layer':8} {'base':>9} {'changed':>9} {'removed':>9} {'added':>9}")
        for layer in sorted(set(base_layers) | set(new_layers)):
            removed = sum((base_layers[layer] - new_layers[layer]).values())
            added = sum((new_layers[layer] - base_layers[layer]).values())
            lines.append(f"{layer:8} {sum(base_layers[layer].values()):9d} {sum(new_layers[layer].values()):9d} "
                         f"{removed:9d} {added:9d}")
            if removed or added:
                changed_layers.append(layer)
        for name in rerouted[:400]:
            lines.append(f"  {section.lower()} differs: {name}")
    layers = sorted(set(changed_layers))
    lines.append(f"FIGURE mask_layers_changed {len(layers)}")
    lines.append("layers whose shapes differ: " + (" ".join(layers) if layers else "none"))
    report = "\n".join(lines)
    print(report)
    if arguments.out:
        with open(arguments.out, "w") as stream:
            stream.write(report + "\n")


if __name__ == "__main__":
    main()

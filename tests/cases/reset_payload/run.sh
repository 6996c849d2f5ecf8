#!/bin/bash
# ============================================================================
# run.sh : proof of the register port payload across a skewed reset
# ============================================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/reset_payload
mkdir -p "$work"
source "$here/../proof_verdict.sh"

# Proof copies of the port. The cone of assigns that feeds the payload gate
# enable gets its own copy, which reads a second reset input gate_rst_n, so
# the harness can let the reset reach the gate latch and the handshake flops
# on different edges. The control copy enables the gate by accept again, the
# form with the reset term.
python3 - "$root/rtl/sack_reg_port.sv" "$work" <<'PYTHON'
import re, sys

source, work = sys.argv[1], sys.argv[2]
text = open(source).read()

def fail(message):
    sys.exit(f"reset_payload: {source}: {message}")

def only(pattern, body, what):
    found = list(re.finditer(pattern, body, re.M))
    if len(found) != 1:
        fail(f"{what} is found {len(found)} times, not once")
    return found[0]

def names(expression):
    expression = re.sub(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+", " ", expression)
    return set(re.findall(r"\b[A-Za-z_]\w*\b", expression))

def gate_enable(body):
    instance = only(r"^[ \t]*sack_clock_gate\s+payload_gate\s*\(", body, "the payload_gate instance")
    port = only(r"\.enable\s*\(", body[instance.end():body.index(");", instance.end())], "the payload_gate enable")
    start = instance.end() + port.end()
    depth, end = 1, start
    while depth:
        depth += {"(": 1, ")": -1}.get(body[end], 0)
        end += 1
    return start, end - 1

def split(body):
    start, end = gate_enable(body)
    enable = body[start:end]
    cone, seen, todo, reads = [], set(), sorted(names(enable)), "rst_n" in names(enable)
    while todo:
        name = todo.pop()
        if name in seen or name == "rst_n":
            continue
        seen.add(name)
        found = list(re.finditer(rf"^[ \t]*assign\s+{name}\s*=\s*([^;]*);", body, re.M))
        if found:
            if len(found) != 1 or len(re.findall(rf"\b{name}\s*<?=(?!=)", body)) != 1:
                fail(f"{name} in the payload gate enable is driven more than once")
            cone.append((name, found[0].group(0)))
            reads = reads or "rst_n" in names(found[0].group(1))
            todo += sorted(names(found[0].group(1)))
            continue
        instance = [m for m in re.finditer(r"^[ \t]*\w+\s+\w+\s*\(([^;]*?)\);", body, re.M)
                    if re.search(rf"\.\w+\s*\(\s*{name}\s*\)", m.group(1))]
        if instance:
            if len(instance) != 1 or "rst_n" in names(instance[0].group(1)):
                fail(f"{name} in the payload gate enable comes from an instance that reads the reset")
        elif not (re.search(rf"\b{name}\s*<=", body)
                  or re.search(rf"^[ \t]*input\s+logic\b[^,;\n]*\b{name}\s*,", body, re.M)):
            fail(f"{name} in the payload gate enable is neither an assign, a register, an instance output nor an input")

    rename = {name: f"gate_{name}" for name, _ in cone}
    rename["rst_n"] = "gate_rst_n"
    renamed = lambda part: re.sub(r"\b[A-Za-z_]\w*\b", lambda m: rename.get(m.group(0), m.group(0)), part)

    body = body[:start] + renamed(enable) + body[end:]
    port = only(r"^[ \t]*input\s+logic\s+rst_n,\n", body, "the rst_n port")
    body = body[:port.end()] + port.group(0).replace("rst_n", "gate_rst_n") + body[port.end():]
    for name, statement in cone:
        declaration = only(rf"^[ \t]*logic\b[^;\n]*\b{name}\s*;\n", body, f"the declaration of {name}")
        body = body[:declaration.end()] + renamed(declaration.group(0)) + body[declaration.end():]
        if body.count(statement) != 1:
            fail(f"the assign of {name} is found {body.count(statement)} times, not once")
        body = body.replace(statement, statement + "\n" + renamed(statement))
    return body, reads

# Control copy with the reset term in the gate enable
start, end = gate_enable(text)
load = text[start:end].strip()
if not re.fullmatch(r"[A-Za-z_]\w*", load):
    fail(f"the payload gate enable '{load}' is not a single signal")
only(rf"^[ \t]*assign\s+accept\s*=\s*rst_n\s*&&\s*{load}\s*;", text,
     f"the accept term as 'rst_n && {load}', the payload gate enable with the reset,")
old = text[:start] + "accept" + text[end:]

for name, body, want in (("design", text, None), ("old_gate", old, True)):
    body, reads = split(body)
    if want is not None and reads != want:
        fail(f"the {name} copy's payload gate enable does not read the reset")
    open(f"{work}/sack_reg_port_{name}.sv", "w").write(body)
    print(f"reset_payload: {name} copy, payload gate enable {'reads' if reads else 'does not read'} the reset")
PYTHON

# Each task must end as listed. The cover task shows the core taking a
# request that rose on an edge where the gate path already saw the reset.
# below_bound runs the design with one clk edge in a reg_clk period, slower
# than the interface allows, where a withdrawn request can be taken with the
# payload that the host presents after lowering reg_req.
status=0
for proof in design:PASS design_cover:PASS below_bound:FAIL old_gate:FAIL old_gate_aligned:PASS; do
    IFS=: read -r task want <<< "$proof"
    start=$SECONDS
    (cd "$here" && timeout 300 sby -f -d "$work/$task" reset_payload.sby "$task") > "$work/$task.log" 2>&1 || true
    sby_expect "reset_payload $task ($((SECONDS - start)) s)" "$work/$task.log" "$want" || status=1
done
exit $status

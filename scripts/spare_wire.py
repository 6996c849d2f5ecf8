# ==============================================================================
# spare_wire.py : SS delay and slew of spare gates driving a wire
# ==============================================================================
#
# python3 scripts/spare_wire.py [LENGTH_UM ...], with FLOW_HOME at the ORFS
# flow folder. Prints one row for each spare gate and wire length.

import os
import subprocess
import sys
import tempfile

CELLS = {
    "NAND2x1": ["A", "B"],
    "NOR2x1": ["A", "B"],
    "AOI22x1": ["A1", "A2", "B1", "B2"],
    "OAI22x1": ["A1", "A2", "B1", "B2"],
    "XNOR2x1": ["A", "B"],
    "AO22x1": ["A1", "A2", "B1", "B2"],
    "INVx1": ["A"],
    "BUFx2": ["A"],
    "BUFx4": ["A"],
    "NAND2xp5": ["A", "B"],
    "NOR2xp33": ["A", "B"],
}
VT = "L"

# The flow's M2 resistance and M4 capacitance, the highest of M2 to M4
OHM_PER_UM = 46.2311
FF_PER_UM = 0.2138
SEGMENTS = 10
INPUT_SLEW_PS = 60


def netlist(lengths):
    ports, body, nets, rows = [], [], [], []
    index = 0
    for cell, pins in CELLS.items():
        for length in lengths:
            index += 1
            inputs = [f"i{index}_{pin}" for pin in pins]
            ports += inputs + [f"o{index}"]
            connections = ", ".join(f".{pin}(i{index}_{pin})" for pin in pins)
            body.append(f"  {cell}_ASAP7_75t_{VT} g{index} ({connections}, .Y(w{index}));")
            body.append(f"  INVx1_ASAP7_75t_{VT} l{index} (.A(w{index}), .Y(o{index}));")
            nets.append(wire(index, length))
            rows.append((index, cell, length))
    declarations = [f"  {'output' if port.startswith('o') else 'input'} {port};" for port in ports]
    wires = [f"  wire w{number};" for number in range(1, index + 1)]
    verilog = "\n".join([f"module spare_wire ({', '.join(ports)});"] + declarations + wires + body + ["endmodule", ""])
    return verilog, "\n".join(nets), rows


def wire(index, length):
    capacitance = FF_PER_UM * length
    nodes = [f"g{index}:Y"] + [f"w{index}:{k}" for k in range(1, SEGMENTS + 1)]
    lines = [f"*D_NET w{index} {capacitance:.4f}", "*CONN", f"*I g{index}:Y O", f"*I l{index}:A I", "*CAP"]
    lines += [f"{k} w{index}:{k} {capacitance / SEGMENTS:.5f}" for k in range(1, SEGMENTS + 1)]
    lines.append("*RES")
    for k, (start, end) in enumerate(zip(nodes, nodes[1:]), start=1):
        lines.append(f"{k} {start} {end} {OHM_PER_UM * length / SEGMENTS:.4f}")
    lines += [f"{SEGMENTS + 1} w{index}:{SEGMENTS} l{index}:A 0.001", "*END", ""]
    return "\n".join(lines)


SPEF_HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "spare_wire"
*DATE "-"
*VENDOR "-"
*PROGRAM "spare_wire.py"
*VERSION "-"
*DESIGN_FLOW "-"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

"""


def main():
    lengths = [float(value) for value in sys.argv[1:]] or [8, 36, 40, 44, 48, 50]
    libraries = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    names = [f"asap7sc7p5t_{kind}_LVT_SS_nldm_211120.lib.gz" for kind in ("AO", "OA", "SIMPLE")]
    names.append("asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz")
    paths = [os.path.join(libraries, name) for name in names]
    for path in paths:
        if not os.path.exists(path):
            sys.exit(f"spare_wire: no Liberty file {path}")

    verilog, nets, rows = netlist(lengths)
    with tempfile.TemporaryDirectory() as folder:
        with open(os.path.join(folder, "spare_wire.v"), "w") as stream:
            stream.write(verilog)
        with open(os.path.join(folder, "spare_wire.spef"), "w") as stream:
            stream.write(SPEF_HEADER + nets)
        script = [f"read_liberty {path}" for path in paths]
        script += [
            f"read_verilog {folder}/spare_wire.v",
            "link_design spare_wire",
            f"read_spef {folder}/spare_wire.spef",
            "create_clock -name virtual -period 1000",
            "set_input_delay 0 -clock virtual [all_inputs]",
            f"set_input_transition {INPUT_SLEW_PS} [all_inputs]",
        ]
        # Asking for an arrival before any slew stops this sta build (signal 11).
        script.append("proc row {cell length pin} {")
        script.append("    set slew [get_property [get_pins $pin] slew_max]")
        script.append("    set rise [get_property [get_pins $pin] arrival_max_rise]")
        script.append("    set fall [get_property [get_pins $pin] arrival_max_fall]")
        script.append('    puts "ROW $cell $length [expr {max($rise, $fall)}] $slew"')
        script.append("}")
        script += [f"row {cell} {length:g} l{index}/A" for index, cell, length in rows]
        with open(os.path.join(folder, "spare_wire.tcl"), "w") as stream:
            stream.write("\n".join(script) + "\n")
        try:
            result = subprocess.run(["sta", "-no_init", "-exit", os.path.join(folder, "spare_wire.tcl")],
                                    capture_output=True, text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            sys.exit(f"spare_wire: cannot run sta: {error}")

    found = [line.split()[1:] for line in result.stdout.splitlines() if line.startswith("ROW ")]
    if result.returncode != 0 or len(found) != len(rows):
        sys.exit(f"spare_wire: sta gave {len(found)} of {len(rows)} rows\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    print(f"{'cell':<10} {'wire_um':>7} {'delay_ps':>8} {'slew_ps':>7}")
    for cell, length, delay, slew in found:
        print(f"{cell:<10} {float(length):7.1f} {float(delay):8.1f} {float(slew):7.1f}")


if __name__ == "__main__":
    main()

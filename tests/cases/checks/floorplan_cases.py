"""Writes the floorplan check's inputs: one small bank-like DEF as planned, and one copy per fault.

Usage: python3 floorplan_cases.py OUTPUT_DIR"""

import os
import sys

SITE_WIDTH = 54
ROW_HEIGHT = 270
MARGIN = 540
HALO = 500
MACRO = ("fakeram_32x46", 6080, 11200)
FLOP = ("SDFHx1_ASAP7_75t_R", 1350)
CHAINS = 8

# Faults, each with the line of the check's report that must name it.
CASES = {
    "good": None,
    "rotated_macro": "is R90",
    "pin_wrong_side": "pin rsp_mac_valid on the N edge",
    "broken_chain": "chain 3: ends after",
    "inverting_chain": "chain 5: scan_out is the inverse",
    "unchained_flop": "flop spare_flop",
    "cell_in_keepout": "inside the halo of u_macro",
    "low_utilization": "starting target 53%",
    "chain_two_clocks": "chain 2: crosses clock domains",
    "wire_on_m6": "signal wiring reaches M6",
}


def write_case(name, path):
    die_width = 10800 if name != "low_utilization" else 16200
    die_height = 14580
    core_x1 = die_width - MARGIN
    core_y1 = die_height - MARGIN
    macro_x, macro_y = MARGIN + 540, MARGIN + 540
    keep_x1 = macro_x + MACRO[1] + HALO
    keep_y0 = macro_y - HALO
    keep_y1 = macro_y + MACRO[2] + HALO

    # rows: full width below and above the macro's keep-out, a strip east of it beside it
    rows = []
    strip_x0 = MARGIN + -(-(keep_x1 - MARGIN) // SITE_WIDTH) * SITE_WIDTH
    y = MARGIN
    while y + ROW_HEIGHT <= core_y1:
        x0 = MARGIN if (y + ROW_HEIGHT <= keep_y0 or y >= keep_y1) else strip_x0
        rows.append((x0, y, (core_x1 - x0) // SITE_WIDTH))
        y += ROW_HEIGHT

    # flops in the east strip, two a chain, stacked row by row
    components = [("u_macro", MACRO[0], macro_x, macro_y, "W" if name == "rotated_macro" else "N", "FIXED")]
    chain_flops = []
    strip_rows = [row for row in rows if row[0] == strip_x0]
    for chain in range(CHAINS):
        flops = [f"u_chain{chain}_{stage}" for stage in range(3 if name == "inverting_chain" and chain == 5 else 2)]
        chain_flops.append(flops)
        for stage, flop in enumerate(flops):
            row = strip_rows[chain * 3 + stage]
            components.append((flop, FLOP[0], row[0], row[1], "N", "PLACED"))
    if name == "unchained_flop":
        components.append(("spare_flop", "DFFHQNx1_ASAP7_75t_R", strip_rows[-1][0], strip_rows[-1][1], "N", "PLACED"))
    if name == "cell_in_keepout":
        components.append(("u_intruder", "INVx1_ASAP7_75t_R", macro_x + MACRO[1] + 108, macro_y + 2700, "N", "PLACED"))

    # pins: request, response and clock at the east end of the south edge
    pins = []
    east = die_width - 1080
    pins.append(("clk", "INPUT", east, "S"))
    pins.append(("req_mac_valid", "INPUT", east - 432, "S"))
    pins.append(("rsp_mac_valid", "OUTPUT", east - 864, "N" if name == "pin_wrong_side" else "S"))
    pins.append(("scan_en", "INPUT", MARGIN + 432, "S"))
    if name == "chain_two_clocks":
        pins.append(("reg_clk", "INPUT", MARGIN + 216, "S"))
    for chain in range(CHAINS):
        pins.append((f"scan_in[{chain}]", "INPUT", MARGIN + 864 + 432 * chain, "N"))
        pins.append((f"scan_out[{chain}]", "OUTPUT", MARGIN + 864 + 432 * chain + 216, "N"))

    # nets
    nets = {"clk": [("PIN", "clk")], "scan_en": [("PIN", "scan_en")], "req_mac_valid": [("PIN", "req_mac_valid")]}
    if name == "chain_two_clocks":
        nets["reg_clk"] = [("PIN", "reg_clk")]
    for chain, flops in enumerate(chain_flops):
        previous = f"scan_in[{chain}]"
        nets[previous] = [("PIN", previous)]
        for stage, flop in enumerate(flops):
            second_clock = name == "chain_two_clocks" and chain == 2 and stage == 1
            nets["reg_clk" if second_clock else "clk"].append((flop, "CLK"))
            nets["scan_en"].append((flop, "SE"))
            broken = name == "broken_chain" and chain == 3 and stage == 1
            if not broken:
                nets[previous].append((flop, "SI"))
            nets["req_mac_valid" if stage == 0 else previous].append((flop, "D"))
            previous = f"q_{flop}"
            nets[previous] = [(flop, "QN")]
        nets[previous].append(("PIN", f"scan_out[{chain}]"))
    nets["q_u_chain7_1"].append(("PIN", "rsp_mac_valid"))
    if name == "unchained_flop":
        nets["clk"].append(("spare_flop", "CLK"))
        nets["req_mac_valid"].append(("spare_flop", "D"))

    pin_net = {term: net for net, terms in nets.items() for kind, term in terms if kind == "PIN"}

    with open(path, "w") as out:
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN fib_bank ;\n")
        out.write("UNITS DISTANCE MICRONS 1000 ;\n")
        out.write(f"DIEAREA ( 0 0 ) ( {die_width} {die_height} ) ;\n")
        for index, (x0, y0, sites) in enumerate(rows):
            orient = "N" if index % 2 == 0 else "FS"
            out.write(f"ROW ROW_{index} asap7sc7p5t {x0} {y0} {orient} DO {sites} BY 1 STEP {SITE_WIDTH} 0 ;\n")
        out.write(f"COMPONENTS {len(components)} ;\n")
        for instance, master, x, y, orient, status in components:
            out.write(f"  - {instance} {master} + {status} ( {x} {y} ) {orient} ;\n")
        out.write("END COMPONENTS\n")
        out.write(f"PINS {len(pins)} ;\n")
        for pin, direction, x, side in pins:
            rect = "( -12 0 ) ( 12 200 )" if side == "S" else "( -12 -200 ) ( 12 0 )"
            y = 0 if side == "S" else die_height
            out.write(f"  - {pin} + NET {pin_net.get(pin, pin)} + DIRECTION {direction} + USE SIGNAL\n"
                      f"    + LAYER M5 {rect} + PLACED ( {x} {y} ) N ;\n")
        out.write("END PINS\n")
        out.write(f"NETS {len(nets)} ;\n")
        for net, terms in nets.items():
            routing = ""
            if name == "wire_on_m6" and net == "req_mac_valid":
                routing = f" + ROUTED M6 ( {east - 432} 1000 ) ( {east - 2432} * )"
            out.write(f"  - {net} " + " ".join(f"( {a} {b} )" for a, b in terms) + routing + " ;\n")
        out.write("END NETS\nEND DESIGN\n")


def main():
    output = sys.argv[1]
    os.makedirs(output, exist_ok=True)
    for name in CASES:
        write_case(name, os.path.join(output, f"floorplan_{name}.def"))


if __name__ == "__main__":
    main()

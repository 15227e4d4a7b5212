"""Floorplan and scan targets of one level, on its placed database and its flow settings.

Run as: openroad -python -exit scripts/check_floorplan.py --level fib_bank --odb X.odb --config flow/bank/config.mk"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb  # noqa: E402

from check_common import CheckError, flow_settings, run_check, verdict, ROOT  # noqa: E402
import fib_odb  # noqa: E402

ALLOWED_ORIENTATIONS = {"R0", "MY", "MX", "R180"}
UTILIZATION_TOLERANCE = 5.0

# Pin sides of the floorplan in the specification. "east_third" keeps a bank's
# data pins at the inner corner once the bank is placed in the top's quadrants.
LEVELS = {
    "fib_bank": {
        "utilization": 53.0,
        "pins": [(["req_*", "rsp_*", "clk"], "S", "east_third")],
        "signal_layer": "M5",
        "supply_layer": "M5",
        "chains": "BANK_SCAN_CHAINS",
    },
    "fib_engine": {
        "utilization": 55.0,
        "pins": [(["b0_*", "b1_*"], "N", None), (["b2_*", "b3_*"], "S", None),
                 (["lkp_*"], "W", None), (["lres_*"], "E", None)],
        "signal_layer": "M5",
        "supply_layer": "M5",
        "chains": "ENGINE_SCAN_CHAINS",
    },
    "fib_slice": {
        "utilization": None,
        "pins": [(["hdr_*"], "W", None), (["res_*"], "E", None), (["reg_*", "clk"], "N", None)],
        "signal_layer": "M7",
        "supply_layer": "M9",
        "chains": "SCAN_CHAINS",
        "orientations": {"u_bank0": "R0", "u_bank1": "MY", "u_bank2": "MX", "u_bank3": "R180"},
    },
}


def package_constants():
    """Integer constants of the package, with sums and products of earlier ones."""
    path = os.path.join(ROOT, "rtl", "fib_pkg.sv")
    values = {}
    with open(path) as source:
        for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", source.read()):
            text = re.sub(r"\b([A-Z_][A-Z0-9_]*)\b", lambda m: str(values.get(m.group(1), m.group(1))), expression)
            if re.fullmatch(r"[0-9+*\s()]+", text):
                values[name] = eval(text)
    return values


def layer_level(block, name):
    layer = block.getDataBase().getTech().findLayer(name)
    if layer is None:
        raise CheckError(f"no layer {name} in the technology")
    return layer.getRoutingLevel()


def check_settings(level, spec, settings, problems, notes):
    if settings["MAX_ROUTING_LAYER"] != spec["signal_layer"]:
        problems.append(f"settings: MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']}, planned {spec['signal_layer']}")
    for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        if not settings[name] or float(settings[name]) <= 0:
            problems.append(f"settings: {name} is '{settings[name]}', macros need a keep-out")
    if int(settings["FIB_SCAN_MAX_FLOPS"] or 0) > 1000 or not settings["FIB_SCAN_MAX_FLOPS"]:
        problems.append(f"settings: FIB_SCAN_MAX_FLOPS is '{settings['FIB_SCAN_MAX_FLOPS']}', at most 1000")
    notes.append(f"settings: routing {settings['MIN_ROUTING_LAYER']}-{settings['MAX_ROUTING_LAYER']}, "
                 f"row halo {settings['MACRO_ROWS_HALO_X']} x {settings['MACRO_ROWS_HALO_Y']} um, "
                 f"{settings['FIB_SCAN_CHAINS']} chains of at most {settings['FIB_SCAN_MAX_FLOPS']} flops")


def check_macros(block, spec, halo, problems, notes):
    macros = [inst for inst in block.getInsts() if fib_odb.is_macro(inst)]
    planned = spec.get("orientations", {})
    for inst in macros:
        orient = inst.getOrient()
        if orient not in ALLOWED_ORIENTATIONS:
            problems.append(f"macro {inst.getName()} ({inst.getMaster().getName()}) is {orient}")
        if inst.getName() in planned and orient != planned[inst.getName()]:
            problems.append(f"partition {inst.getName()} is {orient}, planned {planned[inst.getName()]}")
        if not inst.isPlaced():
            problems.append(f"macro {inst.getName()} is not placed")
    for name in planned:
        if block.findInst(name) is None:
            problems.append(f"partition {name} not found")

    # keep-out: no row and no standard cell within the halo around a macro
    dbu = block.getDbUnitsPerMicron()
    halo_x = round(halo[0] * dbu)
    halo_y = round(halo[1] * dbu)
    cells = [inst for inst in fib_odb.standard_cells(block) if inst.isPlaced()]
    intrusions = 0
    for inst in macros:
        box = inst.getBBox()
        x0, y0, x1, y1 = box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y
        for row in block.getRows():
            row_box = row.getBBox()
            if row_box.xMin() < x1 and row_box.xMax() > x0 and row_box.yMin() < y1 and row_box.yMax() > y0:
                problems.append(f"keep-out: row {row.getName()} inside the halo of {inst.getName()}")
                break
        for cell in cells:
            cell_box = cell.getBBox()
            if cell_box.xMin() < x1 and cell_box.xMax() > x0 and cell_box.yMin() < y1 and cell_box.yMax() > y0:
                intrusions += 1
                if intrusions <= 5:
                    problems.append(f"keep-out: cell {cell.getName()} inside the halo of {inst.getName()}")
    notes.append(f"macros: {len(macros)}, orientations {sorted({m.getOrient() for m in macros})}, "
                 f"{len(cells)} placed cells checked against {halo[0]} x {halo[1]} um halos")


def check_pins(block, spec, problems, notes):
    die = block.getDieArea()
    signal_level = layer_level(block, spec["signal_layer"])
    counted = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = fib_odb.pin_side(block, bterm)
        if side is None:
            problems.append(f"pin {name} is not placed on the die edge")
            continue
        for layer in fib_odb.pin_layers(bterm):
            if layer_level(block, layer) > signal_level:
                problems.append(f"pin {name} on {layer}, above {spec['signal_layer']}")
        for patterns, planned_side, span in spec["pins"]:
            if not fib_odb.matches(name, patterns):
                continue
            counted += 1
            if side != planned_side:
                problems.append(f"pin {name} on the {side} edge, planned {planned_side}")
            elif span == "east_third":
                centre = (bterm.getBBox().xMin() + bterm.getBBox().xMax()) / 2
                if centre < die.xMax() - (die.xMax() - die.xMin()) / 3:
                    problems.append(f"pin {name} at x = {fib_odb.microns(block, centre):.2f} um, "
                                    f"outside the east third of the {planned_side} edge")
            break
    planned = [pattern for patterns, _, _ in spec["pins"] for pattern in patterns]
    if counted == 0:
        problems.append(f"no pin matches {planned}")
    notes.append(f"pins: {counted} with a planned side ({', '.join(planned)})")


def check_layers(block, spec, problems, notes):
    signal_level = layer_level(block, spec["signal_layer"])
    supply_level = layer_level(block, spec["supply_layer"])
    top_supply = 0
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia() or wire.getTechLayer() is None:
                    continue
                top_supply = max(top_supply, wire.getTechLayer().getRoutingLevel())
    if top_supply > supply_level:
        problems.append(f"supply wiring reaches M{top_supply}, above {spec['supply_layer']}")
    top_signal = 0
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top_signal:
                top_signal = layer.getRoutingLevel()
    if top_signal > signal_level:
        problems.append(f"signal wiring reaches M{top_signal}, above {spec['signal_layer']}")
    notes.append(f"layers: supply {'up to M%d' % top_supply if top_supply else 'not built yet'} "
                 f"(limit {spec['supply_layer']}), "
                 f"signal wiring {'up to M%d' % top_signal if top_signal else 'not routed yet'} "
                 f"(limit {spec['signal_layer']})")


def trace_chain(block, index, scan_enable_net, problems):
    """Flops of chain index, from scan_in[index] to scan_out[index]; None when it is broken."""
    start = block.findBTerm(f"scan_in[{index}]")
    if start is None or start.getNet() is None:
        problems.append(f"chain {index}: no net on scan_in[{index}]")
        return None
    net = start.getNet()
    parity = 0
    flops = []
    visited = set()
    for _ in range(200000):
        candidates = []
        for term, load_parity in fib_odb.loads_through_buffers(net, parity):
            if isinstance(term, type(start)):
                if term.getName().startswith("scan_out"):
                    candidates.append(("port", term, load_parity))
                continue
            inst = term.getInst()
            pin = term.getMTerm().getName()
            if fib_odb.is_macro(inst) and pin.startswith("scan_in"):
                candidates.append(("block", term, load_parity))
            elif pin == "SI" and fib_odb.SCAN_FLOP_PATTERN.match(inst.getMaster().getName()) \
                    and inst.getId() not in visited:
                candidates.append(("flop", term, load_parity))
        if len(candidates) != 1:
            last = flops[-1].getName() if flops else f"scan_in[{index}]"
            what = "ends" if not candidates else f"forks into {len(candidates)}"
            problems.append(f"chain {index}: {what} after {last}")
            return None
        kind, term, parity = candidates[0]
        if kind == "port":
            if term.getName() != f"scan_out[{index}]":
                problems.append(f"chain {index}: ends on {term.getName()}")
            if parity:
                problems.append(f"chain {index}: scan_out is the inverse of scan_in ({len(flops)} flops)")
            return flops
        if kind == "block":
            inst = term.getInst()
            out_pin = term.getMTerm().getName().replace("scan_in", "scan_out")
            out_term = inst.findITerm(out_pin)
            if out_term is None or out_term.getNet() is None:
                problems.append(f"chain {index}: partition {inst.getName()} has no net on {out_pin}")
                return None
            net = out_term.getNet()
            continue
        inst = term.getInst()
        visited.add(inst.getId())
        flops.append(inst)
        enable = inst.findITerm("SE").getNet()
        source = fib_odb.source_through_buffers(enable)
        if source is None or source[0] != "bterm" or source[1].getNet() != scan_enable_net:
            problems.append(f"chain {index}: {inst.getName()} SE is not driven by scan_en")
        parity ^= 1
        net = inst.findITerm("QN").getNet()
        if net is None:
            problems.append(f"chain {index}: {inst.getName()} QN is open")
            return None
    problems.append(f"chain {index}: no end found")
    return None


def check_chains(block, spec, settings, problems, notes):
    expected = package_constants().get(spec["chains"])
    if expected is None:
        raise CheckError(f"{spec['chains']} not found in the package")
    ports = [bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in[")]
    if len(ports) != expected:
        problems.append(f"scan: {len(ports)} scan_in ports, the package gives {expected}")
    if spec["chains"] != "SCAN_CHAINS" and int(settings["FIB_SCAN_CHAINS"]) != expected:
        problems.append(f"settings: FIB_SCAN_CHAINS is {settings['FIB_SCAN_CHAINS']}, the package gives {expected}")
    enable = block.findBTerm("scan_en")
    if enable is None or enable.getNet() is None:
        problems.append("scan: no scan_en port")
        return
    max_flops = int(settings["FIB_SCAN_MAX_FLOPS"])

    chained = set()
    lengths = []
    for index in range(len(ports)):
        flops = trace_chain(block, index, enable.getNet(), problems)
        if flops is None:
            continue
        lengths.append(len(flops))
        if len(flops) > max_flops:
            problems.append(f"chain {index}: {len(flops)} flops, more than {max_flops}")
        roots = {fib_odb.clock_root(flop.findITerm("CLK")) for flop in flops}
        if len(roots) > 1:
            problems.append(f"chain {index}: crosses clock domains {sorted(str(root) for root in roots)}")
        if None in roots:
            problems.append(f"chain {index}: a flop's clock comes from no port")
        if flops:
            last = flops[-1]
            source = fib_odb.source_through_buffers(last.findITerm("D").getNet())
            if source and source[0] == "iterm" and fib_odb.is_flop(source[1].getInst()):
                if fib_odb.clock_root(source[1].getInst().findITerm("CLK")) != \
                        fib_odb.clock_root(last.findITerm("CLK")):
                    problems.append(f"chain {index}: ends on the synchronizer first stage {last.getName()}")
        chained.update(flop.getId() for flop in flops)

    # every flop but the reset synchronizers (the only flops with an asynchronous reset)
    flops = [inst for inst in block.getInsts() if fib_odb.is_flop(inst)]
    exempt = [inst for inst in flops if fib_odb.has_async_reset(inst)]
    missing = [inst for inst in flops if inst.getId() not in chained and not fib_odb.has_async_reset(inst)]
    for inst in missing[:5]:
        problems.append(f"scan: flop {inst.getName()} ({inst.getMaster().getName()}) is in no chain")
    if len(missing) > 5:
        problems.append(f"scan: {len(missing)} flops in no chain in all")
    notes.append(f"scan: {len(lengths)} of {len(ports)} chains traced, lengths "
                 f"{min(lengths) if lengths else 0} to {max(lengths) if lengths else 0}, "
                 f"{len(chained)} of {len(flops)} flops chained, {len(exempt)} reset synchronizer flops exempt")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEFs for a DEF input")
    args = parser.parse_args()
    check = f"check-floorplan {args.level}"
    spec = LEVELS[args.level]

    def body():
        settings = flow_settings(args.config, ["MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER", "MACRO_ROWS_HALO_X",
                                               "MACRO_ROWS_HALO_Y", "FIB_SCAN_CHAINS", "FIB_SCAN_MAX_FLOPS"])
        block = fib_odb.read_block(args.odb, args.lef)
        problems = []
        notes = [f"database {os.path.relpath(args.odb, ROOT)}"]
        check_settings(args.level, spec, settings, problems, notes)

        figure = ""
        if spec["utilization"] is not None:
            value = fib_odb.utilization(block)
            figure = f"utilization {value:.1f}% (target {spec['utilization']:.0f}% +/- {UTILIZATION_TOLERANCE:.0f})"
            if abs(value - spec["utilization"]) > UTILIZATION_TOLERANCE:
                problems.append(f"utilization {value:.1f}%, starting target {spec['utilization']:.0f}% "
                                f"+/- {UTILIZATION_TOLERANCE:.0f} points")

        halo = (float(settings["MACRO_ROWS_HALO_X"] or 0), float(settings["MACRO_ROWS_HALO_Y"] or 0))
        check_macros(block, spec, halo, problems, notes)
        check_pins(block, spec, problems, notes)
        check_layers(block, spec, problems, notes)
        check_chains(block, spec, settings, problems, notes)

        summary = f"{figure + ', ' if figure else ''}{len(problems)} problems"
        shown = problems[:30]
        if len(problems) > len(shown):
            shown.append(f"... and {len(problems) - len(shown)} more")
        return verdict(check, not problems, summary, notes + shown)

    return run_check(check, body)


if __name__ == "__main__":
    sys.exit(main())

"""Queries on an OpenROAD database shared by the floorplan, utilization, SLVT and channel checks.

Run inside `openroad -python`, which provides the odb module."""

import fnmatch
import re

import odb

from check_common import CheckError, need_file

PHYSICAL_ONLY_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                       "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}
FLOP_PATTERN = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SCAN_FLOP_PATTERN = re.compile(r"^SDF[HL]x")
TRANSPARENT_PATTERN = re.compile(r"^(BUF|INV|HB[0-9])")


def read_block(path, lefs=()):
    """Read an .odb, or a DEF with the LEFs it needs, and return its block."""
    need_file(path, "database")
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        for lef in lefs:
            odb.read_lef(db, need_file(lef, "LEF"))
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"{path} holds no block")
    return chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_macro(inst):
    return inst.getMaster().isBlock()


def is_physical_only(inst):
    return inst.getMaster().getType() in PHYSICAL_ONLY_TYPES


def standard_cells(block):
    return [inst for inst in block.getInsts() if not is_macro(inst) and not is_physical_only(inst)]


def box_area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


def utilization(block):
    """Standard cells (fill and tap cells excluded) and macros, over the core area, in percent."""
    core = block.getCoreArea()
    used = 0
    for inst in block.getInsts():
        if is_physical_only(inst):
            continue
        master = inst.getMaster()
        used += master.getWidth() * master.getHeight()
    return 100.0 * used / box_area(core)


def pin_side(block, bterm):
    """Die edge that a placed pin touches: N, S, E or W; None when unplaced."""
    die = block.getDieArea()
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        if box.xMin() <= die.xMin():
            return "W"
        if box.xMax() >= die.xMax():
            return "E"
        if box.yMin() <= die.yMin():
            return "S"
        if box.yMax() >= die.yMax():
            return "N"
    return None


def pin_layers(bterm):
    layers = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer()
            if layer is not None:
                layers.add(layer.getName())
    return layers


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# netlist tracing

def net_driver(net):
    """('iterm', iterm), ('bterm', bterm) or None."""
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return ("iterm", iterm)
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return ("bterm", bterm)
    return None


def signal_inputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]


def is_transparent(inst):
    """A buffer, inverter or hold buffer: one signal input, one output."""
    master = inst.getMaster()
    return (not master.isBlock() and TRANSPARENT_PATTERN.match(master.getName()) is not None
            and len(signal_inputs(inst)) == 1)


def is_inverting(inst):
    return inst.getMaster().getName().startswith("INV")


def clock_root(iterm, depth_limit=64):
    """Port name at the root of a clock pin, through buffers, inverters and clock gates."""
    net = iterm.getNet()
    for _ in range(depth_limit):
        driver = net_driver(net)
        if driver is None:
            return None
        kind, term = driver
        if kind == "bterm":
            return term.getName()
        inst = term.getInst()
        name = inst.getMaster().getName()
        if name.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif is_transparent(inst):
            net = signal_inputs(inst)[0].getNet()
        else:
            return f"{inst.getName()}/{term.getMTerm().getName()}"
    return None


def source_through_buffers(net, depth_limit=64):
    """The driver of a net found through buffers and inverters."""
    for _ in range(depth_limit):
        driver = net_driver(net)
        if driver is None or driver[0] == "bterm":
            return driver
        inst = driver[1].getInst()
        if not is_transparent(inst):
            return driver
        net = signal_inputs(inst)[0].getNet()
    return None


def loads_through_buffers(net, parity=0, depth_limit=64):
    """Loads of a net through buffers and inverters: (iterm or bterm, inversion parity)."""
    found = []
    pending = [(net, parity, 0)]
    seen = set()
    while pending:
        current, current_parity, depth = pending.pop()
        if current is None or current.getId() in seen or depth > depth_limit:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append((bterm, current_parity))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_transparent(inst):
                for output in inst.getITerms():
                    if output.isOutputSignal():
                        pending.append((output.getNet(), current_parity ^ int(is_inverting(inst)), depth + 1))
            else:
                found.append((iterm, current_parity))
    return found


def is_flop(inst):
    return FLOP_PATTERN.match(inst.getMaster().getName()) is not None


def has_async_reset(inst):
    return any(mterm.getName() in ("SETN", "RESETN", "SET", "RESET") for mterm in inst.getMaster().getMTerms())

#!/usr/bin/env python3
# Run as: openroad -python -exit scripts/check_floorplan.py PLACED.odb CONFIG.mk
import fnmatch
import os
import re
import subprocess
import sys

import odb

# The target is the routed partition's (specification, Partition and die size). The clock tree, hold,
# scan and repair cells come after placement: in the first full pass the placed partition's cells and
# macros took 12,159 um2 (51.7% of its core) and the routed one's 13,124 um2 (55.8%), 1.079 times as
# much. The placed design is held to the target through that growth.
UTILIZATION_TARGET = 53.0
UTILIZATION_TOLERANCE = 3.0
PLACED_TO_ROUTED = 13124.0 / 12159.0
HALO_MIN_UM = 1.0
CHANNEL_MIN_UM = 10.0
CHAINS = 8
MEAN_HOP_MAX_UM = 10.0
# signals on M1 to M6, with M1 left to the cells' own pins if the flow starts at M2
ROUTING_LAYERS = ("M1", "M6")
SUPPLY_PIN_LAYER = "M6"

# port patterns, edge, span along the edge as fractions, and pin layer
PIN_TABLE = [
    (["hdr_*"], "west", (0.0, 0.5), "M4"),
    (["phv_*"], "east", (0.5, 1.0), "M4"),
    (["clk"], "north", (0.49, 0.51), "M5"),
    (["rst_n", "tbl_*", "scan_*"], "north", (0.0, 1.0), "M5"),
]

# channel groups from west to east, by instance name
CHANNELS = [
    ("front-end", ["*u_look_*", "*u_node*"]),
    ("loop", ["*u_bitmap_*", "*u_trans_*"]),
    ("extraction", ["*u_program*", "*u_extr_*"]),
]

faults = []


def fault(message):
    faults.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"ok   {message}")


def settings(config, names):
    """The configuration's values as make evaluates them."""
    script = "print:\n" + "".join(f"\t@echo '{name}=$({name})'\n" for name in names)
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", config, "-f", "-", "print"],
                            input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"check_floorplan: cannot read {config}: {result.stderr.strip()}")
    values = dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)
    missing = [name for name in names if not values.get(name, "").strip()]
    if missing:
        sys.exit(f"check_floorplan: {config} sets no {', '.join(missing)}")
    return {name: values[name].strip() for name in names}


def um(value):
    return value / micron


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, p) for p in patterns)


def layer_number(name):
    found = re.fullmatch(r"M(\d+)", name)
    if not found:
        sys.exit(f"check_floorplan: {name} is not a metal layer")
    return int(found.group(1))


def center(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def is_repeater(inst):
    return re.match(r"(BUF|INV|CKINV|HB)", inst.getMaster().getName()) is not None


def is_fill(master):
    return master.getType() == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP"))


def is_tap(master):
    return master.getType() == "CORE_WELLTAP"


def utilization(block, taps=True):
    """Cells and macros over the core area in percent, fill and decap cells left out."""
    area = block.getCoreArea()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_fill(master) or (is_tap(master) and not taps):
            continue
        used += master.getWidth() * master.getHeight()
    return 100.0 * used / (area.dx() * area.dy())


def check_utilization():
    placed = utilization(block)
    share = placed * PLACED_TO_ROUTED
    low, high = UTILIZATION_TARGET - UTILIZATION_TOLERANCE, UTILIZATION_TARGET + UTILIZATION_TOLERANCE
    text = (f"utilization {placed:.1f}% of the {um(core.dx()):.2f} x {um(core.dy()):.2f} um core placed, "
            f"{share:.1f}% when routed at the first pass's growth of {PLACED_TO_ROUTED:.3f}, target {low:g} to {high:g}%")
    (passed if low <= share <= high else fault)(text)


def check_halos(macros):
    for axis in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        value = float(config[axis])
        text = f"{axis} {value:g} um, at least {HALO_MIN_UM:g}"
        (passed if value >= HALO_MIN_UM else fault)(text)
    halo_x = int(round(float(config["MACRO_ROWS_HALO_X"]) * micron))
    halo_y = int(round(float(config["MACRO_ROWS_HALO_Y"]) * micron))
    intruders = []
    cells = [i for i in block.getInsts() if not i.getMaster().isBlock()]
    for macro in macros:
        box = macro.getBBox()
        for cell in cells:
            other = cell.getBBox()
            if (other.xMin() < box.xMax() + halo_x and other.xMax() > box.xMin() - halo_x
                    and other.yMin() < box.yMax() + halo_y and other.yMax() > box.yMin() - halo_y):
                intruders.append(f"{cell.getName()} in the halo of {macro.getName()}")
    if intruders:
        for intruder in intruders[:10]:
            fault(intruder)
        fault(f"{len(intruders)} cells inside macro halos")
    else:
        passed(f"no cell inside the halo of any of {len(macros)} macros")


def check_pins():
    die_box = block.getDieArea()
    width, height = die_box.dx(), die_box.dy()
    wrong = []
    counted = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        rule = next((r for r in PIN_TABLE if matches(name, r[0])), None)
        if rule is None:
            wrong.append(f"{name} is in no row of the pin table")
            continue
        _, edge, (low, high), layer = rule
        pins = bterm.getBPins()
        if not pins:
            wrong.append(f"{name} has no pin")
            continue
        for pin in pins:
            for box in pin.getBoxes():
                x, y = center(box)
                side = {"west": box.xMin() == die_box.xMin(), "east": box.xMax() == die_box.xMax(),
                        "north": box.yMax() == die_box.yMax(), "south": box.yMin() == die_box.yMin()}
                along = (y - die_box.yMin()) / height if edge in ("west", "east") else (x - die_box.xMin()) / width
                if not side[edge]:
                    wrong.append(f"{name} is not on the {edge} edge")
                elif not low <= along <= high:
                    wrong.append(f"{name} lies at {along:.3f} of the {edge} edge, outside {low:g} to {high:g}")
                if box.getTechLayer().getName() != layer:
                    wrong.append(f"{name} is on {box.getTechLayer().getName()}, not {layer}")
        counted += 1
    if wrong:
        for item in wrong[:20]:
            fault(item)
        fault(f"{len(wrong)} pin placement faults")
    else:
        passed(f"{counted} signal pins on their edges, spans and layers")


def pin_side(macro):
    """The side of the macro that holds its signal pins."""
    box = macro.getBBox()
    west = east = 0
    for iterm in macro.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = iterm.getBBox()
        if pins.xMin() <= box.xMin() + micron:
            west += 1
        elif pins.xMax() >= box.xMax() - micron:
            east += 1
        else:
            return None
    if west and not east:
        return "west"
    if east and not west:
        return "east"
    return None


def facing_gap(macro, macros):
    """The open span in front of the macro's pin edge, to the next macro or the core edge."""
    box = macro.getBBox()
    side = pin_side(macro)
    if side is None:
        return None, None
    overlapping = [m.getBBox() for m in macros
                   if m is not macro and m.getBBox().yMin() < box.yMax() and m.getBBox().yMax() > box.yMin()]
    if side == "west":
        limits = [b.xMax() for b in overlapping if b.xMax() <= box.xMin()]
        return side, (max(limits, default=core.xMin()), box.xMin())
    limits = [b.xMin() for b in overlapping if b.xMin() >= box.xMax()]
    return side, (box.xMax(), min(limits, default=core.xMax()))


def check_orientation(macros):
    spans = []
    for channel, patterns in CHANNELS:
        members = [m for m in macros if matches(m.getName(), patterns)]
        if not members:
            fault(f"no macro faces the {channel} channel")
            spans.append(None)
            continue
        low, high = core.xMin(), core.xMax()
        for macro in members:
            side, gap = facing_gap(macro, macros)
            if side is None:
                fault(f"{macro.getName()} has signal pins on more than one edge or none")
                continue
            low, high = max(low, gap[0]), min(high, gap[1])
        if high - low < CHANNEL_MIN_UM * micron:
            fault(f"the {len(members)} macros of the {channel} channel face no common channel of "
                  f"{CHANNEL_MIN_UM:g} um or more")
            spans.append(None)
        else:
            passed(f"{len(members)} macros face the {channel} channel, x {um(low):.2f} to {um(high):.2f} um")
            spans.append((low, high))
    placed = [s for s in spans if s]
    if len(placed) == len(CHANNELS) and any(a[1] > b[0] for a, b in zip(placed, placed[1:])):
        fault("the channels are not apart and in order from west to east")
    unassigned = [m.getName() for m in macros if not any(matches(m.getName(), p) for _, p in CHANNELS)]
    for name in unassigned:
        fault(f"{name} belongs to no channel")


def next_on_chain(net, inverted, end):
    """Follow a net through repeaters to the next SI pin or the chain's port; returns (iterm or bterm, inversions)."""
    found = []
    stack = [(net, inverted)]
    while stack:
        current, flips = stack.pop()
        for bterm in current.getBTerms():
            if bterm.getName() == end:
                found.append((bterm, flips))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                found.append((iterm, flips))
            elif is_repeater(inst):
                out = next(i for i in inst.getITerms() if i.isOutputSignal())
                if out.getNet():
                    stack.append((out.getNet(), flips + inst.getMaster().getName().startswith(("INV", "CKINV"))))
    return found


def check_scan():
    flops = [i for i in block.getInsts() if i.getMaster().findMTerm("SI") and i.getMaster().findMTerm("SE")]
    if not flops:
        fault("no scan flop in the design")
        return
    unstitched = [f for f in flops if f.findITerm("SI").getNet() is None]
    if unstitched:
        fault(f"{len(unstitched)} of {len(flops)} scan flops are not stitched")
        return
    on_chain = set()
    hops = []
    for chain in range(CHAINS):
        start = block.findBTerm(f"scan_in[{chain}]")
        end = block.findBTerm(f"scan_out[{chain}]")
        if start is None or end is None or start.getNet() is None:
            fault(f"chain {chain} has no scan_in or scan_out port")
            continue
        position = center(start.getBBox())
        net, flips, count = start.getNet(), 0, 0
        while True:
            found = next_on_chain(net, flips, end.getName())
            if len(found) != 1:
                places = ", ".join(t.getName() if isinstance(t, odb.dbBTerm) else t.getInst().getName() for t, _ in found)
                fault(f"chain {chain} branches or breaks after {count} flops ({places or 'no successor'})")
                break
            target, flips = found[0]
            if isinstance(target, odb.dbBTerm):
                if (count + flips) % 2:
                    fault(f"chain {chain} inverts its data ({count} flops, {flips} inverters)")
                else:
                    hops.append(abs(center(target.getBBox())[0] - position[0]) + abs(center(target.getBBox())[1] - position[1]))
                    passed(f"chain {chain}: {count} flops from scan_in[{chain}] to scan_out[{chain}], uninverted")
                break
            flop = target.getInst()
            if flop.getName() in on_chain:
                fault(f"chain {chain} passes {flop.getName()} twice")
                break
            on_chain.add(flop.getName())
            here = center(flop.getBBox())
            hops.append(abs(here[0] - position[0]) + abs(here[1] - position[1]))
            position = here
            count += 1
            net = flop.findITerm("QN").getNet()
            if net is None:
                fault(f"chain {chain} stops at {flop.getName()}, whose QN is open")
                break
    missing = len(flops) - len(on_chain)
    if missing:
        fault(f"{missing} of {len(flops)} scan flops are on none of the {CHAINS} chains")
    else:
        passed(f"all {len(flops)} scan flops are on the {CHAINS} chains")
    if hops:
        mean = um(sum(hops) / len(hops))
        text = f"mean scan hop {mean:.2f} um, longest {um(max(hops)):.1f} um, at most {MEAN_HOP_MAX_UM:g} um mean"
        (passed if mean <= MEAN_HOP_MAX_UM else fault)(text)


def check_layers():
    low, high = config["MIN_ROUTING_LAYER"], config["MAX_ROUTING_LAYER"]
    text = f"signal routing {low} to {high}, expected up to {ROUTING_LAYERS[1]} from {ROUTING_LAYERS[0]} or M2"
    good = high == ROUTING_LAYERS[1] and layer_number(low) in (layer_number(ROUTING_LAYERS[0]), 2)
    (passed if good else fault)(text)
    top = layer_number(ROUTING_LAYERS[1])
    above = []
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    if layer != SUPPLY_PIN_LAYER:
                        above.append(f"supply pin {bterm.getName()} on {layer}, not {SUPPLY_PIN_LAYER}")
                elif layer_number(layer) > top:
                    above.append(f"pin {bterm.getName()} on {layer}")
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING" and layer_number(layer.getName()) > top:
                    above.append(f"{net.getName()} strap on {layer.getName()}")
                    break
    supply = [b for b in block.getBTerms() if b.getSigType() in ("POWER", "GROUND")]
    if not supply:
        above.append("no supply pins")
    if above:
        for item in sorted(set(above))[:10]:
            fault(item)
    else:
        passed(f"pins and straps at or below {ROUTING_LAYERS[1]}, supply pins on {SUPPLY_PIN_LAYER}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python -exit scripts/check_floorplan.py PLACED.odb CONFIG.mk")
    odb_path, config_path = sys.argv[1:]
    for path in (odb_path, config_path):
        if not os.path.isfile(path):
            sys.exit(f"check_floorplan: {path} does not exist")

    config = settings(config_path, ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"])
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    if not macros:
        sys.exit("check_floorplan: the design has no macros")

    check_utilization()
    check_halos(macros)
    check_pins()
    check_orientation(macros)
    check_scan()
    check_layers()

    if faults:
        print(f"check_floorplan: FAIL, {len(faults)} faults in {odb_path} with {config_path}")
        sys.exit(1)
    print(f"check_floorplan: PASS, {odb_path} with {config_path}")

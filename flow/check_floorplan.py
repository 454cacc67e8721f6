# Floorplan and scan check

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    sys.exit("check_floorplan: run this script with openroad -python")

# Floorplan and scan targets
# Utilization is cell area over core area in a tile, and cell and SRAM area
# over the hub at the top, both taken at the floorplan.
UTILIZATION_PCT = {"tile": 58.0, "top": 52.0}
UTILIZATION_TOLERANCE_PCT = 2.0
ASPECT_RANGE = (1.75, 2.25)
KEEP_OUT_UM = 60.0
CHANNEL_MAX_UM = 12.0
SLVT_MAX_PCT = 28.0
SLVT_SUFFIX = "_ASAP7_75t_SL"
MAX_ROUTING_LAYER = {"tile": "M6", "top": "M7"}
MAX_SUPPLY_LAYER = {"tile": "M6", "top": "M9"}
TILE_PIN_EDGE = "south"
TILE_MASTER = "kgre_tile"
TILE_ORIENTATION_BY_ROW = {1: "R0", 2: "MX", 3: "R0", 4: "MX"}
CHAINS = {"tile": 2, "top": 17}
UNSCANNED_FLOPS = []

FLOP_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)")

LEVEL = ""
results = []
listed = []
pending_keys = set()


def read_pending(path):
    keys = set()
    if os.path.exists(path):
        with open(path) as pending:
            for line in pending:
                fields = line.split()
                if fields and not fields[0].startswith("#"):
                    keys.add(fields[0])
    return keys


def report(name, passed, text):
    key = f"{LEVEL}_floorplan_{name.replace(' ', '_')}"
    if not passed and key in pending_keys:
        listed.append(key)
        print(f"FAIL  {name}: {text} (listed as {key} in signoff/pending)", flush=True)
        return
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}", flush=True)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            name, found, value = line.partition(":")
            if found:
                settings[name.strip()] = value.strip()
    return settings


def load(lefs, def_file):
    database = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(database, lef)
    chip = odb.read_def(database.getTech(), def_file)
    if chip is None:
        sys.exit(f"check_floorplan: {def_file} could not be read")
    return chip.getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def overlaps(first, second):
    return (first[0] < second[2] and second[0] < first[2]
            and first[1] < second[3] and second[1] < first[3])


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def pin_boxes(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            yield box


def signal_terms(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def port_edge(block, bterm):
    die = block.getDieArea()
    edges = set()
    for box in pin_boxes(bterm):
        if box.xMin() <= die.xMin():
            edges.add("west")
        if box.xMax() >= die.xMax():
            edges.add("east")
        if box.yMin() <= die.yMin():
            edges.add("south")
        if box.yMax() >= die.yMax():
            edges.add("north")
    if len(edges) == 1:
        return edges.pop()
    return "corner" if edges else "inside"


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def instance_area(block, inst):
    master = inst.getMaster()
    return um(block, master.getWidth()) * um(block, master.getHeight())


def is_standard_cell(inst):
    master = inst.getMaster()
    return not master.isBlock() and not PHYSICAL_MASTER.match(master.getName())


def hub_box(settings):
    margin = float(settings["EDGE_MARGIN"])
    tile_width = float(settings["TILE_WIDTH"])
    tile_height = float(settings["TILE_HEIGHT"])
    channel_x = float(settings["CHANNEL_X"])
    channel_y = float(settings["CHANNEL_Y"])
    x1 = margin + 2 * (tile_width + channel_x)
    return (x1, margin, x1 + float(settings["HUB_WIDTH"]), margin + 3 * tile_height + 2 * channel_y)


def check_outline(level, block, settings):
    die = block.getDieArea()
    core = block.getCoreArea()
    die_um = [round(um(block, value), 3) for value in corners(die)]
    core_um = [round(um(block, value), 3) for value in corners(core)]
    die_set = [round(float(value), 3) for value in settings["DIE_AREA"].split()]
    core_set = [round(float(value), 3) for value in settings["CORE_AREA"].split()]
    width = die_um[2] - die_um[0]
    height = die_um[3] - die_um[1]
    aspect = width / height
    passed = die_um == die_set and core_um == core_set
    text = f"die {width:.3f} x {height:.3f} um ({aspect:.2f}:1)"
    if level == "top":
        passed = passed and ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]
        text += f", about 2:1 means {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}"
    if die_um != die_set or core_um != core_set:
        text += f"; the settings give die {die_set} and core {core_set}, the layout {die_um} and {core_um}"
    else:
        text += ", die and core as the settings give"
    report("outline", passed, text)


def check_utilization(level, floorplan, placed, settings):
    def figures(block):
        cells = sum(instance_area(block, inst) for inst in block.getInsts() if is_standard_cell(inst))
        if level == "tile":
            core = block.getCoreArea()
            return cells, um(block, core.dx()) * um(block, core.dy())
        srams = sum(instance_area(block, inst) for inst in block.getInsts()
                    if inst.getMaster().isBlock() and inst.getMaster().getName() != TILE_MASTER)
        x1, y1, x2, y2 = hub_box(settings)
        return cells + srams, (x2 - x1) * (y2 - y1)

    area, base = figures(floorplan)
    share = 100.0 * area / base
    placed_area, placed_base = figures(placed)
    target = UTILIZATION_PCT[level]
    what = "cells over the core" if level == "tile" else "cells and SRAMs over the hub"
    report("utilization", abs(share - target) <= UTILIZATION_TOLERANCE_PCT,
           f"{share:.1f}% {what} at the floorplan ({area:.0f} of {base:.0f} um2), target {target:.0f}% "
           f"within {UTILIZATION_TOLERANCE_PCT:.0f} points; {100.0 * placed_area / placed_base:.1f}% once placed")


def keep_out_region(block):
    die = block.getDieArea()
    size = round(block.getDbUnitsPerMicron() * KEEP_OUT_UM)
    return (die.xMax() - size, die.yMax() - size, die.xMax(), die.yMax())


def wire_shapes(wire):
    path_iterator = odb.dbWirePathItr()
    path_iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while path_iterator.getNextPath(path):
        while path_iterator.getNextShape(shape):
            yield corners(shape.shape)


def measure_keep_out(block):
    region = keep_out_region(block)
    found = {}
    found["cells or macros"] = [inst.getName() for inst in block.getInsts()
                                if overlaps(corners(inst.getBBox()), region)]
    found["rows"] = [row.getName() for row in block.getRows() if overlaps(corners(row.getBBox()), region)]
    found["pins"] = [bterm.getName() for bterm in block.getBTerms()
                     if any(overlaps(corners(box), region) for box in pin_boxes(bterm))]
    found["supply shapes"] = []
    found["signal wires"] = []

    # Look at routed nets shape by shape
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if overlaps(corners(box), region):
                    found["supply shapes"].append(net.getName())
        wire = net.getWire()
        if wire is not None and any(overlaps(shape, region) for shape in wire_shapes(wire)):
            found["signal wires"].append(net.getName())
    found["fills"] = [str(corners(fill.getRect())) for fill in block.getFills()
                      if overlaps(corners(fill.getRect()), region)]

    blocked = any(covers(corners(blockage.getBBox()), region) for blockage in block.getBlockages())
    tech_layers = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() in ("ROUTING", "CUT")]
    obstructed = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
                  if covers(corners(obstruction.getBBox()), region)}
    missing = [layer for layer in tech_layers if layer not in obstructed]
    return found, blocked, tech_layers, missing


def keep_out_text(found, blocked, tech_layers, missing):
    text = ", ".join(f"{len(names)} {kind}" for kind, names in found.items())
    text += (f"; placement blockage {'present' if blocked else 'MISSING'}, "
             f"obstructions on {len(tech_layers) - len(missing)} of {len(tech_layers)} routing and cut layers")
    examples = [name for names in found.values() for name in names] + missing
    if examples:
        text += f"; for example {examples[:5]}"
    return text


def check_keep_out(block, settings):
    keep_out = float(settings["KEEP_OUT"])
    found, blocked, tech_layers, missing = measure_keep_out(block)
    passed = keep_out == KEEP_OUT_UM and not any(found.values()) and blocked and not missing
    text = (f"{KEEP_OUT_UM:.0f} x {KEEP_OUT_UM:.0f} um at the northeast corner (setting {keep_out:g} um): "
            + keep_out_text(found, blocked, tech_layers, missing))
    report("keep-out", passed, text)


def check_pin_sides(level, block, spec):
    die = block.getDieArea()
    terms = signal_terms(block)
    wrong = []
    counts = {}
    if level == "tile":
        for bterm in terms:
            edge = port_edge(block, bterm)
            counts[edge] = counts.get(edge, 0) + 1
            if edge != TILE_PIN_EDGE:
                wrong.append(f"{bterm.getName()} ({edge})")
        text = f"{len(terms)} pins, " + ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items()))
        text += f"; the floorplan puts every pin on the {TILE_PIN_EDGE} edge"
    else:
        edges = read_port_edges(spec)
        keep_out_floor = die.yMax() - round(block.getDbUnitsPerMicron() * KEEP_OUT_UM)
        for bterm in terms:
            edge = port_edge(block, bterm)
            counts[edge] = counts.get(edge, 0) + 1
            expected = edges.get(base_name(bterm.getName()))
            if expected is None:
                wrong.append(f"{bterm.getName()} (not in the port table)")
            elif edge != expected:
                wrong.append(f"{bterm.getName()} ({edge}, not {expected})")
            elif edge == "east" and any(box.yMax() > keep_out_floor for box in pin_boxes(bterm)):
                wrong.append(f"{bterm.getName()} (east beside the keep-out)")
        missing = sorted(set(edges) - {base_name(bterm.getName()) for bterm in terms})
        wrong += [f"{name} (no pin)" for name in missing]
        text = f"{len(terms)} ports, " + ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items()))
        text += f", against the {len(edges)} rows of the port table; east ports below the keep-out"
    if wrong:
        text += f"; {len(wrong)} wrong, for example {wrong[:5]}"
    report("pin sides", not wrong, text)


def read_port_edges(spec):
    edges = {}
    in_table = False
    with open(spec) as handle:
        for line in handle:
            if line.startswith("Ports of kgre_top"):
                in_table = True
            elif in_table and re.match(r"^[A-Z][a-z].*$", line) and not line.startswith("Port "):
                if edges:
                    break
            match = re.match(r"^(\w+)\s+\d+\s+(?:in|out|inout)\s+(North|South|East|West)\s", line)
            if in_table and match:
                edges[match.group(1)] = match.group(2).lower()
    if not edges:
        sys.exit(f"check_floorplan: no port table in {spec}")
    return edges


def pin_side(inst):
    box = inst.getBBox()
    centre_x = (box.xMin() + box.xMax()) / 2
    centre_y = (box.yMin() + box.yMax()) / 2
    pins = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL" and iterm.getNet() is not None]
    if not pins:
        return None, None
    pin_x = sum((pin.xMin() + pin.xMax()) / 2 for pin in pins) / len(pins) - centre_x
    pin_y = sum((pin.yMin() + pin.yMax()) / 2 for pin in pins) / len(pins) - centre_y
    if abs(pin_x) / (box.xMax() - box.xMin()) >= abs(pin_y) / (box.yMax() - box.yMin()):
        side = "east" if pin_x > 0 else "west"
    else:
        side = "north" if pin_y > 0 else "south"
    return side, pins


def check_macros(block):
    tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == TILE_MASTER]
    srams = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getMaster().getName() != TILE_MASTER]
    wrong = []

    # Rows of tiles from the north
    row_levels = sorted({inst.getBBox().yMin() for inst in tiles}, reverse=True)
    by_row = {}
    for inst in tiles:
        row = row_levels.index(inst.getBBox().yMin()) + 1
        orientation = inst.getOrient()
        by_row.setdefault(row, []).append(orientation)
        if TILE_ORIENTATION_BY_ROW.get(row) != orientation:
            wrong.append(f"{inst.getName()} in row {row} is {orientation}")
    rows = "; ".join(f"row {row} " + ", ".join(sorted(set(orients))) + f" x{len(orients)}"
                     for row, orients in sorted(by_row.items()))
    if len(row_levels) != len(TILE_ORIENTATION_BY_ROW):
        wrong.append(f"{len(row_levels)} rows of tiles")

    # SRAM pins facing the cells they connect to
    faces = []
    for inst in srams:
        side, _ = pin_side(inst)
        box = inst.getBBox()
        centre_x = (box.xMin() + box.xMax()) / 2
        centre_y = (box.yMin() + box.yMax()) / 2
        xs, ys = [], []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.getSigType() != "SIGNAL" or net is None:
                continue
            for other in net.getITerms():
                other_inst = other.getInst()
                if other_inst.getMaster().isBlock():
                    continue
                other_box = other_inst.getBBox()
                xs.append((other_box.xMin() + other_box.xMax()) / 2)
                ys.append((other_box.yMin() + other_box.yMax()) / 2)
        if side is None or not xs:
            wrong.append(f"{inst.getName()} has no connected pins")
            continue
        logic_x = sum(xs) / len(xs) - centre_x
        logic_y = sum(ys) / len(ys) - centre_y
        facing = {"east": logic_x > 0, "west": logic_x < 0, "north": logic_y > 0, "south": logic_y < 0}[side]
        faces.append(f"{inst.getOrient()} {side}")
        if not facing:
            wrong.append(f"{inst.getName()} ({inst.getOrient()}) has its pins {side}, away from its cells")
    text = f"{len(tiles)} tiles: {rows}; {len(srams)} SRAMs, pins toward their cells ({', '.join(faces)})"
    if wrong:
        text += f"; {len(wrong)} wrong, for example {wrong[:4]}"
    report("macro orientation", not wrong, text)


# Gap from a box to one east or north of it that faces it
def facing_gap(first, second):
    if first[1] < second[3] and second[1] < first[3] and second[0] >= first[2]:
        return (first[2], max(first[1], second[1]), second[0], min(first[3], second[3])), "across"
    if first[0] < second[2] and second[0] < first[2] and second[1] >= first[3]:
        return (max(first[0], second[0]), first[3], min(first[2], second[2]), second[1]), "up"
    return None, None


def gap_width(gap, direction, scale):
    return ((gap[2] - gap[0]) if direction == "across" else (gap[3] - gap[1])) / scale


def measure_channels(block, settings):
    # A channel is the clear strip between a tile and a tile or the hub that
    # faces it across one edge. Gaps with another block inside them are no
    # channels, and neither is the corner beside the keep-out, which only
    # measure_corner reports.
    scale = block.getDbUnitsPerMicron()
    tiles = [corners(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().getName() == TILE_MASTER]
    hub = tuple(round(value * scale) for value in hub_box(settings))
    blocks = [(box, "tile") for box in tiles] + [(hub, "hub")]
    widest = {"across": (0.0, None), "up": (0.0, None), "hub": (0.0, None)}
    for first, first_kind in blocks:
        for second, second_kind in blocks:
            if first == second or first_kind == second_kind == "hub":
                continue
            gap, direction = facing_gap(first, second)
            if gap is None or any(overlaps(gap, other) for other, _ in blocks):
                continue
            width = gap_width(gap, direction, scale)
            kind = "hub" if "hub" in (first_kind, second_kind) else direction
            tile = first if first_kind == "tile" else second
            if width > widest[kind][0]:
                widest[kind] = (width, (round(tile[0] / scale, 3), round(tile[1] / scale, 3)))
    return widest, len(tiles)


def measure_corner(block):
    # The open area west of and below the keep-out faces no block across it, so
    # it is reported here but not held to the channel limit.
    scale = block.getDbUnitsPerMicron()
    region = keep_out_region(block)
    tiles = [corners(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().getName() == TILE_MASTER]
    gaps = []
    for tile in tiles:
        gap, direction = facing_gap(tile, region)
        if gap is None or any(overlaps(gap, other) for other in tiles):
            continue
        width = gap_width(gap, direction, scale)
        side = "west" if direction == "across" else "south"
        gaps.append(f"{width:.3f} um {side} of it from the tile at "
                    f"({round(tile[0] / scale, 3)}, {round(tile[1] / scale, 3)})")
    return "; ".join(gaps) if gaps else "no tile faces it"


def channels_text(widest):
    labels = (("across", "between tiles side by side"), ("up", "between tiles one above the other"),
              ("hub", "between a tile and the hub"))
    return ", ".join(f"{label} {widest[kind][0]:.3f} um (tile at {widest[kind][1]})" for kind, label in labels)


def check_channels(block, settings):
    widest, tiles = measure_channels(block, settings)
    settings_width = max(float(settings["CHANNEL_X"]), float(settings["CHANNEL_Y"]))
    passed = (tiles > 1 and all(origin is not None and width <= CHANNEL_MAX_UM for width, origin in widest.values())
              and settings_width <= CHANNEL_MAX_UM)
    text = (f"widest {channels_text(widest)}; settings {settings['CHANNEL_X']} and "
            f"{settings['CHANNEL_Y']} um; limit {CHANNEL_MAX_UM:.0f} um")
    report("channels", passed, text)
    print(f"NOTE  keep-out corner, not a channel: {measure_corner(block)}", flush=True)


def layer_level(tech, name):
    layer = tech.findLayer(name)
    return layer.getRoutingLevel() if layer is not None else None


def check_layers(level, block, settings):
    tech = block.getTech()
    highest = settings["MAX_ROUTING_LAYER"]
    lowest = settings["MIN_ROUTING_LAYER"]
    top_level = layer_level(tech, MAX_ROUTING_LAYER[level])
    supply_level = layer_level(tech, MAX_SUPPLY_LAYER[level])
    wrong = []
    if highest != MAX_ROUTING_LAYER[level]:
        wrong.append(f"the flow routes up to {highest}")
    for bterm in signal_terms(block):
        for box in pin_boxes(bterm):
            pin_level = box.getTechLayer().getRoutingLevel()
            if not layer_level(tech, lowest) <= pin_level <= top_level:
                wrong.append(f"pin {bterm.getName()} on {box.getTechLayer().getName()}")
    supply_layers = set()
    signal_layers = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layers = [box.getTechLayer()]
                via = box.getTechVia() or box.getBlockVia()
                if via is not None:
                    layers = [via.getBottomLayer(), via.getTopLayer()]
                for layer in layers:
                    if layer is None:
                        continue
                    supply_layers.add(layer.getName())
                    if layer.getRoutingLevel() > supply_level:
                        wrong.append(f"supply metal on {layer.getName()}")
        wire = net.getWire()
        if wire is not None and not net.isSpecial():
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while decoder.next() != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > 0:
                    signal_layers.add(layer.getName())
                    if layer.getRoutingLevel() > top_level:
                        wrong.append(f"net {net.getName()} on {layer.getName()}")
    text = (f"the flow routes {lowest} to {highest} (the plan: up to {MAX_ROUTING_LAYER[level]}); "
            f"supply metal on {', '.join(sorted(supply_layers, key=lambda name: layer_level(tech, name) or 0)) or 'none'}; "
            f"signal wires on {', '.join(sorted(signal_layers)) or 'none yet'}")
    if level == "top":
        used = set()
        for master in {inst.getMaster() for inst in block.getInsts() if inst.getMaster().getName() == TILE_MASTER}:
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    for box in mpin.getGeometry():
                        if box.getTechLayer() is not None:
                            used.add(box.getTechLayer())
            for box in master.getObstructions():
                if box.getTechLayer() is not None:
                    used.add(box.getTechLayer())
        tile_top = max((layer.getRoutingLevel() for layer in used), default=0)
        if tile_top > layer_level(tech, MAX_ROUTING_LAYER["tile"]):
            wrong.append(f"the tile's abstract reaches routing level {tile_top}")
        text += f"; the tile's abstract reaches M{tile_top}"
    if wrong:
        text += f"; {len(wrong)} wrong, for example {wrong[:5]}"
    report("routing layers", not wrong, text)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def through_buffers(net, limit=64):
    inversions = 0
    for _ in range(limit):
        if net is None:
            return None, None, inversions
        for bterm in net.getBTerms():
            return "port", bterm, inversions
        source = driver(net)
        if source is None:
            return None, None, inversions
        master = source.getInst().getMaster().getName()
        if not master.startswith(("BUF", "INV", "CKINV", "HB")):
            return "pin", source, inversions
        if master.startswith(("INV", "CKINV")):
            inversions += 1
        inputs = [iterm for iterm in source.getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return None, None, inversions


def check_scan(level, block):
    flops = [inst for inst in block.getInsts() if FLOP_MASTER.match(inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops
             if inst.getMaster().findMTerm("SI") is None and inst.getName() not in UNSCANNED_FLOPS]
    scan = [inst for inst in flops if inst.getMaster().findMTerm("SI") is not None]
    enable = block.findBTerm("scan_en")
    not_enabled = []
    for inst in scan:
        kind, source, inversions = through_buffers(inst.findITerm("SE").getNet())
        if kind != "port" or source != enable or inversions % 2:
            not_enabled.append(inst.getName())
    text = (f"{len(scan)} of {len(flops)} flops are scan flops ({len(UNSCANNED_FLOPS)} kept out by the plan), "
            f"{len(scan) - len(not_enabled)} with SE on scan_en")
    if plain or not_enabled:
        text += f"; for example {(plain + not_enabled)[:5]}"
    report("scan flops", not plain and not not_enabled and len(flops) > 0, text)

    # Chains, once stitched
    driven = [inst for inst in scan if inst.findITerm("SI").getNet() is not None]
    if not driven:
        print(f"NOTE  scan chains: none stitched yet ({len(scan)} SI pins open), "
              f"so the count of {CHAINS[level]} is not judged until the chains exist", flush=True)
        return
    # A top chain passes through its tile: from the tile's last scan output it
    # goes on at the tile's first scan input, since the tile's own two chains
    # are joined inside it.
    heads = {}
    broken = []
    for inst in scan:
        net = inst.findITerm("SI").getNet()
        for _ in range(len(scan) + 1):
            kind, source, _ = through_buffers(net)
            if kind == "port":
                heads[inst.getName()] = source.getName()
                break
            if kind == "pin" and source.getInst().getMaster().isBlock() \
                    and source.getMTerm().getName() == "scan_out[1]":
                net = source.getInst().findITerm("scan_in[0]").getNet()
                continue
            if kind != "pin" or source.getInst().findITerm("SI") is None:
                broken.append(inst.getName())
                break
            net = source.getInst().findITerm("SI").getNet()
        else:
            broken.append(inst.getName())
    chains = sorted(set(heads.values()))
    text = f"{len(chains)} chains from {', '.join(chains[:4])}{' ...' if len(chains) > 4 else ''}, {len(broken)} flops off every chain"
    if broken:
        text += f", for example {broken[:5]}"
    report("scan chains", len(chains) == CHAINS[level] and not broken, text + f"; the plan has {CHAINS[level]}")


def figure(key, name, value, limit, passed, text):
    print(f"{name} {value} {limit} {'pass' if passed else 'fail'}", flush=True)
    if not passed and key in pending_keys:
        listed.append(key)
        text += f" (listed as {key} in signoff/pending)"
    else:
        results.append(passed)
    print(f"  {text}", flush=True)


def standard_cells(block):
    return [inst for inst in block.getInsts() if is_standard_cell(inst)]


def final_utilization(level, block, settings, hub_file):
    cells = sum(instance_area(block, inst) for inst in standard_cells(block))
    start = UTILIZATION_PCT[level]
    floor = start - UTILIZATION_TOLERANCE_PCT
    if level == "tile":
        core = block.getCoreArea()
        base = um(block, core.dx()) * um(block, core.dy())
        x1, y1, x2, y2 = (float(value) for value in settings["CORE_AREA"].split())
        planned = (x2 - x1) * (y2 - y1)
        area = cells
        what = f"{cells:.0f} um2 of cells over the core"
        source = "CORE_AREA of the settings"
    else:
        srams = sum(instance_area(block, inst) for inst in block.getInsts()
                    if inst.getMaster().isBlock() and inst.getMaster().getName() != TILE_MASTER)
        x1, y1, x2, y2 = hub_box(settings)
        base = (x2 - x1) * (y2 - y1)
        planned = base
        source = "the slot grid of the settings"
        if hub_file:
            with open(hub_file) as handle:
                hx1, hy1, hx2, hy2 = (float(value) for value in handle.read().split())
            planned = (hx2 - hx1) * (hy2 - hy1)
            source = f"the hub box that the floorplan wrote ({hub_file})"
        area = cells + srams
        what = f"{cells:.0f} um2 of cells and {srams:.0f} um2 of SRAMs over the hub"

    # Judge the base against the floorplan, and the figure against a floor only
    # Repair and the clock tree add cells after the floorplan, so the final figure
    # lies above the starting one by design; below it, cells were lost.
    share = 100.0 * area / base
    figure(f"{level}_layout_utilization", f"{level}_utilization_pct", f"{share:.1f}", f">={floor:.1f}",
           share >= floor,
           f"{what} ({base:.0f} um2); the floorplan starts at {start:.0f}%, and only a figure under "
           f"{floor:.0f}% fails")
    figure(f"{level}_layout_utilization", f"{level}_utilization_base_um2", f"{base:.1f}", f"={planned:.1f}",
           abs(base - planned) < 0.01,
           f"the area that utilization divides by, against {source}")


def measure_slvt(block):
    cells = standard_cells(block)
    slvt = [inst for inst in cells if inst.getMaster().getName().endswith(SLVT_SUFFIX)]
    area = sum(instance_area(block, inst) for inst in cells)
    slvt_area = sum(instance_area(block, inst) for inst in slvt)
    share = 100.0 * len(slvt) / max(len(cells), 1)
    text = (f"{len(slvt)} of {len(cells)} standard cells are SLVT ({100.0 * slvt_area / max(area, 1e-9):.1f}% "
            f"of their area); taps, fill and decap are left out")
    return share, len(cells), text


def check_slvt(block):
    share, cells, text = measure_slvt(block)
    report("slvt share", cells > 0 and share <= SLVT_MAX_PCT, f"{share:.1f}%, at most {SLVT_MAX_PCT:.0f}%; {text}")


def final_slvt(level, block):
    share, cells, text = measure_slvt(block)
    if level == "top":
        tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == TILE_MASTER]
        text += f"; the {len(tiles)} tiles are instances of the one tile that its own check counts"
    figure(f"{level}_layout_slvt_share", f"{level}_slvt_share_pct", f"{share:.1f}", f"<={SLVT_MAX_PCT:.1f}",
           cells > 0 and share <= SLVT_MAX_PCT, text)


def final_channels(block, settings):
    widest, tiles = measure_channels(block, settings)
    for kind, label in (("across", "between tiles side by side"), ("up", "between tiles one above the other"),
                        ("hub", "between a tile and the hub")):
        width, origin = widest[kind]
        figure("top_layout_channels", f"top_channel_{kind}_um", f"{width:.3f}", f"<={CHANNEL_MAX_UM:.1f}",
               tiles > 1 and origin is not None and width <= CHANNEL_MAX_UM,
               f"widest plain channel {label} among {tiles} tiles, beside the tile at {origin} um")
    print(f"  keep-out corner, not a channel: {measure_corner(block)}", flush=True)


def final_keep_out(block):
    # The flow deletes the routing obstructions before it writes the final DEF, so
    # only what lies in the corner is judged here, and the obstructions on the placed design.
    found, blocked, tech_layers, missing = measure_keep_out(block)
    shapes = sum(len(names) for names in found.values())
    examples = [name for names in found.values() for name in names]
    figure("top_layout_keep_out", "top_keep_out_def_objects", str(shapes), "=0", shapes == 0,
           f"{KEEP_OUT_UM:.0f} x {KEEP_OUT_UM:.0f} um at the northeast corner: "
           + ", ".join(f"{len(names)} {kind}" for kind, names in found.items())
           + (f", for example {examples[:5]}" if examples else "")
           + f"; placement blockage {'present' if blocked else 'absent'}, routing obstructions on "
           f"{len(tech_layers) - len(missing)} of {len(tech_layers)} layers, not judged")


def check_final(level, block, settings, hub_file):
    final_utilization(level, block, settings, hub_file)
    final_slvt(level, block)
    if level == "top":
        final_channels(block, settings)
        final_keep_out(block)


def main():
    parser = argparse.ArgumentParser(description="hold a placed or finished level to the floorplan and scan targets")
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--settings", required=True, help="the flow's settings, as NAME: VALUE lines")
    parser.add_argument("--floorplan", help="DEF of the floorplan, with --placed")
    parser.add_argument("--placed", help="DEF of the placed design")
    parser.add_argument("--final", help="DEF of the finished design, checked for the layout targets alone")
    parser.add_argument("--hub-box", help="hub box that the top's floorplan wrote, with --final")
    parser.add_argument("--spec", help="specification with the top's port table")
    args = parser.parse_args()
    if bool(args.placed) == bool(args.final) or (args.placed and not args.floorplan):
        parser.error("give either --floorplan and --placed, or --final")

    # Take misses that the pending list names as listed, not as failures
    global LEVEL, pending_keys
    LEVEL = args.level
    pending_keys = read_pending(os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "signoff", "pending"))

    # Fail on a missing input before anything is read
    inputs = [args.settings] + [path for path in (args.floorplan, args.placed, args.final, args.hub_box) if path]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        print(f"check_floorplan: missing input {', '.join(missing)}", flush=True)
        return 1
    settings = read_settings(args.settings)
    lefs = [settings["TECH_LEF"]] + settings["SC_LEF"].split() + settings.get("ADDITIONAL_LEFS", "").split()

    if args.final:
        print(f"check_floorplan: finished {args.level} from {args.final}", flush=True)
        check_final(args.level, load(lefs, args.final), settings, args.hub_box)
    else:
        print(f"check_floorplan: {args.level} from {args.placed}", flush=True)
        floorplan = load(lefs, args.floorplan)
        placed = load(lefs, args.placed)
        check_outline(args.level, placed, settings)
        check_utilization(args.level, floorplan, placed, settings)
        check_slvt(placed)
        if args.level == "top":
            check_keep_out(placed, settings)
        check_pin_sides(args.level, placed, args.spec)
        if args.level == "top":
            check_macros(placed)
            check_channels(placed, settings)
        check_layers(args.level, placed, settings)
        check_scan(args.level, placed)

    failed = results.count(False)
    print(f"check_floorplan: {len(results) - failed} of {len(results)} checks pass, {len(listed)} listed misses", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

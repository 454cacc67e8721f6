# Keep-out check of the merged GDS

import argparse
import os
import re
import sys

try:
    import klayout.db as db
except ImportError:
    sys.exit("check_keep_out: run this script with a Python that has the klayout module")

KEEP_OUT_UM = 60.0
KEY = "top_layout_keep_out_gds"
OUTLINE_LAYER_NAME = "DIEAREA"

results = []
listed = []


def read_pending(path):
    keys = set()
    if os.path.exists(path):
        with open(path) as pending:
            for line in pending:
                fields = line.split()
                if fields and not fields[0].startswith("#"):
                    keys.add(fields[0])
    return keys


def figure(pending_keys, name, value, limit, passed, text):
    print(f"{name} {value} {limit} {'pass' if passed else 'fail'}", flush=True)
    if not passed and KEY in pending_keys:
        listed.append(KEY)
        text += f" (listed as {KEY} in signoff/pending)"
    else:
        results.append(passed)
    print(f"  {text}", flush=True)


def read_def_header(def_file, masters):
    units = None
    points = []
    counts = {master: 0 for master in masters}
    component = re.compile(r"^\s*-\s+\S+\s+(\S+)")
    with open(def_file) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
            if not points and line.lstrip().startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            match = component.match(line)
            if match and match.group(1) in counts:
                counts[match.group(1)] += 1
    if units is None or len(points) < 2:
        return None, counts
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return tuple(value / units for value in (min(xs), min(ys), max(xs), max(ys))), counts


def read_layer_names(technology):
    # The kit's KLayout technology maps each LEF layer and purpose to a GDS layer
    names = {}
    with open(technology) as handle:
        text = handle.read()
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    return names


def to_box(layout, box_um):
    return db.Box(*(round(value / layout.dbu) for value in box_um))


def main():
    parser = argparse.ArgumentParser(description="find anything in the keep-out of a GDS, on every layer")
    parser.add_argument("--gds", required=True, help="merged GDS of the top")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout, for the die")
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology, for the layer names")
    parser.add_argument("--top", default="kgre_top")
    parser.add_argument("--included", action="append", default=[],
                        help="a hardened block whose GDS the top must hold")
    args = parser.parse_args()
    pending_keys = read_pending(os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                                             "signoff", "pending"))

    # Fail on a missing input before anything is read
    missing = [path for path in (args.gds, args.def_file, args.technology) if not os.path.isfile(path)]
    if missing:
        print(f"check_keep_out: missing input {', '.join(missing)}", flush=True)
        return 1
    print(f"check_keep_out: {args.gds}", flush=True)
    die_um, counts = read_def_header(args.def_file, args.included)
    if die_um is None:
        print(f"check_keep_out: no UNITS or DIEAREA in {args.def_file}", flush=True)
        return 1
    names = read_layer_names(args.technology)
    outline = [key for key, name in names.items() if name == OUTLINE_LAYER_NAME]
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print(f"check_keep_out: top cells {tops}, not {args.top} alone", flush=True)
        return 1
    top = layout.cell(args.top)

    # Keep-out box at the die's northeast corner
    x1, y1, x2, y2 = die_um
    die = to_box(layout, die_um)
    keep_out = to_box(layout, (x2 - KEEP_OUT_UM, y2 - KEEP_OUT_UM, x2, y2))
    keep_out_region = db.Region(keep_out)
    print(f"check_keep_out: die {x2 - x1:.3f} x {y2 - y1:.3f} um from the DEF, keep-out "
          f"{KEEP_OUT_UM:.0f} x {KEEP_OUT_UM:.0f} um from ({x2 - KEEP_OUT_UM:.3f}, {y2 - KEEP_OUT_UM:.3f})", flush=True)

    # Hardened blocks drawn in full
    for master in args.included:
        cell = layout.cell(master)
        drawn = cell is not None and not cell.is_empty() and cell.bbox().area() > 0
        placed = sum(1 for inst in top.each_inst() if inst.cell.name == master) if cell is not None else 0
        figure(pending_keys, f"top_gds_{master}_instances", str(placed), f"={counts[master]}",
               drawn and placed == counts[master] and placed > 0,
               f"{master} is {'drawn' if drawn else 'EMPTY or absent'} in the GDS, placed {placed} times; "
               f"the DEF places it {counts[master]} times")

    # Shapes that enter the keep-out, on every layer and datatype
    # Two markers cover the corner by their nature and pass when they are exactly
    # that: the die outline on the kit's outline layer, and the keep-out's own
    # placement blockage, which the GDS writer puts on a layer outside the kit's map.
    intrusions = {}
    exempt = []
    texts = []
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        key = (info.layer, info.datatype)
        name = names.get(key, "outside the kit's map")
        iterator = top.begin_shapes_rec_touching(layer_index, keep_out)
        while not iterator.at_end():
            shape = iterator.shape()
            if shape.is_text():
                position = iterator.trans() * shape.text.trans.disp
                if keep_out.left < position.x <= keep_out.right and keep_out.bottom < position.y <= keep_out.top:
                    texts.append(f"{shape.text.string} on {info.layer}/{info.datatype}")
            elif shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
                polygon = shape.polygon.transformed(iterator.trans())
                box = polygon.bbox()
                if key in outline and polygon.is_box() and box == die:
                    exempt.append(f"die outline on {info.layer}/{info.datatype} ({name})")
                elif key not in names and polygon.is_box() and box == keep_out:
                    exempt.append(f"keep-out marker on {info.layer}/{info.datatype} ({name})")
                elif not (db.Region(polygon) & keep_out_region).is_empty():
                    intrusions.setdefault(f"{info.layer}/{info.datatype} ({name})", []).append(box)
            iterator.next()
    for text in exempt:
        print(f"  exempt: {text}", flush=True)
    for layer, boxes in sorted(intrusions.items()):
        example = boxes[0]
        print(f"  {layer}: {len(boxes)} shapes, for example ({example.left * layout.dbu:.3f}, "
              f"{example.bottom * layout.dbu:.3f}) to ({example.right * layout.dbu:.3f}, "
              f"{example.top * layout.dbu:.3f}) um", flush=True)
    shapes = sum(len(boxes) for boxes in intrusions.values())
    figure(pending_keys, "top_keep_out_gds_shapes", str(shapes + len(texts)), "=0", shapes + len(texts) == 0,
           f"{shapes} shapes on {len(intrusions)} of {len(layout.layer_indexes())} layers and datatypes, "
           f"{len(texts)} labels{', for example ' + texts[0] if texts else ''}; the tiles' cells included")

    # The whole drawing lies on the die
    drawn = top.bbox()
    inside = die.contains(drawn.p1) and die.contains(drawn.p2)
    figure(pending_keys, "top_gds_outside_die_um", "0" if inside else
           f"{max(die.left - drawn.left, die.bottom - drawn.bottom, drawn.right - die.right, drawn.top - die.top) * layout.dbu:.3f}",
           "=0", inside, f"the drawing spans ({drawn.left * layout.dbu:.3f}, {drawn.bottom * layout.dbu:.3f}) to "
           f"({drawn.right * layout.dbu:.3f}, {drawn.top * layout.dbu:.3f}) um")

    failed = results.count(False)
    print(f"check_keep_out: {len(results) - failed} of {len(results)} checks pass, {len(listed)} listed misses",
          flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

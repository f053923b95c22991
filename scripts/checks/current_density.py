#!/usr/bin/env python3
import argparse
import csv
import glob
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

CHECK = "current_density"
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN_UM = 10.0
SLACK_UM = 0.005
LISTED = 20


def fail(message):
    print(f"FAIL {CHECK}: {message}")
    sys.exit(1)


# layer order and DC limits, in mA per um of width or per cut
def read_limits(lef_path):
    try:
        text = open(lef_path).read()
    except OSError as error:
        fail(f"cannot read {lef_path}: {error.strerror}")
    layers = []
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        body = re.sub(r"#.*", "", body)
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        limit = None
        density = re.search(r"\bDCCURRENTDENSITY\b([^;]*);", body)
        if density:
            words = density.group(1).split()
            if len(words) != 2 or words[0] != "AVERAGE":
                fail(f"{lef_path}: layer {name} has a DCCURRENTDENSITY form this check does not read")
            limit = float(words[1])
        layers.append((name, kind.group(1), limit))
    if not any(limit for _, _, limit in layers):
        fail(f"{lef_path} gives no DCCURRENTDENSITY")
    return layers


def cut_between(layers, lower, upper):
    names = [name for name, _, _ in layers]
    if lower not in names or upper not in names:
        return None
    low, high = sorted((names.index(lower), names.index(upper)))
    cuts = [layers[i][0] for i in range(low + 1, high) if layers[i][1] == "CUT"]
    return cuts[0] if len(cuts) == 1 else None


def bins(x0, y0, x1, y1):
    for i in range(int(x0 // BIN_UM), int(x1 // BIN_UM) + 1):
        for j in range(int(y0 // BIN_UM), int(y1 // BIN_UM) + 1):
            yield i, j


def clip(box, x0, y0, x1, y1):
    low, high = 0.0, 1.0
    for step, room in ((x0 - x1, x0 - box[0] + SLACK_UM), (x1 - x0, box[2] + SLACK_UM - x0),
                       (y0 - y1, y0 - box[1] + SLACK_UM), (y1 - y0, box[3] + SLACK_UM - y0)):
        if step == 0.0:
            if room < 0.0:
                return None
        elif step < 0.0:
            low = max(low, room / step)
        else:
            high = min(high, room / step)
    return (low, high) if low <= high else None


# The solver links nodes across its merged shapes, so the line between two nodes must lie on the
# net's shapes of that layer. Each point counts its widest shape, and the link gets its narrowest
# point, or 0 where the line leaves the shapes.
def link_width(wires, net, layer, x0, y0, x1, y1):
    horizontal = abs(y1 - y0) <= SLACK_UM and abs(x1 - x0) > SLACK_UM
    vertical = abs(x1 - x0) <= SLACK_UM and abs(y1 - y0) > SLACK_UM
    spans = []
    seen = set()
    for cell in bins(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)):
        for box in wires.get((net, layer, cell), ()):
            if box in seen:
                continue
            seen.add(box)
            span = clip(box, x0, y0, x1, y1)
            if span is None:
                continue
            if horizontal:
                width = box[3] - box[1]
            elif vertical:
                width = box[2] - box[0]
            else:
                # a diagonal link has no clear direction across the shape, so it gets the shape's
                # smaller side
                width = min(box[2] - box[0], box[3] - box[1])
            spans.append(span + (width,))
    if not spans:
        return 0.0
    edges = sorted({0.0, 1.0}.union(t for low, high, _ in spans for t in (low, high) if 0.0 < t < 1.0))
    narrowest = math.inf
    for start, end in zip(edges, edges[1:]):
        middle = (start + end) / 2
        widest = max((width for low, high, width in spans if low <= middle <= high), default=0.0)
        narrowest = min(narrowest, widest)
        if narrowest <= 0.0:
            return 0.0
    return narrowest


def distance(box, x, y):
    return math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))


# Abutting boxes of one width, such as the pins of the pad ring's cells, are one strap. Each run
# is added as a box of its own, so that a link across the joints gets the strap's width.
def runs(boxes):
    joined = []
    for axis in (0, 1):
        rows = defaultdict(list)
        for box in boxes:
            rows[(box[1 - axis], box[3 - axis])].append(box)
        for row in rows.values():
            row.sort(key=lambda box: box[axis])
            start, end, count = row[0][axis], row[0][axis + 2], 1
            for box in row[1:] + [None]:
                if box is not None and box[axis] <= end + SLACK_UM:
                    end = max(end, box[axis + 2])
                    count += 1
                    continue
                if count > 1:
                    low, high = row[0][1 - axis], row[0][3 - axis]
                    joined.append((start, low, end, high) if axis == 0 else (low, start, high, end))
                if box is not None:
                    start, end, count = box[axis], box[axis + 2], 1
    return joined


def read_shapes(path):
    boxes = defaultdict(set)
    vias = defaultdict(list)
    with open(path) as shapes:
        for number, line in enumerate(shapes, 1):
            fields = line.split()
            try:
                net, kind, layer = fields[:3]
                box = tuple(float(value) for value in fields[3:7])
                if kind == "wire" and len(fields) == 7:
                    boxes[(net, layer)].add(box)
                    continue
                if kind != "via" or len(fields) != 8:
                    raise ValueError
                entry = box + (int(fields[7]),)
            except ValueError:
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
            for cell in bins(box[0] - SLACK_UM, box[1] - SLACK_UM, box[2] + SLACK_UM, box[3] + SLACK_UM):
                vias[(net, layer, cell)].append(entry)

    wires = defaultdict(list)
    for (net, layer), layer_boxes in boxes.items():
        for box in layer_boxes.union(runs(layer_boxes)):
            for cell in bins(box[0] - SLACK_UM, box[1] - SLACK_UM, box[2] + SLACK_UM, box[3] + SLACK_UM):
                wires[(net, layer, cell)].append(box)
    return wires, vias


def dump_shapes(database, out_path, timeout):
    environment = dict(os.environ, SUPPLY_DB=database, SUPPLY_SHAPES=out_path)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "supply_shapes.tcl")
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2", script]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        fail("openroad is not on the path")
    except subprocess.TimeoutExpired:
        fail(f"openroad timed out after {timeout} s reading {database}")
    if result.returncode != 0 or not os.path.exists(out_path):
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail(f"openroad stopped with status {result.returncode} reading {database}")


def main():
    parser = argparse.ArgumentParser(description="supply current density against the LEF's DC limits")
    parser.add_argument("--ir", default="build/signoff/ir", help="folder with NET.current.csv files")
    parser.add_argument("--odb", default="build/flow/6_final.odb")
    parser.add_argument("--lef", default=os.path.expandvars(
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    parser.add_argument("--scale", type=float, default=1.25, help="load over the workload's")
    parser.add_argument("--bar", type=float, default=70.0, help="percent of the DC limit")
    parser.add_argument("--work", default="build/checks/current_density")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    layers = read_limits(args.lef)
    limits = {name: limit for name, _, limit in layers}
    files = sorted(glob.glob(os.path.join(args.ir, "*.current.csv")))
    if not files:
        fail(f"no *.current.csv in {args.ir}")
    if not os.path.exists(args.odb):
        fail(f"cannot read {args.odb}")
    os.makedirs(args.work, exist_ok=True)
    shapes_path = os.path.join(args.work, "supply_shapes.txt")
    dump_shapes(args.odb, shapes_path, args.timeout)
    wires, vias = read_shapes(shapes_path)

    worst = (-1.0, "")
    segments = 0
    judged = 0
    unplaced = []
    nets = []
    for path in files:
        net = os.path.basename(path)[:-len(".current.csv")]
        nets.append(net)
        via_current = defaultdict(float)
        with open(path, newline="") as table:
            reader = csv.reader(table)
            header = [field.strip() for field in next(reader, [])]
            if header != HEADER:
                fail(f"{path}: header is not the solver's ({','.join(HEADER)})")
            wire_worst = (-1.0, "")
            wire_rows = 0
            for number, row in enumerate(reader, 2):
                try:
                    layer0, layer1 = row[0].strip(), row[3].strip()
                    x0, y0, x1, y1 = (float(row[i]) for i in (1, 2, 4, 5))
                    current_ma = abs(float(row[6])) * 1000.0 * args.scale
                    if len(row) != 7:
                        raise ValueError
                except (ValueError, IndexError):
                    fail(f"{path}:{number}: cannot parse '{','.join(row)}'")
                segments += 1

                if layer0 != layer1:
                    cut = cut_between(layers, layer0, layer1)
                    if cut is None:
                        fail(f"{path}:{number}: no single cut layer between {layer0} and {layer1}")
                    # the solver may tie a via to the nearest node on either side of it
                    reach = 2.0 * math.hypot(x1 - x0, y1 - y0) + SLACK_UM
                    candidates = set()
                    for cell in bins(min(x0, x1) - reach, min(y0, y1) - reach,
                                     max(x0, x1) + reach, max(y0, y1) + reach):
                        candidates.update(vias.get((net, cut, cell), ()))
                    found = min(candidates, default=None,
                                key=lambda via: distance(via, x0, y0) + distance(via, x1, y1))
                    if not found or distance(found, x0, y0) + distance(found, x1, y1) > reach:
                        unplaced.append(f"{path}:{number}: {layer0} ({x0:.4f}, {y0:.4f}) to {layer1} "
                                        f"({x1:.4f}, {y1:.4f}), {current_ma:.3f} mA, on no {net} via of {cut}")
                        continue
                    judged += 1
                    via_current[(cut,) + found] += current_ma
                    continue

                wire_rows += 1
                width = link_width(wires, net, layer0, x0, y0, x1, y1)
                if width <= 0.0:
                    unplaced.append(f"{path}:{number}: {layer0} ({x0:.4f}, {y0:.4f}) to ({x1:.4f}, {y1:.4f}), "
                                    f"{current_ma:.3f} mA, not on the {net} shapes of {layer0}")
                    continue
                if limits.get(layer0) is None:
                    fail(f"{path}:{number}: {layer0} has no DC limit in {args.lef}")
                judged += 1
                share = 100.0 * current_ma / (limits[layer0] * width)
                if share > wire_worst[0]:
                    wire_worst = (share, f"{net} {layer0} ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), "
                                         f"{current_ma:.3f} mA on {width:.2f} um")

        via_worst = (-1.0, "")
        for (cut, *box), current_ma in via_current.items():
            if limits.get(cut) is None:
                fail(f"{cut} has no DC limit in {args.lef}")
            cuts = box[4]
            share = 100.0 * current_ma / (limits[cut] * cuts)
            if share > via_worst[0]:
                via_worst = (share, f"{net} {cut} at ({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f}), "
                                    f"{current_ma:.3f} mA through {cuts} cuts")
        if not wire_rows:
            fail(f"{path} has no wire segments")
        for share, place in (wire_worst, via_worst):
            if share >= 0:
                print(f"{CHECK}: {place} = {share:.1f}% of the DC limit")
        worst = max(worst, wire_worst, via_worst)

    unplaced_path = os.path.join(args.work, "unplaced.txt")
    with open(unplaced_path, "w") as listing:
        listing.writelines(line + "\n" for line in unplaced)
    for line in unplaced[:LISTED]:
        print(f"{CHECK}: unplaced {line}")
    if len(unplaced) > LISTED:
        print(f"{CHECK}: {len(unplaced) - LISTED} more unplaced segments in {unplaced_path}")

    figure = (f"{segments} segments of {', '.join(nets)}, {judged} judged, {len(unplaced)} unplaced; "
              f"worst {worst[1]} at {args.scale:g} times the workload = {worst[0]:.1f}% of the DC limit "
              f"(bar {args.bar:g}%)")
    if unplaced:
        fail(f"{figure}; {len(unplaced)} segments lie on no supply shape of {args.odb}")
    if worst[0] > args.bar:
        fail(figure)
    print(f"PASS {CHECK}: {figure}")


if __name__ == "__main__":
    main()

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
BIN_UM = 50.0
SLACK_UM = 0.005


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


def inside(box, x, y):
    return (box[0] - SLACK_UM <= x <= box[2] + SLACK_UM
            and box[1] - SLACK_UM <= y <= box[3] + SLACK_UM)


def distance(box, x, y):
    return math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))


def read_shapes(path):
    wires = defaultdict(list)
    vias = defaultdict(list)
    with open(path) as shapes:
        for number, line in enumerate(shapes, 1):
            fields = line.split()
            try:
                net, kind, layer = fields[:3]
                box = tuple(float(value) for value in fields[3:7])
                if kind == "wire" and len(fields) == 7:
                    index = wires
                    entry = box
                elif kind == "via" and len(fields) == 8:
                    index = vias
                    entry = box + (int(fields[7]),)
                else:
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
            for cell in bins(box[0] - SLACK_UM, box[1] - SLACK_UM, box[2] + SLACK_UM, box[3] + SLACK_UM):
                index[(net, layer, cell)].append(entry)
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
    parser.add_argument("--lef", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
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
    unmatched = []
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
                    for x, y in ((x0, y0), (x1, y1), ((x0 + x1) / 2, (y0 + y1) / 2)):
                        candidates.update(vias.get((net, cut, next(bins(x, y, x, y))), []))
                    found = min(candidates, default=None,
                                key=lambda via: distance(via, x0, y0) + distance(via, x1, y1))
                    if not found or distance(found, x0, y0) + distance(found, x1, y1) > reach:
                        unmatched.append(f"{path}:{number}")
                        continue
                    via_current[(cut,) + found] += current_ma
                    continue

                # a segment is as wide as the widest shape that holds both of its ends
                widths = []
                for x, y in ((x0, y0), (x1, y1)):
                    held = [box for box in wires.get((net, layer0, next(bins(x, y, x, y))), []) if inside(box, x, y)]
                    if abs(y1 - y0) <= SLACK_UM and abs(x1 - x0) > SLACK_UM:
                        widths.append(max((box[3] - box[1] for box in held), default=0.0))
                    elif abs(x1 - x0) <= SLACK_UM and abs(y1 - y0) > SLACK_UM:
                        widths.append(max((box[2] - box[0] for box in held), default=0.0))
                    else:
                        widths.append(max((min(box[2] - box[0], box[3] - box[1]) for box in held), default=0.0))
                width = min(widths)
                if width <= 0.0:
                    unmatched.append(f"{path}:{number}")
                    continue
                if limits.get(layer0) is None:
                    fail(f"{path}:{number}: {layer0} has no DC limit in {args.lef}")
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
        if wire_worst[0] < 0:
            fail(f"{path} has no wire segments")
        for share, place in (wire_worst, via_worst):
            if share >= 0:
                print(f"{CHECK}: {place} = {share:.1f}% of the DC limit")
        worst = max(worst, wire_worst, via_worst)

    if unmatched:
        fail(f"{len(unmatched)} segments lie on no supply shape of {args.odb}, first {unmatched[0]}")
    figure = (f"worst {worst[1]} at {args.scale:g} times the workload = {worst[0]:.1f}% of the DC limit "
              f"(bar {args.bar:g}%), {segments} segments of {', '.join(nets)}")
    if worst[0] > args.bar:
        fail(figure)
    print(f"PASS {CHECK}: {figure}")


if __name__ == "__main__":
    main()

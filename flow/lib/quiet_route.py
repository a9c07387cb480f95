#!/usr/bin/env python3
"""Find the route of one long net on met3 and met4 with the least capacitance among the wires already laid, and
the blockages that keep other wires off the tracks beside it while they are routed.

The capacitance of a route is taken as its length at a base value per micron (ground and crossing wires) and a value
per micron for each side along which a wire of another net runs on the next track. The free tracks come from the
start layout's DEF (every net but the ones given as rerouted, the supplies and their vias) and from a file of further
shapes. A maze search over the crossings of the met3 and met4 tracks finds the cheapest route between the two met3
points that the pins' via stacks reach, keeping the least spacing from every shape on both layers and room for a
via's pads at each turn.
"""

import argparse
import heapq
import re
import sys

import numpy as np

LAYERS = ("met3", "met4")


def read_lef_vias(path):
    """Each fixed via of the technology LEF: its rectangles per layer, in microns from its origin."""
    vias = {}
    name = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) >= 2:
            name = words[1]
            vias[name] = []
        elif name and words[0] == "END" and len(words) >= 2 and words[1] == name:
            name = None
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            vias[name].append((layer, *[float(v) for v in words[1:5]]))
    return vias


def def_via_rects(text):
    """Each via of the DEF's VIAS section, from its cut array and enclosures, in DBU from its origin."""
    vias = {}
    for match in re.finditer(r"- (\S+) \+ VIARULE \S+ \+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) \S+ (\S+)\s+"
                             r"\+ CUTSPACING (\d+) (\d+)\s+\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)"
                             r"(?:\s+\+ ROWCOL (\d+) (\d+))?", text):
        name, cx, cy, bottom, top, sx, sy, bx, by, tx, ty, rows, cols = match.groups()
        rows, cols = int(rows or 1), int(cols or 1)
        width = cols * int(cx) + (cols - 1) * int(sx)
        height = rows * int(cy) + (rows - 1) * int(sy)
        vias[name] = [(bottom, -width // 2 - int(bx), -height // 2 - int(by), width // 2 + int(bx),
                       height // 2 + int(by)),
                      (top, -width // 2 - int(tx), -height // 2 - int(ty), width // 2 + int(tx),
                       height // 2 + int(ty))]
    return vias


def read_def_shapes(path, lef_vias, skip, window):
    """met3 and met4 rectangles of the DEF's routed and special nets inside the window, in DBU, and its tracks."""
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match is None:
        raise ValueError(f"no units in {path}")
    dbu = int(match.group(1))
    def_vias = def_via_rects(text[text.index("\nVIAS "):text.index("END VIAS")]) if "\nVIAS " in text else {}
    tracks = {}
    for match in re.finditer(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text):
        axis, start, count, step, layer = match.groups()
        tracks[(layer, axis)] = (int(start), int(count), int(step))
    x0, y0, x1, y1 = window
    shapes = {layer: [] for layer in LAYERS}

    def keep(layer, box):
        if layer in shapes and box[2] > x0 and box[0] < x1 and box[3] > y0 and box[1] < y1:
            shapes[layer].append(box)

    def add_via(name, x, y):
        if name in def_vias:
            for layer, a, b, c, d in def_vias[name]:
                keep(layer, (x + a, y + b, x + c, y + d))
        elif name in lef_vias:
            for layer, a, b, c, d in lef_vias[name]:
                keep(layer, (x + round(a * dbu), y + round(b * dbu), x + round(c * dbu), y + round(d * dbu)))
        else:
            raise ValueError(f"unknown via {name}")

    point = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"
    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        start = re.search(rf"\n{section} \d+ ;", text)
        if start is None:
            raise ValueError(f"no {section} section in {path}")
        end = text.index(f"\nEND {section}", start.end())
        net = None
        for line in text[start.end():end].splitlines():
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
            if net in skip:
                continue
            match = re.search(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)\s+(.*)", line)
            if not match:
                continue
            layer, rest = match.groups()
            width = 0
            if special:
                number = re.match(r"(\d+)", rest)
                if number is None:
                    raise ValueError(f"unparsed special route: {line.strip()[:100]}")
                width = int(number.group(1))
                rest = rest[number.end():]
            rest = re.sub(r"\+ SHAPE \S+\s*", "", rest)
            rest = re.sub(r"^\s*TAPER\s+", "", rest)
            points = re.findall(point, rest)
            if not points:
                raise ValueError(f"unparsed route: {line.strip()[:100]}")
            x, y = int(points[0][0]), int(points[0][1])
            rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
            if rect:
                a, b, c, d = map(int, rect.groups())
                keep(layer, (x + a, y + b, x + c, y + d))
                continue
            ex, ey = x, y
            if len(points) >= 2:
                ex = x if points[1][0] == "*" else int(points[1][0])
                ey = y if points[1][1] == "*" else int(points[1][1])
                # a special wire ends at its points, a routed one reaches half its width beyond them
                half = width // 2 if special else 150
                extend = 0 if special else half
                if ey == y:
                    keep(layer, (min(x, ex) - extend, y - half, max(x, ex) + extend, y + half))
                else:
                    keep(layer, (x - half, min(y, ey) - extend, x + half, max(y, ey) + extend))
            via = re.search(r"\)\s+([A-Za-z]\S*)\s*;?\s*$", rest.strip())
            if via:
                add_via(via.group(1), ex, ey)
    return dbu, tracks, shapes


def read_shapes(path, window):
    """Rectangles 'layer xmin ymin xmax ymax' in DBU, kept inside the window on met3 and met4."""
    shapes = {layer: [] for layer in LAYERS}
    x0, y0, x1, y1 = window
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 5:
            raise ValueError(f"{path}:{number}: unparsed line")
        layer, box = words[0], tuple(int(v) for v in words[1:])
        if layer in shapes and box[2] > x0 and box[0] < x1 and box[3] > y0 and box[1] < y1:
            shapes[layer].append(box)
    return shapes


def stretches(free, positions, low, high, taken):
    """Runs of free steps between positions inside [low, high] that no taken stretch overlaps."""
    result = []
    begin = None
    stop = None
    for k in range(len(free)):
        inside = free[k] and low <= positions[k] and positions[k + 1] <= high
        if inside and not any(s < positions[k + 1] and positions[k] < e for s, e in taken):
            if begin is None:
                begin = positions[k]
            stop = positions[k + 1]
        elif begin is not None:
            result.append((begin, stop))
            begin = None
    if begin is not None:
        result.append((begin, stop))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="start layout")
    parser.add_argument("--lef", required=True, help="technology LEF, for the vias' shapes")
    parser.add_argument("--rerouted", required=True, help="names of the nets whose start routes are left out")
    parser.add_argument("--shapes", help="further shapes, 'layer xmin ymin xmax ymax' in DBU")
    parser.add_argument("--source", type=int, nargs=2, required=True, help="met3 point of the driver's via stack, DBU")
    parser.add_argument("--target", type=int, nargs=2, required=True, help="met3 point of the load's via stack, DBU")
    parser.add_argument("--margin", type=float, default=150.0, help="search window around the two points, um")
    parser.add_argument("--reach", type=float, default=6.0, help="farthest first turn from each point, um")
    parser.add_argument("--base", type=float, required=True, help="capacitance per um without neighbours, fF")
    parser.add_argument("--side", type=float, required=True, help="capacitance per um of a neighbour, fF")
    parser.add_argument("--via", type=float, default=0.1, help="price of a via, fF")
    parser.add_argument("--spacing", type=int, default=300, help="least spacing on met3 and met4, DBU")
    parser.add_argument("--path", required=True, help="output: the route's segments")
    parser.add_argument("--guard", required=True, help="output: blockages of the free tracks beside the route")
    args = parser.parse_args()

    skip = set(open(args.rerouted).read().split())
    (sx, sy), (tx, ty) = args.source, args.target
    pad = round(args.margin * 1000)
    window = (min(sx, tx) - pad, min(sy, ty) - pad, max(sx, tx) + pad, max(sy, ty) + pad)
    dbu, tracks, shapes = read_def_shapes(args.def_file, read_lef_vias(args.lef), skip, window)
    if dbu != 1000:
        raise ValueError(f"DEF units {dbu}, expected 1000")
    if args.shapes:
        for layer, boxes in read_shapes(args.shapes, window).items():
            shapes[layer].extend(boxes)
    for key in (("met3", "Y"), ("met4", "X")):
        if key not in tracks:
            raise ValueError(f"no {key[1]} tracks of {key[0]} in {args.def_file}")

    # met3 runs along x on its y tracks, met4 along y on its x tracks
    start, count, step = tracks[("met3", "Y")]
    ys = np.array([start + k * step for k in range(count) if window[1] <= start + k * step <= window[3]])
    start, count, step = tracks[("met4", "X")]
    xs = np.array([start + k * step for k in range(count) if window[0] <= start + k * step <= window[2]])
    ny, nx = len(ys), len(xs)
    half = 150
    reach = half + args.spacing
    via_reach = 190 + args.spacing
    run3 = np.ones((ny, nx - 1), bool)
    run4 = np.ones((ny - 1, nx), bool)
    node3 = np.ones((ny, nx), bool)
    node4 = np.ones((ny, nx), bool)
    for a, b, c, d in shapes["met3"]:
        rows = np.where((ys > b - reach) & (ys < d + reach))[0]
        if len(rows):
            run3[np.ix_(rows, np.where((xs[1:] > a - reach) & (xs[:-1] < c + reach))[0])] = False
        node3[np.ix_(np.where((ys > b - via_reach) & (ys < d + via_reach))[0],
                     np.where((xs > a - via_reach) & (xs < c + via_reach))[0])] = False
    for a, b, c, d in shapes["met4"]:
        cols = np.where((xs > a - reach) & (xs < c + reach))[0]
        if len(cols):
            run4[np.ix_(np.where((ys[1:] > b - reach) & (ys[:-1] < d + reach))[0], cols)] = False
        node4[np.ix_(np.where((ys > b - via_reach) & (ys < d + via_reach))[0],
                     np.where((xs > a - via_reach) & (xs < c + via_reach))[0])] = False
    via_ok = node3 & node4
    # neighbours: the next track is taken beside a step
    side3 = np.zeros((ny, nx - 1))
    side3[1:, :] += ~run3[:-1, :]
    side3[:-1, :] += ~run3[1:, :]
    side4 = np.zeros((ny - 1, nx))
    side4[:, 1:] += ~run4[:, :-1]
    side4[:, :-1] += ~run4[:, 1:]

    def price3(j, i):
        return (xs[i + 1] - xs[i]) / 1000 * (args.base + args.side * side3[j, i])

    def price4(j, i):
        return (ys[j + 1] - ys[j]) / 1000 * (args.base + args.side * side4[j, i])

    room = round(args.reach * 1000)

    def first_turns(point):
        """Crossings on the point's met3 track that a free stretch of it joins to the point."""
        lx, ly = point
        rows = np.where(ys == ly)[0]
        if len(rows) != 1:
            raise ValueError(f"{point} is not on a met3 track")
        j = int(rows[0])
        k = int(np.searchsorted(xs, lx)) - 1
        turns = []
        for i in range(nx):
            if abs(xs[i] - lx) > room or not via_ok[j, i]:
                continue
            low, high = (k, i) if xs[i] >= lx else (i, k + 1)
            if all(run3[j, e] for e in range(max(low, 0), min(high, nx - 1))):
                turns.append((j, i, abs(xs[i] - lx)))
        return turns

    dist = np.full((ny, nx, 2), np.inf)
    previous = {}
    queue = []
    for j, i, extra in first_turns(args.source):
        dist[j, i, 0] = extra / 1000 * args.base
        heapq.heappush(queue, (dist[j, i, 0], j, i, 0))
    last_turns = {(j, i) for j, i, extra in first_turns(args.target)}
    end = None
    while queue:
        value, j, i, layer = heapq.heappop(queue)
        if value > dist[j, i, layer]:
            continue
        if layer == 0 and (j, i) in last_turns:
            end = (j, i, layer)
            break
        steps = []
        if layer == 0:
            if i + 1 < nx and run3[j, i]:
                steps.append((j, i + 1, 0, price3(j, i)))
            if i > 0 and run3[j, i - 1]:
                steps.append((j, i - 1, 0, price3(j, i - 1)))
        else:
            if j + 1 < ny and run4[j, i]:
                steps.append((j + 1, i, 1, price4(j, i)))
            if j > 0 and run4[j - 1, i]:
                steps.append((j - 1, i, 1, price4(j - 1, i)))
        if via_ok[j, i]:
            steps.append((j, i, 1 - layer, args.via))
        for a, b, c, step in steps:
            if value + step < dist[a, b, c]:
                dist[a, b, c] = value + step
                previous[(a, b, c)] = (j, i, layer)
                heapq.heappush(queue, (value + step, a, b, c))
    if end is None:
        print("quiet route: no route between the two points", file=sys.stderr)
        return 1
    path = [end]
    while path[-1] in previous:
        path.append(previous[path[-1]])
    path.reverse()

    # segments: runs on one layer between turns, from the driver's point to the load's
    segments = []
    first = path[0]
    for k in range(1, len(path) + 1):
        if k == len(path) or path[k][2] != path[k - 1][2]:
            last = path[k - 1]
            if (first[0], first[1]) != (last[0], last[1]):
                segments.append([LAYERS[first[2]], xs[first[1]], ys[first[0]], xs[last[1]], ys[last[0]]])
            if k < len(path):
                first = path[k]
    start_point = (xs[path[0][1]], ys[path[0][0]])
    if segments and segments[0][0] == "met3" and tuple(segments[0][1:3]) == start_point:
        segments[0][1:3] = args.source
    elif start_point[0] != args.source[0]:
        segments.insert(0, ["met3", *args.source, *start_point])
    end_point = (xs[path[-1][1]], ys[path[-1][0]])
    if segments and segments[-1][0] == "met3" and tuple(segments[-1][3:5]) == end_point:
        segments[-1][3:5] = args.target
    elif end_point[0] != args.target[0]:
        segments.append(["met3", *end_point, *args.target])
    if not segments or segments[0][0] != "met3" or segments[-1][0] != "met3":
        raise ValueError("the route must begin and end on met3")
    length = sum(abs(c - a) + abs(d - b) for _, a, b, c, d in segments)
    sides = 0.0
    for p, q in zip(path, path[1:]):
        if p[2] == q[2] == 0:
            sides += abs(xs[q[1]] - xs[p[1]]) * side3[p[0], min(p[1], q[1])]
        elif p[2] == q[2] == 1:
            sides += abs(ys[q[0]] - ys[p[0]]) * side4[min(p[0], q[0]), p[1]]
    with open(args.path, "w") as out:
        for segment in segments:
            out.write("%s %d %d %d %d\n" % tuple(segment))

    # guards: the free stretches of the tracks beside each segment, away from the route's own wire
    clear = 1000
    own = {"met3": {}, "met4": {}}
    for layer, a, b, c, d in segments:
        if layer == "met3":
            own["met3"].setdefault(b, []).append((min(a, c) - clear, max(a, c) + clear))
        else:
            own["met4"].setdefault(a, []).append((min(b, d) - clear, max(b, d) + clear))
    guards = []
    for layer, a, b, c, d in segments:
        if layer == "met3":
            j = int(np.where(ys == b)[0][0])
            for side in (j - 1, j + 1):
                if 0 <= side < ny:
                    for p, r in stretches(run3[side], xs, min(a, c) - 460, max(a, c) + 460,
                                          own["met3"].get(ys[side], [])):
                        guards.append(("met3", p, ys[side] - half, r, ys[side] + half))
        else:
            i = int(np.where(xs == a)[0][0])
            for side in (i - 1, i + 1):
                if 0 <= side < nx:
                    for p, r in stretches(run4[:, side], ys, min(b, d) - 340, max(b, d) + 340,
                                          own["met4"].get(xs[side], [])):
                        guards.append(("met4", xs[side] - half, p, xs[side] + half, r))
    with open(args.guard, "w") as out:
        for guard in guards:
            out.write("%s %d %d %d %d\n" % guard)
    print("quiet route: %.1f um (met3 %.1f, met4 %.1f), %d turns, %.1f um of neighbours beside it, "
          "%.0f fF of wire by the model, %d guards"
          % (length / 1000, sum(abs(c - a) for l, a, b, c, d in segments if l == "met3") / 1000,
             sum(abs(d - b) for l, a, b, c, d in segments if l == "met4") / 1000, len(segments) - 1, sides / 1000,
             length / 1000 * args.base + sides / 1000 * args.side, len(guards)))
    return 0


if __name__ == "__main__":
    sys.exit(main())

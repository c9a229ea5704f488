#!/usr/bin/env python3
import argparse
import re
import sys


def parse_rect(line):
    values = re.findall(r"-?\d+(?:\.\d+)?", line)
    return tuple(float(value) for value in values[:4])


def subtract(rects, holes):
    xs = sorted({x for rect in rects + holes for x in (rect[0], rect[2])})
    ys = sorted({y for rect in rects + holes for y in (rect[1], rect[3])})

    def inside(x, y, boxes):
        return any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in boxes)

    # Cells of the coordinate grid that stay blocked, merged along each row
    pieces = []
    for row in range(len(ys) - 1):
        start = None
        for column in range(len(xs) - 1):
            x = (xs[column] + xs[column + 1]) / 2
            y = (ys[row] + ys[row + 1]) / 2
            blocked = inside(x, y, rects) and not inside(x, y, holes)
            if blocked and start is None:
                start = xs[column]
            if not blocked and start is not None:
                pieces.append([start, ys[row], xs[column], ys[row + 1]])
                start = None
        if start is not None:
            pieces.append([start, ys[row], xs[-1], ys[row + 1]])

    # Rows with the same pieces are joined upwards
    merged = []
    for piece in pieces:
        for other in merged:
            if other[0] == piece[0] and other[2] == piece[2] and other[3] == piece[1]:
                other[3] = piece[3]
                break
        else:
            merged.append(piece)
    return [tuple(piece) for piece in merged]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--margin", type=float, required=True, help="um around each signal pin")
    parser.add_argument("--adjacent", action="store_true", help="cut the layers above and below the pin too")
    parser.add_argument("--outline", action="store_true",
                        help="obstruct the whole outline on every layer that has an obstruction")
    parser.add_argument("--rail-margin", type=float, default=0.0,
                        help="um that supply pin shapes keep from each signal pin on its layer")
    args = parser.parse_args()

    lines = open(args.lef).read().splitlines()
    begin = next((index for index, line in enumerate(lines) if re.match(rf"\s*MACRO\s+{re.escape(args.macro)}\s*$", line)), None)
    if begin is None:
        sys.exit(f"FAIL {args.lef} has no macro {args.macro}")
    end = next(index for index in range(begin, len(lines)) if re.match(rf"\s*END\s+{re.escape(args.macro)}\s*$", lines[index]))

    # SIGNAL PINS
    pins = {}
    rails = []
    pin = None
    use = None
    layer = None
    obs_start = None
    for index in range(begin, end):
        line = lines[index].strip()
        if line.startswith("PIN "):
            pin = line.split()[1]
            use = "SIGNAL"
        elif line.startswith("USE ") and pin:
            use = line.split()[1].rstrip(";").strip()
        elif line.startswith("END ") and pin and line.split()[1] == pin:
            pin = None
        elif line.startswith("LAYER "):
            layer = line.split()[1]
        elif line.startswith("RECT") and pin and use not in ("POWER", "GROUND"):
            pins.setdefault(layer, []).append(parse_rect(line))
        elif line.startswith("RECT") and pin:
            rails.append((index, layer))
        elif line == "OBS":
            obs_start = index
    if obs_start is None:
        sys.exit(f"FAIL {args.macro} has no OBS section")
    if not pins:
        sys.exit(f"FAIL {args.macro} has no signal pin")
    obs_end = next(index for index in range(obs_start, end) if lines[index].strip() == "END")

    # OBSTRUCTIONS BY LAYER
    obstructions = {}
    order = []
    layer = None
    for line in lines[obs_start + 1:obs_end]:
        text = line.strip()
        if text.startswith("LAYER "):
            layer = text.split()[1]
            order.append(layer)
            obstructions[layer] = []
        elif text.startswith("RECT"):
            obstructions[layer].append(parse_rect(text))
        elif text:
            sys.exit(f"FAIL unread line in the OBS of {args.macro}: {text}")

    # The bloated obstruction ends where the block's own shapes end, which
    # moves between its stages, so an abstract that must not change with the
    # stage it was written from covers the whole outline
    if args.outline:
        size = next((re.findall(r"\d+(?:\.\d+)?", line) for line in lines[begin:end] if line.strip().startswith("SIZE ")), None)
        if not size:
            sys.exit(f"FAIL {args.macro} has no SIZE")
        outline = (0.0, 0.0, float(size[0]), float(size[1]))
        obstructions = {layer: [outline] for layer in order}

    # A via onto the pin needs room on the metal above or below it as well
    if args.adjacent:
        widened = {}
        for layer, rects in pins.items():
            number = int(layer[1:]) if re.fullmatch(r"M\d", layer) else None
            for neighbour in [layer] + ([f"M{number - 1}", f"M{number + 1}"] if number else []):
                widened.setdefault(neighbour, []).extend(rects)
        pins = widened

    holes_cut = 0
    text = ["  OBS"]
    for layer in order:
        rects = obstructions[layer]
        holes = [(x0 - args.margin, y0 - args.margin, x1 + args.margin, y1 + args.margin)
                 for x0, y0, x1, y1 in pins.get(layer, [])]
        if holes:
            rects = subtract(rects, holes)
            holes_cut += len(holes)
        text.append(f"    LAYER {layer} ;")
        text.extend(f"      RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in rects)
    text.append("  END")

    # SUPPLY PINS
    # A supply shape that ends beside a signal pin leaves a via on that pin no
    # room for its landing, so it is cut back there
    trimmed = 0
    replaced = {}
    if args.rail_margin > 0:
        for index, layer in rails:
            rect = parse_rect(lines[index])
            holes = [(x0 - args.rail_margin, y0 - args.rail_margin, x1 + args.rail_margin, y1 + args.rail_margin)
                     for x0, y0, x1, y1 in pins.get(layer, [])]
            near = [hole for hole in holes if hole[0] < rect[2] and hole[2] > rect[0] and hole[1] < rect[3] and hole[3] > rect[1]]
            if not near:
                continue
            # Cut across the whole rail, so that no sliver is left beside the pin
            if rect[2] - rect[0] >= rect[3] - rect[1]:
                bands = [(hole[0], rect[1], hole[2], rect[3]) for hole in near]
            else:
                bands = [(rect[0], hole[1], rect[2], hole[3]) for hole in near]
            indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
            replaced[index] = [f"{indent}RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in subtract([rect], bands)]
            trimmed += 1

    if holes_cut == 0:
        sys.exit(f"FAIL no signal pin of {args.macro} lies on an obstructed layer")
    head = []
    for index, line in enumerate(lines[:obs_start]):
        head.extend(replaced.get(index, [line]))
    with open(args.output, "w") as channel:
        channel.write("\n".join(head + text + lines[obs_end + 1:]) + "\n")
    print(f"{args.macro}: {holes_cut} pin holes cut in the obstructions, margin {args.margin} um, "
          f"{trimmed} supply shapes cut back")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

TOP = "det_top"
HARD = ("det_tile", "fakeram7_2048x39", "fakeram_256x64")
KIT_CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(L|R|SL)$")

# Containers whose children are counted as units of their own
EXPANDED = ("det_top", "det_ring", "det_output")

UNITS = {
    "det_input": "input and packer",
    "det_sample_buffer": "sample buffer",
    "det_scheduler": "scheduler",
    "det_feeder": "feeders",
    "det_prior_dist": "a-priori broadcast",
    "det_llr_collect": "LLR collectors",
    "det_reorder": "reorder buffer",
    "det_gearbox": "gearbox",
    "det_ring_station": "ring stations",
    "det_top_regs": "top registers and commit",
    "det_reset": "reset synchronizers",
    "det_top own": "top glue (repeaters, scale)",
    "det_ring own": "ring glue",
    "det_output own": "output glue",
}


class SizeError(Exception):
    pass


def base_name(module):
    return module.split("$", 1)[0]


def cell_counts(cell_type, count):
    if not KIT_CELL.match(cell_type):
        raise SizeError(f"unknown cell type {cell_type}")
    counts = Counter(cells=count)
    if cell_type.startswith(("DFF", "SDF")):
        counts["flops"] = count
    if cell_type.startswith(("BUF", "TIE")):
        counts["buffers"] = count
    return counts


# HIERARCHICAL STATISTICS
def read_hierarchy(path):
    text = Path(path).read_text()
    start = re.search(r"^\{", text, re.M)
    if not start:
        raise SizeError(f"{path} holds no JSON statistics")
    try:
        stat = json.loads(text[start.start():])
        modules = {name.lstrip("\\"): data["num_cells_by_type"] for name, data in stat["modules"].items()}
        totals = {name.lstrip("\\"): (data["num_cells"], data["num_submodules"])
                  for name, data in stat["modules"].items()}
    except (ValueError, KeyError, TypeError) as error:
        raise SizeError(f"{path} is not a Yosys statistics file: {error}")
    if TOP not in modules:
        raise SizeError(f"{path} has no module {TOP}")

    # Yosys counts submodule instances apart from the cells
    for name, types in modules.items():
        listed = (sum(count for cell_type, count in types.items() if cell_type not in modules),
                  sum(count for cell_type, count in types.items() if cell_type in modules))
        if listed != totals[name]:
            raise SizeError(f"{name} lists {listed[0]} cells and {listed[1]} submodules by type, "
                            f"but {totals[name][0]} and {totals[name][1]} in all")
    if not any(cell_type in modules for cell_type in modules[TOP]):
        raise SizeError(f"{TOP} has no submodules, the hierarchy was not kept")
    return modules


def local_counts(modules, name):
    counts = Counter()
    for cell_type, count in modules[name].items():
        if cell_type in modules or cell_type in HARD:
            continue
        try:
            counts += cell_counts(cell_type, count)
        except SizeError as error:
            raise SizeError(f"{error} in {name}")
    return counts


def subtree_counts(modules, name, cache):
    if name not in cache:
        counts = local_counts(modules, name)
        for cell_type, count in modules[name].items():
            if cell_type in modules:
                for key, value in subtree_counts(modules, cell_type, cache).items():
                    counts[key] += value * count
        cache[name] = counts
    return cache[name]


def unit_rows(modules):
    rows = {}
    cache = {}

    def row(key):
        return rows.setdefault(key, {"instances": 0, "counts": Counter(), "each": []})

    def walk(name, multiplicity):
        own = row(f"{base_name(name)} own")
        own["instances"] += multiplicity
        for key, value in local_counts(modules, name).items():
            own["counts"][key] += value * multiplicity
        for cell_type, count in modules[name].items():
            if cell_type not in modules:
                continue
            if base_name(cell_type) in EXPANDED:
                walk(cell_type, multiplicity * count)
                continue
            unit = row(base_name(cell_type))
            counts = subtree_counts(modules, cell_type, cache)
            unit["instances"] += multiplicity * count
            unit["each"] += [counts["cells"]] * (multiplicity * count)
            for key, value in counts.items():
                unit["counts"][key] += value * multiplicity * count

    walk(TOP, 1)
    order = list(UNITS) + sorted(key for key in rows if key not in UNITS)
    return [(key, rows[key]) for key in order if key in rows]


# FLAT STATISTICS
def read_flat(path):
    lines = Path(path).read_text().splitlines()
    headers = [index for index, line in enumerate(lines) if line.startswith("=== ")]
    if [lines[index] for index in headers] != [f"=== {TOP} ==="]:
        raise SizeError(f"{path} is not the statistics of a flat {TOP}")
    total = None
    counts = Counter()
    hard = 0
    for line in lines[headers[0] + 1:]:
        if total is None:
            match = re.match(r"^\s*(\d+)\s+\S+\s+cells$", line)
            if match:
                total = int(match.group(1))
            continue
        if not line.strip():
            break
        match = re.match(r"^\s*(\d+)\s+\S+\s+(\S+)$", line)
        if not match:
            raise SizeError(f"{path}: unparsed line '{line.strip()}'")
        count, cell_type = int(match.group(1)), match.group(2)
        if cell_type in HARD:
            hard += count
        else:
            counts += cell_counts(cell_type, count)
    if total is None:
        raise SizeError(f"{path} has no cell total for {TOP}")
    if counts["cells"] + hard != total:
        raise SizeError(f"{path} lists {counts['cells'] + hard} cells by type but {total} in all")
    return counts


# REPORT
def number(value):
    return f"{value:,}"


def spread(values):
    low, high = min(values), max(values)
    return number(low) if low == high else f"{number(low)}-{number(high)}"


def main():
    parser = argparse.ArgumentParser(description="Cells of the top by unit, from a synthesis that keeps the hierarchy")
    parser.add_argument("--hierarchy", required=True, help="stat -json of the hierarchical synthesis")
    parser.add_argument("--flat", required=True, help="stat of the flow's flat synthesis")
    arguments = parser.parse_args()

    try:
        rows = unit_rows(read_hierarchy(arguments.hierarchy))
        flat = read_flat(arguments.flat)
    except (OSError, SizeError) as error:
        print(f"FAIL {error}")
        return 1

    layout = "{:<30} {:<18} {:>9} {:>8} {:>13} {:>7} {:>9}"
    print("Cells of det_top by unit, tiles and SRAMs aside (buffers and ties included)")
    print()
    print(layout.format("Unit", "Module", "Instances", "Cells", "Per instance", "Flops", "Buffers"))
    total = Counter()
    for key, row in rows:
        counts = row["counts"]
        total += counts
        each = spread(row["each"]) if row["each"] else "-"
        print(layout.format(UNITS.get(key, key), key.split()[0], row["instances"], number(counts["cells"]), each,
                            number(counts["flops"]), number(counts["buffers"])))
    print(layout.format("sum of units", "", "", number(total["cells"]), "", number(total["flops"]),
                        number(total["buffers"])))
    print(layout.format("flat synthesis", "", "", number(flat["cells"]), "", number(flat["flops"]),
                        number(flat["buffers"])))
    difference = total["cells"] - flat["cells"]
    print()
    print(f"flat: {arguments.flat}")
    print(f"hierarchy over flat: {difference:+,} cells ({100.0 * difference / flat['cells']:+.1f}%), "
          f"{total['flops'] - flat['flops']:+,} flops, {total['buffers'] - flat['buffers']:+,} buffers and ties")
    print(f"counted cells, buffers and ties aside: {number(total['cells'] - total['buffers'])} by unit, "
          f"{number(flat['cells'] - flat['buffers'])} flat")
    return 0


if __name__ == "__main__":
    sys.exit(main())

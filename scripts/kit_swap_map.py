#!/usr/bin/env python3
# Replacement map for the masters banned by the kit update, derived from the Liberty functions
import argparse
import fnmatch
import itertools
import os
import re
import sys
from decimal import Decimal
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_update  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CORNER = "TT"


def fail(text):
    sys.exit(f"kit_swap_map: {text}")


# Kit views
def kit_settings(kit_mk, kit):
    return kit_update.make_variables(Path(kit_mk).read_text(), {"FLOW_HOME": str(Path(kit).parent.parent)})


def read_library(lib_dir, patterns, flavours):
    """{cell: (flavour suffix, area, inputs, {output: function})} at the typical corner."""
    cells = {}
    for vt in flavours:
        for pattern in patterns:
            if "SEQ" in pattern:
                continue
            path = Path(lib_dir) / pattern.replace("VT", vt).replace("CORNER", CORNER)
            if not path.is_file():
                fail(f"no Liberty file {path}")
            for name, (_, _, area, inputs, outputs) in kit_update.read_cells(kit_update.read_text(path)).items():
                cells[name] = (vt[:-2], area, inputs, outputs)
    return cells


def read_banned(path):
    names = []
    for line in Path(path).read_text().splitlines():
        name = line.split("\t")[0].strip()
        if name and not name.startswith("#"):
            names.append(name)
    return names


def drive(name):
    match = re.search(r"x(p?)(\d+)(?:p(\d+))?f?_ASAP7", name)
    if not match:
        return Decimal(0)
    if match[1]:
        return Decimal("0." + match[2])
    return Decimal(match[2] + ("." + match[3] if match[3] else ""))


# Read-once forms
# A tree is ("pin", name) or (op, children) with op "and" or "or". Children are sorted and
# never share their parent's op, so equal functions of equal pins give equal trees.
def make(op, children):
    flat = []
    for child in children:
        flat.extend(child[1] if child[0] == op else [child])
    if len(flat) == 1:
        return flat[0]
    return (op, tuple(sorted(flat, key=repr)))


def read_once(function, inputs):
    """(inverted, tree) of a unate function whose groups use every input once, else None."""
    table = kit_update.truth_table(function, inputs)
    for inverted in (False, True):
        levels = [level != inverted for level in table]
        for sum_of_products in (True, False):
            try:
                groups = kit_update.series_groups(levels, inputs, sum_of_products)
            except ValueError:
                continue
            inner, outer = ("and", "or") if sum_of_products else ("or", "and")
            return inverted, make(outer, [make(inner, [("pin", pin) for pin in group]) for group in groups])
    return None


def show(tree):
    if tree[0] == "pin":
        return tree[1]
    return tree[0].upper() + "(" + ", ".join(show(child) for child in tree[1]) + ")"


# Replacement cells
# Cells of one flavour that share a form are sizes of one template.
def templates(cells, flavour, excluded):
    found = {}
    for name, (suffix, area, inputs, outputs) in cells.items():
        if suffix != flavour or len(outputs) != 1 or not inputs or excluded(name):
            continue
        try:
            form = read_once(next(iter(outputs.values())), inputs)
        except ValueError:
            form = None
        if form is None:
            continue
        output = next(iter(outputs))
        entry = found.setdefault((form, output, tuple(inputs)), [])
        entry.append((name, area, drive(name)))
    return [(form, output, inputs, sorted(sizes, key=lambda size: (size[1], size[2])))
            for (form, output, inputs), sizes in found.items()]


def matches(pattern, node):
    """Every assignment of the pattern's pins to parts of the node."""
    if pattern[0] == "pin":
        yield {pattern[1]: node}
        return
    if node[0] != pattern[0] or len(node[1]) < len(pattern[1]):
        return
    slots = pattern[1]
    for assignment in itertools.product(range(len(slots)), repeat=len(node[1])):
        blocks = [[item for item, slot in zip(node[1], assignment) if slot == index] for index in range(len(slots))]
        if not all(blocks):
            continue
        parts = [list(matches(slot, make(node[0], block))) for slot, block in zip(slots, blocks)]
        for combination in itertools.product(*parts):
            merged = {}
            for part in combination:
                merged.update(part)
            yield merged


class Search:
    """Fewest cells, then fewest levels and least area, with the output cell sized to the banned cell's drive."""

    def __init__(self, options, required):
        self.options = options
        self.required = required
        self.memo = {}

    def size(self, sizes, top):
        if not top:
            return sizes[0], 0
        strong = [size for size in sizes if size[2] >= self.required]
        if strong:
            return strong[0], 0
        return max(sizes, key=lambda size: (size[2], -size[1])), 1

    def best(self, node, inverted, top, wrap=True):
        key = (node, inverted, top, wrap)
        if key in self.memo:
            return self.memo[key]
        found = None
        if node[0] == "pin" and not inverted and not top:
            found = ((0, 0, 0, Decimal(0)), node)
        else:
            for (form_inverted, pattern), output, inputs, sizes in self.options:
                if form_inverted != inverted or (pattern[0] == "pin") != (node[0] == "pin"):
                    continue
                size, short = self.size(sizes, top)
                for assignment in matches(pattern, node):
                    cells, levels, area = 1, 0, size[1]
                    pins = {}
                    for pin in inputs:
                        part = self.best(assignment[pin], False, False)
                        if part is None:
                            break
                        cells, levels, area = cells + part[0][1], max(levels, part[0][2]), area + part[0][3]
                        pins[pin] = part[1]
                    else:
                        candidate = ((short, cells, levels + 1, area), ("cell", size[0], output, inputs, pins))
                        if found is None or candidate[0] < found[0]:
                            found = candidate
            inner = self.best(node, not inverted, False, wrap=False) if wrap and node[0] != "pin" else None
            if inner is not None:
                inverters = [option for option in self.options if option[0] == (True, ("pin", option[2][0]))]
                for _, output, inputs, sizes in inverters:
                    size, short = self.size(sizes, top)
                    cost = (short, 1 + inner[0][1], 1 + inner[0][2], size[1] + inner[0][3])
                    candidate = (cost, ("cell", size[0], output, inputs, {inputs[0]: inner[1]}))
                    if found is None or candidate[0] < found[0]:
                        found = candidate
        self.memo[key] = found
        return found


def cells_of(plan, output_pin):
    """[(suffix, master, [pin, connection, ...])] with drivers ahead of their loads."""
    cells = []
    nets = itertools.count()

    def emit(part, net):
        if part[0] == "pin":
            return part[1]
        _, master, output, inputs, pins = part
        connections = []
        for pin in inputs:
            source = pins[pin]
            connections += [pin, emit(source, None if source[0] == "pin" else f"n{next(nets)}")]
        connections += [output, net]
        cells.append([master, connections])
        return net

    emit(plan, output_pin)
    return [(f"_kit{index}", master, connections) for index, (master, connections) in enumerate(cells)]


def expression(plan):
    if plan[0] == "pin":
        return plan[1]
    _, master, _, inputs, pins = plan
    return master.split("_ASAP7")[0] + "(" + ", ".join(expression(pins[pin]) for pin in inputs) + ")"


def main():
    parser = argparse.ArgumentParser(description="Derive the replacement map of the banned masters.")
    parser.add_argument("out")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--kit-mk", default=str(ROOT / "flow" / "kit.mk"))
    parser.add_argument("--kit-update", default=str(ROOT / "build" / "kit_update"))
    args = parser.parse_args()

    # Installed and updated kit
    settings = kit_settings(args.kit_mk, args.kit)
    update = Path(args.kit_update)
    updated = kit_settings(update / "kit.mk", args.kit)
    flavours = settings["KIT_VT"].split()
    patterns = settings["KIT_LIBS"].split()
    kit_cells = read_library(settings["KIT_LIB_DIR"], patterns, flavours)
    new_cells = read_library(update / "lib", patterns, flavours)
    banned = read_banned(update / "banned_cells.txt")
    dont_use = updated["KIT_DONT_USE"].split()
    if not set(banned) <= set(dont_use):
        fail(f"the updated KIT_DONT_USE misses {sorted(set(banned) - set(dont_use))}")

    def not_allowed(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in dont_use)

    # Replacement per banned master
    # Cells on the kit's own don't-use list are taken only when the allowed cells cannot build a
    # function, and such entries are marked in the table.
    entries = {}
    for name in banned:
        if name not in kit_cells:
            fail(f"{name} is not in the installed kit's Liberty")
        flavour, area, inputs, outputs = kit_cells[name]
        if len(outputs) != 1:
            fail(f"{name} has {len(outputs)} outputs")
        output_pin, function = next(iter(outputs.items()))
        form = read_once(function, inputs)
        if form is None:
            fail(f"{name} has no read-once AND-OR form ({function})")
        plan, fallback = None, False
        for fallback, excluded in ((False, not_allowed), (True, lambda cell: cell in banned)):
            search = Search(templates(new_cells, flavour, excluded), drive(name))
            plan = search.best(form[1], form[0], True)
            if plan is not None:
                break
        if plan is None:
            fail(f"no replacement for {name} in flavour {flavour}")
        cells = cells_of(plan[1], output_pin)
        entries[name] = {
            "form": ("NOT " if form[0] else "") + show(form[1]),
            "expression": expression(plan[1]),
            "cells": cells,
            "output": output_pin,
            "area": (area, sum(new_cells[master][1] for _, master, _ in cells).normalize()),
            "drive": (drive(name), drive(cells[-1][1])),
            "fallback": fallback,
        }

    # Tcl map
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    lines = ["# Replacement cells of the banned masters, written by scripts/kit_swap_map.py",
             "set ::kit_swap_banned {"]
    lines += ["  " + " ".join(banned[start:start + 4]) for start in range(0, len(banned), 4)]
    lines += ["}", "set ::kit_swap_map [dict create]"]
    for name, entry in entries.items():
        cells = " ".join("{" + f"{suffix} {master} " + "{" + " ".join(connections) + "}}"
                         for suffix, master, connections in entry["cells"])
        lines.append(f"dict set ::kit_swap_map {name} {{cells {{{cells}}} output {{{entry['output']}}}}}")
    out.write_text("\n".join(lines) + "\n")

    # Table
    table = out.with_suffix(".md")
    rows = ["# Replacement of the banned masters", "",
            "Each banned master is rebuilt from allowed cells of the same flavour (suffix _L, _R or _SL). "
            "The function column gives the banned cell's Liberty function as AND and OR groups, and the "
            "drive column compares the banned cell with the output cell of its replacement.", "",
            "| Banned master | Function | Replacement | Cells | Area um2 | Drive |",
            "|---|---|---|---|---|---|"]
    for name, entry in entries.items():
        mark = " (don't-use cell)" if entry["fallback"] else ""
        before, after = entry["area"]
        old_drive, new_drive = entry["drive"]
        rows.append(f"| {name} | {entry['form']} | {entry['expression']}{mark} | {len(entry['cells'])} "
                    f"| {before} to {after} | {old_drive} to {new_drive} |")
    table.write_text("\n".join(rows) + "\n")

    fallbacks = [name for name, entry in entries.items() if entry["fallback"]]
    counts = {}
    for entry in entries.values():
        counts[len(entry["cells"])] = counts.get(len(entry["cells"]), 0) + 1
    print(f"kit_swap_map: {len(entries)} banned masters mapped to {out}, table in {table}")
    print("kit_swap_map: cells per replacement " + ", ".join(f"{cells}: {count}" for cells, count in sorted(counts.items())))
    if fallbacks:
        print(f"kit_swap_map: {len(fallbacks)} replacements need a don't-use cell: {' '.join(fallbacks)}")


if __name__ == "__main__":
    main()

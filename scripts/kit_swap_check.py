#!/usr/bin/env python3
# Exhaustive check of the kit swap map against the Liberty functions
import argparse
import fnmatch
import itertools
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_update  # noqa: E402
import kit_swap_map  # noqa: E402

MAX_INPUTS = 9


# Tcl words
# The map holds only bare words, braced lists and one bracketed command, so quotes and
# backslashes are not handled.
def tcl_words(text):
    words, at = [], 0
    while at < len(text):
        if text[at].isspace():
            at += 1
            continue
        if text[at] in "{[":
            opening = text[at]
            closing = "}" if opening == "{" else "]"
            depth, start = 0, at
            while at < len(text):
                if text[at] == opening:
                    depth += 1
                elif text[at] == closing:
                    depth -= 1
                    if depth == 0:
                        break
                at += 1
            if depth:
                raise ValueError(f"unbalanced {opening} at offset {start}")
            words.append(text[start + 1:at] if opening == "{" else text[start:at + 1])
            at += 1
            continue
        start = at
        while at < len(text) and not text[at].isspace():
            at += 1
        words.append(text[start:at])
    return words


def tcl_commands(text):
    commands, current, depth = [], [], 0
    for line in text.splitlines():
        if not current and line.lstrip().startswith("#"):
            continue
        current.append(line)
        depth += line.count("{") + line.count("[") - line.count("}") - line.count("]")
        if depth == 0:
            command = tcl_words("\n".join(current))
            if command:
                commands.append(command)
            current = []
    if current:
        raise ValueError("the map ends inside a braced word")
    return commands


def read_map(path):
    banned, entries = None, {}
    for command in tcl_commands(Path(path).read_text()):
        if command[:2] == ["set", "::kit_swap_banned"]:
            banned = tcl_words(command[2])
        elif command[:3] == ["dict", "set", "::kit_swap_map"] and len(command) == 5:
            fields = tcl_words(command[4])
            entry = dict(zip(fields[0::2], fields[1::2]))
            cells = []
            for cell in tcl_words(entry.get("cells", "")):
                suffix, master, connections = tcl_words(cell)
                cells.append([suffix, master, tcl_words(connections)])
            entries[command[3]] = {"cells": cells, "output": tcl_words(entry.get("output", ""))}
    return banned, entries


# Corruption for the negative run
# Two primary inputs on different cells trade places, so that pins which are symmetric
# within one cell cannot hide the change.
def corrupt(entry, inputs):
    places = [(index, position) for index, (_, _, connections) in enumerate(entry["cells"])
              for position in range(1, len(connections), 2) if connections[position] in inputs]
    for first, second in itertools.combinations(places, 2):
        if first[0] != second[0] and entry["cells"][first[0]][2][first[1]] != entry["cells"][second[0]][2][second[1]]:
            one, other = entry["cells"][first[0]][2], entry["cells"][second[0]][2]
            one[first[1]], other[second[1]] = other[second[1]], one[first[1]]
            cells = entry["cells"]
            return (f"{cells[first[0]][0]} pin {one[first[1] - 1]} now on {one[first[1]]}, "
                    f"{cells[second[0]][0]} pin {other[second[1] - 1]} now on {other[second[1]]}")
    return None


def check_entry(name, entry, kit_cells, new_cells, dont_use, banned):
    """Problems of one entry, empty when it equals the banned master."""
    flavour, _, inputs, outputs = kit_cells[name]
    (output_pin, function), = outputs.items()
    if len(inputs) > MAX_INPUTS:
        return [f"{len(inputs)} inputs, more than {MAX_INPUTS}"]
    if entry["output"] != [output_pin]:
        return [f"output {entry['output']} is not the banned cell's {output_pin}"]

    # Cells and connections
    problems, drivers, gates = [], {}, []
    for suffix, master, connections in entry["cells"]:
        if master in banned or master not in new_cells:
            problems.append(f"{master} is banned or not in the updated kit")
            continue
        if new_cells[master][0] != flavour:
            problems.append(f"{master} is not of flavour {flavour}")
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in dont_use):
            problems.append(f"{master} is on the don't-use list")
        _, _, cell_inputs, cell_outputs = new_cells[master]
        pins = dict(zip(connections[0::2], connections[1::2]))
        if len(connections) % 2 or sorted(pins) != sorted(cell_inputs + list(cell_outputs)) or len(pins) * 2 != len(connections):
            problems.append(f"{suffix} {master} pins {sorted(pins)} do not match {sorted(cell_inputs + list(cell_outputs))}")
            continue
        for pin in cell_outputs:
            net = pins[pin]
            if net in inputs or net in drivers:
                problems.append(f"{net} has a second driver at {suffix}")
            drivers[net] = suffix
        for pin in cell_inputs:
            if pins[pin] == output_pin or (pins[pin] not in inputs and not pins[pin].startswith("n")):
                problems.append(f"{suffix} pin {pin} is on {pins[pin]}")
        gates.append((suffix, master, pins))
    if output_pin not in drivers:
        problems.append(f"nothing drives {output_pin}")
    if problems:
        return problems

    # Truth table
    trees = {master: {pin: kit_update.parse_function(text, set(new_cells[master][2]))
                      for pin, text in new_cells[master][3].items()} for _, master, _ in gates}
    reference = kit_update.parse_function(function, set(inputs))
    for mask in range(1 << len(inputs)):
        values = {pin: bool(mask >> bit & 1) for bit, pin in enumerate(inputs)}
        pending = list(gates)
        while pending:
            ready = [gate for gate in pending if all(gate[2][pin] in values for pin in new_cells[gate[1]][2])]
            if not ready:
                return [f"loop or undriven net among {[gate[0] for gate in pending]}"]
            for suffix, master, pins in ready:
                cell_values = {pin: values[pins[pin]] for pin in new_cells[master][2]}
                for pin, tree in trees[master].items():
                    values[pins[pin]] = kit_update.evaluate(tree, cell_values)
            pending = [gate for gate in pending if gate not in ready]
        expected = kit_update.evaluate(reference, values)
        if values[output_pin] != expected:
            row = " ".join(f"{pin}={int(values[pin])}" for pin in inputs)
            return [f"{output_pin} is {int(values[output_pin])} for {row}, the Liberty gives {int(expected)}"]
    return []


def main():
    parser = argparse.ArgumentParser(description="Check every kit swap map entry by truth table.")
    parser.add_argument("map")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--kit-mk", default=str(kit_swap_map.ROOT / "flow" / "kit.mk"))
    parser.add_argument("--kit-update", default=str(kit_swap_map.ROOT / "build" / "kit_update"))
    parser.add_argument("--corrupt", metavar="MASTER", help="swap two input pins of this entry before the check")
    args = parser.parse_args()

    settings = kit_swap_map.kit_settings(args.kit_mk, args.kit)
    update = Path(args.kit_update)
    updated = kit_swap_map.kit_settings(update / "kit.mk", args.kit)
    flavours = settings["KIT_VT"].split()
    patterns = settings["KIT_LIBS"].split()
    kit_cells = kit_swap_map.read_library(settings["KIT_LIB_DIR"], patterns, flavours)
    new_cells = kit_swap_map.read_library(update / "lib", patterns, flavours)
    banned = kit_swap_map.read_banned(update / "banned_cells.txt")
    dont_use = updated["KIT_DONT_USE"].split()

    listed, entries = read_map(args.map)
    failures = []
    if listed != banned:
        failures.append(("map", f"lists {len(listed or [])} banned masters, {update / 'banned_cells.txt'} has {len(banned)}"))
    for name in banned:
        if name not in entries:
            failures.append((name, "has no entry"))
    for name in entries:
        if name not in banned:
            failures.append((name, "is not a banned master"))

    if args.corrupt:
        if args.corrupt not in entries:
            sys.exit(f"kit_swap_check: {args.corrupt} has no entry to corrupt")
        change = corrupt(entries[args.corrupt], kit_cells[args.corrupt][2])
        if change is None:
            sys.exit(f"kit_swap_check: {args.corrupt} has no two inputs on different cells")
        print(f"kit_swap_check: {args.corrupt} corrupted, {change}")

    rows = 0
    for name, entry in entries.items():
        if name not in kit_cells:
            continue
        for problem in check_entry(name, entry, kit_cells, new_cells, dont_use, set(banned)):
            failures.append((name, problem))
        rows += 1 << len(kit_cells[name][2])

    for name, problem in failures:
        print(f"FAIL {name}: {problem}")
    if failures:
        names = sorted({name for name, _ in failures})
        print(f"kit_swap_check: FAIL, {len(names)} of {len(entries)} entries wrong: {' '.join(names)}")
        sys.exit(1)
    print(f"kit_swap_check: PASS, {len(entries)} entries equal their banned masters over {rows} input rows")


if __name__ == "__main__":
    main()

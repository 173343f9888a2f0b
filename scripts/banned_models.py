#!/usr/bin/env python3
# Frozen netlist with Verilog models of the banned masters, the reference for the ECO's equivalence
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_update  # noqa: E402


def fail(text):
    sys.exit(f"banned_models: {text}")


def main():
    parser = argparse.ArgumentParser(description="Append models of the banned masters to the frozen netlist.")
    parser.add_argument("netlist")
    parser.add_argument("banned")
    parser.add_argument("out")
    parser.add_argument("--kit-mk", default=str(kit_update.ROOT / "flow" / "kit.mk"))
    parser.add_argument("--flow-home", default="/opt/orfs/flow")
    args = parser.parse_args()

    banned = [line.split("\t")[0] for line in Path(args.banned).read_text().splitlines()
              if line.strip() and not line.startswith("#")]
    netlist = Path(args.netlist).read_text()
    used = sorted(name for name in banned if re.search(rf"^\s*{re.escape(name)}\s", netlist, re.M))

    # Functions from the installed kit's typical Liberty
    settings = kit_update.make_variables(Path(args.kit_mk).read_text(), {"FLOW_HOME": args.flow_home})
    cells = {}
    for vt in settings["KIT_VT"].split():
        for pattern in settings["KIT_LIBS"].split():
            if "SEQ" in pattern:
                continue
            path = Path(settings["KIT_LIB_DIR"]) / pattern.replace("VT", vt).replace("CORNER", "TT")
            cells.update(kit_update.read_cells(kit_update.read_text(path)))

    # One module a master
    # Sign-off reads the reference as a gate netlist, so each master's Liberty function is
    # built literally from two-input AND and OR gates and inverters of the RVT flavour, a
    # structure apart from the ECO's replacement map.
    models = []
    for name in used:
        if name not in cells:
            fail(f"{name} is in the netlist and in no Liberty file of the kit")
        _, _, _, inputs, outputs = cells[name]
        lines = [f"module {name} ({', '.join(list(outputs) + list(inputs))});"]
        lines += [f"  input {pin};" for pin in inputs]
        lines += [f"  output {pin};" for pin in outputs]
        gates = []

        def build(node):
            kind, operands = node
            if kind == "pin":
                return operands
            if kind == "not":
                wire = f"n{len(gates)}"
                gates.append(f"  INVx1_ASAP7_75t_R g{len(gates)} (.A({build(operands[0])}), .Y({wire}));")
                return wire
            if kind not in ("and", "or"):
                fail(f"{name} has a {kind} in its function, which the models do not build")
            cell = "AND2x2_ASAP7_75t_R" if kind == "and" else "OR2x2_ASAP7_75t_R"
            result = build(operands[0])
            for operand in operands[1:]:
                right = build(operand)
                wire = f"n{len(gates)}"
                gates.append(f"  {cell} g{len(gates)} (.A({result}), .B({right}), .Y({wire}));")
                result = wire
            return result

        for pin, function in outputs.items():
            root = build(kit_update.parse_function(function, set(inputs)))
            if root in inputs:
                gates.append(f"  BUFx2_ASAP7_75t_R g{len(gates)} (.A({root}), .Y({pin}));")
            else:
                gates[-1] = gates[-1].replace(f".Y({root})", f".Y({pin})")
        wires = [f"  wire n{index};" for index in range(len(gates))
                 if any(f"(n{index})" in gate for gate in gates)]
        models.append("\n".join(lines + wires + gates + ["endmodule"]))

    header = (f"// Frozen netlist {args.netlist}, followed by models of the {len(used)} banned masters it uses,\n"
              f"// written by scripts/banned_models.py from the kit's Liberty functions\n")
    Path(args.out).write_text(header + netlist + "\n" + "\n\n".join(models) + "\n")
    print(f"banned_models: {len(used)} banned masters modelled")


if __name__ == "__main__":
    main()

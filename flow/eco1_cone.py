#!/usr/bin/env python3
# ==============================================================================
# eco1_cone.py                      Changed register cones of the patched netlist
# ==============================================================================

import argparse
import re
import sys

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")


# ------------------------------------------------------------------------------
# Netlist and cell views
# ------------------------------------------------------------------------------

def pin_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances as name -> (master, {pin: net}) of a flat, mapped netlist."""
    with open(path) as file:
        text = file.read()
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
    instances = {}
    inputs = set()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("wire", "output"):
            continue
        if words[0] == "input":
            inputs.add(unescape(words[1].split()[-1]))
            continue
        if words[0] == "assign":
            raise SystemExit(f"eco1_cone: unexpected assignment in {path}: {statement}")
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise SystemExit(f"eco1_cone: unparsed statement in {path}: {statement[:80]}")
        master, name, pins = match.group(1), unescape(match.group(2)), match.group(3)
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)", pins):
            connections[pin] = unescape(net)
        instances[name] = (master, connections)
    return instances, inputs


def is_register(master):
    return master.startswith(("DFF", "SDF"))


# ------------------------------------------------------------------------------
# Cone tracing
# ------------------------------------------------------------------------------

def trace(instances, inputs, directions, targets):
    drivers = {}
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            if directions.get((master, pin)) == "OUTPUT":
                drivers[net] = (name, pin)

    cone = []
    seen = set()
    leaves = {}

    def visit(net):
        if net in seen:
            return
        seen.add(net)
        if net in drivers:
            name, pin = drivers[net]
            master, connections = instances[name]
            if is_register(master):
                leaves[net] = ("register", name, pin)
                return
            cone.append(name)
            for input_pin, input_net in connections.items():
                if directions.get((master, input_pin)) == "INPUT":
                    visit(input_net)
        elif net in inputs:
            leaves[net] = ("port", net, "")
        else:
            raise SystemExit(f"eco1_cone: net {net} has no driver")

    for target in targets:
        visit(instances[target][1]["D"])
    return cone, leaves


# ------------------------------------------------------------------------------
# Patch description
# ------------------------------------------------------------------------------

def tcl_word(text):
    return "{" + text + "}"


def words(items):
    return " ".join(tcl_word(item) for item in items)


def db_name(name):
    """The database escapes the brackets of an escaped Verilog name."""
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--frozen", required=True, help="netlist of the released RTL")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--changed", action="append", required=True,
                        help="register name pattern whose next state changed")
    parser.add_argument("--clock-from", required=True,
                        help="register name pattern whose clock net the new registers join")
    parser.add_argument("--vt", default="R", help="threshold flavour of the new cells")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = pin_directions(args.lef)
    patched, inputs = read_netlist(args.patched)
    frozen, _ = read_netlist(args.frozen)

    patched_registers = {name for name, (master, _) in patched.items() if is_register(master)}
    frozen_registers = {name for name, (master, _) in frozen.items() if is_register(master)}
    added = sorted(patched_registers - frozen_registers)
    removed = sorted(frozen_registers - patched_registers)
    if removed:
        raise SystemExit(f"eco1_cone: registers of the release are gone: {removed}")

    changed = sorted(name for name in patched_registers & frozen_registers
                     if any(re.fullmatch(pattern, name) for pattern in args.changed))
    for pattern in args.changed:
        if not any(re.fullmatch(pattern, name) for name in changed):
            raise SystemExit(f"eco1_cone: no register of the release matches {pattern}")

    cone, leaves = trace(patched, inputs, directions, added + changed)
    for net, (kind, name, _) in leaves.items():
        if kind == "register" and name not in frozen_registers and name not in added:
            raise SystemExit(f"eco1_cone: leaf register {name} is not in the release")

    # Nets inside the cone are new; a leaf keeps its register or port
    def reference(net):
        if net in leaves:
            kind, name, pin = leaves[net]
            if kind == "register" and name in added:
                return ["new", db_name(args.prefix + net)]
            return [kind, db_name(name), pin] if kind == "register" else [kind, db_name(name)]
        return ["new", db_name(args.prefix + net)]

    def rvt(master):
        return CELL_SUFFIX.sub(f"_ASAP7_75t_{args.vt}", master)

    lines = [
        "# Generated by flow/eco1_cone.py from the patched and released netlists. Do not edit.",
        "",
        f"# {len(added)} new registers, {len(changed)} changed, {len(cone)} cone cells",
        "set eco_registers {",
    ]
    for name in added:
        master, connections = patched[name]
        lines.append("    " + tcl_word(" ".join([
            tcl_word(db_name(name)), tcl_word(rvt(master)),
            tcl_word(words(reference(connections["D"]))),
            tcl_word(db_name(args.prefix + connections["QN"]))])))
    lines.append("}")
    lines.append("set eco_changed {")
    for name in changed:
        lines.append("    " + tcl_word(" ".join([
            tcl_word(db_name(name)), tcl_word(words(reference(patched[name][1]["D"])))])))
    lines.append("}")
    lines.append("set eco_cells {")
    for name in cone:
        master, connections = patched[name]
        pins = []
        for pin, net in sorted(connections.items()):
            pins.append(tcl_word(pin))
            pins.append(tcl_word(words(reference(net))))
        lines.append("    " + tcl_word(" ".join([
            tcl_word(db_name(args.prefix + name)), tcl_word(rvt(master)), tcl_word(" ".join(pins))])))
    lines.append("}")
    clock = sorted(name for name in frozen_registers if re.fullmatch(args.clock_from, name))
    if not clock:
        raise SystemExit(f"eco1_cone: no register of the release matches {args.clock_from}")
    lines.append(f"set eco_clock_register {tcl_word(db_name(clock[0]))}")

    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"eco1_cone: {len(added)} new registers ({', '.join(added)}), "
          f"{len(changed)} changed registers, {len(cone)} cone cells, {len(leaves)} leaves")
    masters = {}
    for name in cone:
        master = rvt(patched[name][0])
        masters[master] = masters.get(master, 0) + 1
    for master in sorted(masters):
        print(f"eco1_cone: {masters[master]:4d} {master}")


if __name__ == "__main__":
    sys.exit(main())

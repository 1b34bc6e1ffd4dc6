# ==============================================================================
# views_abstract.py                 Pin access and obstructions of the abstract
# ==============================================================================

import re
import sys

import klayout.db as db

ROUTING_LAYERS = [f"M{number}" for number in range(1, 10)]


def fail(message):
    print(f"VIEWS ABSTRACT FAIL: {message}")
    sys.exit(1)


def microns(value):
    return round(float(value) * 1000)


# Clearance of each routing layer
# The widest spacing that the layer's rules ask, from its SPACING lines and
# its spacing table, since an obstruction is wide metal to the top's router.
def clearances(tech_lef):
    text = open(tech_lef).read()
    found = {}
    for layer in ROUTING_LAYERS:
        block = re.search(rf"^LAYER {layer}\s*\n(.*?)^END {layer}\b", text, re.S | re.M)
        if not block:
            fail(f"{tech_lef}: no layer {layer}")
        body = re.sub(r'PROPERTY\s+\w+\s+"[^"]*"\s*;', "", block.group(1))
        values = [float(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)", body, re.M)]
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([\d.\s]+?)\s+(WIDTH[^;]*);", body)
        if table:
            lengths = len(table.group(1).split())
            for row in re.findall(r"WIDTH\s+([\d.\s]+)", table.group(2)):
                numbers = row.split()
                if len(numbers) != lengths + 1:
                    fail(f"{tech_lef}: unparsed spacing table row '{row.strip()}' of {layer}")
                values += [float(value) for value in numbers[1:]]
        if not values:
            fail(f"{tech_lef}: no spacing on {layer}")
        found[layer] = microns(max(values))
    return found


# Pins and obstructions of the macro
def read_abstract(lef):
    text = open(lef).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    obstruction_start = text.find("\n  OBS\n")
    if not size or obstruction_start < 0:
        fail(f"{lef}: no SIZE or no OBS")
    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text[:obstruction_start], re.S | re.M):
        name, body = match.groups()
        use = re.search(r"USE (\w+) ;", body)
        shapes = shapes_by_layer(body, f"{lef}: pin {name}")
        if not use or not shapes:
            fail(f"{lef}: unparsed pin {name}")
        pins.append((name, use.group(1), shapes))
    end = text.find("\n  END\n", obstruction_start)
    if end < 0:
        fail(f"{lef}: unterminated OBS")
    obstructions = shapes_by_layer(text[obstruction_start + 7:end], f"{lef}: OBS")
    return microns(size.group(1)), microns(size.group(2)), pins, obstructions


def shapes_by_layer(body, where):
    shapes = {}
    layer = None
    for line in body.splitlines():
        line = line.strip()
        if not line or line in ("PORT", "END") or re.match(r"(DIRECTION|USE|SHAPE|CLASS)\b", line):
            continue
        if found := re.fullmatch(r"LAYER (\S+) ;", line):
            layer = found.group(1)
        elif found := re.fullmatch(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line):
            if layer is None:
                fail(f"{where}: a RECT before any LAYER")
            shapes.setdefault(layer, []).append(db.Box(*(microns(value) for value in found.groups())))
        else:
            fail(f"{where}: unparsed line '{line}'")
    return shapes


# Lane from the die edge that a pin touches, across the pin, widened by the
# clearance on both sides
def lane(box, width, height, clearance):
    if box.left == 0:
        return db.Box(0, box.bottom - clearance, box.right, box.top + clearance)
    if box.right == width:
        return db.Box(box.left, box.bottom - clearance, width, box.top + clearance)
    if box.bottom == 0:
        return db.Box(box.left - clearance, 0, box.right + clearance, box.top)
    if box.top == height:
        return db.Box(box.left - clearance, box.bottom, box.right + clearance, height)
    return None


def main():
    if len(sys.argv) != 3:
        fail("usage: views_abstract.py ABSTRACT.lef TECH.lef")
    lef, tech_lef = sys.argv[1:]
    clearance = clearances(tech_lef)
    width, height, pins, obstructions = read_abstract(lef)
    die = db.Region(db.Box(0, 0, width, height))

    faults = []
    counts = {"signal": 0, "supply": 0, "lanes": 0}
    allowed = {layer: db.Region() for layer in ROUTING_LAYERS}
    blocked = {layer: db.Region(obstructions.get(layer, [])) for layer in ROUTING_LAYERS}
    for name, use, shapes in pins:
        supply = use in ("POWER", "GROUND")
        for layer, boxes in shapes.items():
            if layer not in ROUTING_LAYERS:
                faults.append(f"pin {name} on {layer}, no routing layer")
                continue
            for box in boxes:
                counts["supply" if supply else "signal"] += 1
                if not (blocked[layer] & db.Region(box)).is_empty():
                    faults.append(f"pin {name} shape {box} lies under an obstruction on {layer}")
                elif not (blocked[layer] & db.Region(box.enlarged(clearance[layer]))).is_empty():
                    faults.append(f"pin {name} shape {box} has an obstruction within {clearance[layer]} nm on {layer}")
                allowed[layer].insert(box.enlarged(clearance[layer]))
                if supply:
                    continue
                access = lane(box, width, height, clearance[layer])
                if access is None:
                    faults.append(f"pin {name} shape {box} touches no die edge")
                elif not (blocked[layer] & db.Region(access)).is_empty():
                    faults.append(f"pin {name} has no clear lane on {layer} from the die edge")
                else:
                    counts["lanes"] += 1

    # Routing layers are obstructed everywhere else inside the die
    for layer in ROUTING_LAYERS:
        if blocked[layer].is_empty():
            faults.append(f"no obstruction on {layer}")
            continue
        if not (blocked[layer] - die).is_empty():
            faults.append(f"obstruction on {layer} outside the die")
        open_area = (die - blocked[layer]) - allowed[layer]
        if not open_area.is_empty():
            faults.append(f"{layer} is open over {open_area.area() / 1e6:.3f} um2 away from its pins, first at {open_area.bbox()}")
        print(f"{layer}: clearance {clearance[layer] / 1000:.3f} um, {blocked[layer].count()} obstruction shapes, "
              f"open {(die - blocked[layer]).area() / 1e6:.3f} um2")

    for fault in faults[:12]:
        print(f"  {fault}")
    if faults:
        fail(f"{lef}: {len(faults)} faults")
    print(f"VIEWS ABSTRACT PASS: {counts['signal']} signal and {counts['supply']} supply pin shapes clear of "
          f"obstructions, {counts['lanes']} edge lanes clear, M1 to M9 obstructed elsewhere")


if __name__ == "__main__":
    main()

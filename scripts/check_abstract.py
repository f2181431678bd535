# =============================================================================
# check_abstract.py   Abstract against the GDS, netlist and models
# =============================================================================
#
# klayout -zz -r scripts/check_abstract.py -rd lef=BLOCK.lef -rd gds=BLOCK.gds
#         -rd netlist=BLOCK.v -rd models="SS.lib TT.lib FF.lib"
#         -rd settings=flow/settings.tcl -rd tech=TECH.lef

import os
import re
import sys

import pya

# -----------------------------------------------------------------------------
# Verdicts
# -----------------------------------------------------------------------------

failures = 0
checks = 0


def verdict(name, passed, text):
    global failures, checks
    checks += 1
    print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {text}")
    if not passed:
        failures += 1


def finish():
    print(f"{checks} checks, {failures} failed")
    sys.exit(1 if failures or checks == 0 else 0)


def listed(items, count=4):
    items = sorted(items)
    text = ", ".join(items[:count])
    return text + (f" and {len(items) - count} more" if len(items) > count else "")


for name in ("lef", "gds", "netlist", "models", "settings", "tech"):
    if name not in globals():
        verdict("inputs", False, f"missing -rd {name}=...")
        finish()

lef_path = globals()["lef"]
gds_path = globals()["gds"]
netlist_path = globals()["netlist"]
model_paths = globals()["models"].split()
settings_path = globals()["settings"]
tech_path = globals()["tech"]

missing = [path for path in [lef_path, gds_path, netlist_path, settings_path, tech_path, *model_paths]
           if not os.path.isfile(path)]
if missing or not model_paths:
    verdict("inputs", False, f"cannot read {listed(missing) if missing else 'any model'}")
    finish()

design = "achillea_fme"

# Metal layers and their GDS numbers: drawn, pin and label purposes
metal_layers = {f"M{index}": index * 10 for index in range(2, 10)}
metal_layers["M1"] = 19
drawn_purpose, label_purpose, pin_purpose = 0, 2, 251

# -----------------------------------------------------------------------------
# Frozen die
# -----------------------------------------------------------------------------

with open(settings_path) as handle:
    match = re.search(r"^set\s+frozen_die\s+\{\s*([\d.]+)\s+([\d.]+)\s*\}", handle.read(), re.M)
if not match:
    verdict("inputs", False, f"no frozen_die in {settings_path}")
    finish()
die_width, die_height = float(match.group(1)), float(match.group(2))

# -----------------------------------------------------------------------------
# Routing layers of the technology
# -----------------------------------------------------------------------------

# Direction of each metal layer, and the spacing that a wide shape must keep
# from a shape of a given parallel run: the last row of the spacing table, or
# the plain spacing where the layer has no table. The layers come before the
# vias, whose LAYER lines end the reading.
layer_rules = {}
with open(tech_path) as handle:
    layer = None
    table = None
    for line in handle:
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] in ("VIA", "VIARULE"):
            break
        if words[0] == "LAYER" and len(words) == 2 and table is None:
            layer = words[1] if words[1] in metal_layers else None
            if layer:
                layer_rules[layer] = {"direction": None, "spacing": None, "runs": None, "rows": []}
        elif layer is None:
            continue
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = table = None
        elif words[0] == "DIRECTION":
            layer_rules[layer]["direction"] = words[1]
        elif words[0] == "SPACING" and len(words) == 2 and layer_rules[layer]["spacing"] is None:
            layer_rules[layer]["spacing"] = float(words[1])
        elif words[0] == "SPACINGTABLE":
            table = []
        elif table is not None and words[0] == "PARALLELRUNLENGTH":
            layer_rules[layer]["runs"] = [float(word) for word in words[1:]]
        elif table is not None and words[0] == "WIDTH":
            layer_rules[layer]["rows"].append((float(words[1]), [float(word) for word in words[2:]]))
            if line.split("#")[0].rstrip().endswith(";"):
                table = None

faulty = [name for name, rule in layer_rules.items() if rule["direction"] not in ("HORIZONTAL", "VERTICAL")
          or (rule["spacing"] is None and not rule["rows"])]
if len(layer_rules) != len(metal_layers) or faulty:
    verdict("tech:read", False, f"no direction or spacing for {listed(faulty or set(metal_layers) - set(layer_rules))}")
    finish()


# Spacing from a shape of the given parallel run to a narrow shape (the first
# row of the table) and to a wide one (the last row), and the width from
# which a shape counts as wide
def spacings(layer, run):
    rule = layer_rules[layer]
    plain = rule["spacing"] or 0.0
    if not rule["rows"]:
        return plain, plain, None

    def lookup(values):
        found = values[0]
        for length, value in zip(rule["runs"], values):
            if run >= length:
                found = value
        return max(found, plain)
    return lookup(rule["rows"][0][1]), lookup(rule["rows"][-1][1]), rule["rows"][-1][0]


# -----------------------------------------------------------------------------
# LEF abstract
# -----------------------------------------------------------------------------

# Pins by name with their direction, use and shapes, and obstructions by layer
lef_pins = {}
lef_obstructions = {}
lef_size = None
lef_origin = (0.0, 0.0)
unread = []

with open(lef_path) as handle:
    macro = pin = None
    in_obstruction = False
    layer = None
    for number, line in enumerate(handle, 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro = words[1]
        elif macro != design:
            continue
        elif keyword == "SIZE" and len(words) == 4:
            lef_size = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN" and len(words) == 3:
            lef_origin = (float(words[1]), float(words[2]))
        elif keyword == "PIN":
            pin = words[1]
            lef_pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif keyword == "DIRECTION" and pin:
            lef_pins[pin]["direction"] = words[1].lower()
        elif keyword == "USE" and pin:
            lef_pins[pin]["use"] = words[1]
        elif keyword == "OBS":
            in_obstruction = True
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            try:
                box = tuple(float(word) for word in words[-4:])
            except ValueError:
                unread.append(number)
                continue
            if in_obstruction:
                lef_obstructions.setdefault(layer, []).append(box)
            elif pin:
                lef_pins[pin]["shapes"].append((layer, *box))
            else:
                unread.append(number)
        elif keyword == "END" and len(words) == 2 and words[1] == pin:
            pin = None
            layer = None
        elif keyword == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif keyword == "END" and len(words) == 2 and words[1] == design:
            macro = None
        elif keyword in ("POLYGON", "PATH", "VIA"):
            unread.append(number)

if lef_size is None or not lef_pins:
    verdict("lef:read", False, f"no macro {design} with a size and pins in {lef_path}")
    finish()
if unread:
    verdict("lef:read", False, f"shapes not understood on lines {listed([str(n) for n in unread])}")

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(gds_path)
dbu = layout.dbu
tops = [layout.cell(index) for index in layout.each_top_cell()]
if len(tops) != 1 or tops[0].name != design:
    verdict("gds:read", False, f"top cells {listed([cell.name for cell in tops])}, not {design} alone")
    finish()
top = tops[0]


def to_dbu(value):
    return int(round(value / dbu))


def box_dbu(x1, y1, x2, y2):
    return pya.Box(to_dbu(x1), to_dbu(y1), to_dbu(x2), to_dbu(y2))


def gds_layer(number, purpose):
    return layout.find_layer(number, purpose)


# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

tolerance = 0.001
die_box = box_dbu(0, 0, die_width, die_height)

lef_ok = (abs(lef_size[0] - die_width) < tolerance and abs(lef_size[1] - die_height) < tolerance
          and abs(lef_origin[0]) < tolerance and abs(lef_origin[1]) < tolerance)
verdict("outline:lef", lef_ok,
        f"SIZE {lef_size[0]:.3f} x {lef_size[1]:.3f} um at ORIGIN {lef_origin[0]:g} {lef_origin[1]:g}, "
        f"frozen die {die_width:.3f} x {die_height:.3f} um")

die_layer = gds_layer(235, 0)
die_boxes = [] if die_layer is None else [shape.box for shape in top.shapes(die_layer).each() if shape.is_box()]
extent = top.bbox()
if len(die_boxes) != 1:
    verdict("outline:gds", False, f"{len(die_boxes)} die area boxes on 235/0, not one")
else:
    drawn = die_boxes[0]
    verdict("outline:gds", drawn == die_box and die_box.contains(extent.p1) and die_box.contains(extent.p2),
            f"die area {drawn.to_dtype(dbu)}, every shape within {extent.to_dtype(dbu)}")

# -----------------------------------------------------------------------------
# Pins against GDS shapes and labels
# -----------------------------------------------------------------------------

# The block's pins and labels are in the top cell, on the pin and label
# purposes of their metal layer
def touching(name, purpose, box):
    index = gds_layer(metal_layers[name], purpose)
    return [] if index is None else list(top.shapes(index).each_touching(box))


faults = []
bare = []
for name, pin in sorted(lef_pins.items()):
    if not pin["shapes"]:
        faults.append(f"{name} has no shapes")
        continue
    labelled = False
    for layer, x1, y1, x2, y2 in pin["shapes"]:
        if layer not in metal_layers:
            faults.append(f"{name} on {layer}, not a metal layer")
            continue
        box = box_dbu(x1, y1, x2, y2)
        shapes = pya.Region([shape.polygon for shape in touching(layer, pin_purpose, box)])
        if not (pya.Region(box) - shapes).is_empty():
            faults.append(f"{name} {layer} ({x1:g} {y1:g} {x2:g} {y2:g}) has no GDS pin shape")
            continue
        metal = pya.Region([shape.polygon for shape in touching(layer, drawn_purpose, box)])
        if not (pya.Region(box) - metal).is_empty():
            bare.append(name)
        for label in touching(layer, label_purpose, shapes.bbox()):
            if label.is_text() and label.text_string == name:
                point = label.text_pos
                spot = pya.Region(pya.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1))
                labelled = labelled or not shapes.interacting(spot).is_empty()
    if not labelled:
        faults.append(f"{name} has no label of its own on its pin shape")

# Every label on a metal layer names a pin of the abstract
strays = set()
for name, number in metal_layers.items():
    index = gds_layer(number, label_purpose)
    if index is not None:
        strays.update(shape.text_string for shape in top.shapes(index).each()
                      if shape.is_text() and shape.text_string not in lef_pins)
if strays:
    faults.append(f"GDS labels without a LEF pin: {listed(strays)}")

shape_count = sum(len(pin["shapes"]) for pin in lef_pins.values())
verdict("pins:gds", not faults,
        f"{len(lef_pins)} pins, {shape_count} shapes, each on a GDS pin shape of its layer with its label"
        if not faults else f"{len(faults)} faults: {'; '.join(faults[:4])}")

# A pin of a port that the logic leaves unconnected has no wire under it
if bare:
    print(f"NOTE  {'pins:metal':<22} {len(set(bare))} pins without drawn metal under the pin shape: {listed(set(bare))}")

# -----------------------------------------------------------------------------
# Pin access and obstructions over the outline
# -----------------------------------------------------------------------------

# A pin's access is its shape carried to the nearest block edge along its
# layer's direction (both edges when they are equally near). No obstruction of
# the pin's layer may come within the narrow spacing of it, and no wide one
# within the wide spacing, so that a top reaches the pin on its own layer.
def access(layer, x1, y1, x2, y2, spacing):
    horizontal = layer_rules[layer]["direction"] == "HORIZONTAL"
    low, high = (x1, die_width - x2) if horizontal else (y1, die_height - y2)
    nearest = min(low, high)
    if horizontal:
        x1 = 0.0 if low - nearest < tolerance else x1
        x2 = die_width if high - nearest < tolerance else x2
    else:
        y1 = 0.0 if low - nearest < tolerance else y1
        y2 = die_height if high - nearest < tolerance else y2
    return box_dbu(x1 - spacing, y1 - spacing, x2 + spacing, y2 + spacing) & die_box


# Obstructions by layer, and the part of them that is wide: what remains
# after shrinking and growing by just under half the wide width
blocked_by_layer = {}
wide_by_layer = {}
for name in metal_layers:
    blocked = pya.Region()
    for box in lef_obstructions.get(name, []):
        blocked.insert(box_dbu(*box))
    blocked_by_layer[name] = blocked.merged()
    threshold = spacings(name, 0.0)[2]
    half = max(to_dbu(threshold) // 2, 0) if threshold else 0
    wide_by_layer[name] = blocked_by_layer[name].sized(-half).sized(half) if half else blocked_by_layer[name]

accesses = {}
pin_shapes = {}
covered_pins = []
for name, pin in sorted(lef_pins.items()):
    for layer, x1, y1, x2, y2 in pin["shapes"]:
        if layer not in metal_layers:
            continue
        narrow, wide, _ = spacings(layer, max(x2 - x1, y2 - y1))
        near = pya.Region(access(layer, x1, y1, x2, y2, narrow))
        far = access(layer, x1, y1, x2, y2, wide)
        accesses.setdefault(layer, pya.Region()).insert(far)
        pin_shapes.setdefault(layer, pya.Region()).insert(box_dbu(x1, y1, x2, y2))
        if not (blocked_by_layer[layer] & near).is_empty() or not (wide_by_layer[layer] & pya.Region(far)).is_empty():
            covered_pins.append(f"{name} {layer} ({x1:g} {y1:g} {x2:g} {y2:g})")
verdict("pins:access", not covered_pins,
        f"{shape_count} pin shapes clear on their own layer over the pin and out to the block edge"
        if not covered_pins else
        f"{len(covered_pins)} pin shapes under or too near an obstruction of their layer: {listed(covered_pins)}")

# Every metal layer that the GDS uses must be blocked over the outline, but
# for the pins' accesses
used = []
uncovered = []
for name, number in sorted(metal_layers.items(), key=lambda item: item[1]):
    index = gds_layer(number, drawn_purpose)
    if index is None or top.bbox_per_layer(index).empty():
        continue
    used.append(name)
    allowed = accesses.get(name, pya.Region()).merged()
    if not (pya.Region(die_box) - blocked_by_layer[name] - allowed).is_empty():
        uncovered.append(name)
verdict("obstructions:outline", bool(used) and not uncovered,
        f"{', '.join(used)} blocked over the outline but for the pin accesses" if not uncovered
        else f"{', '.join(uncovered)} open beyond the pin accesses")

# The openings may show only pin metal: every drawn shape in them must join a
# pin shape of its layer
hidden = []
for name, number in sorted(metal_layers.items(), key=lambda item: item[1]):
    index = gds_layer(number, drawn_purpose)
    if index is None:
        continue
    openings = pya.Region(die_box) - blocked_by_layer[name]
    if openings.is_empty():
        continue
    metal = pya.Region(top.begin_shapes_rec(index)).merged()
    pins = pin_shapes.get(name, pya.Region())
    strays = (metal & openings).not_interacting(pins)
    if not strays.is_empty():
        box = strays.bbox().to_dtype(dbu)
        hidden.append(f"{name}: {strays.count()} shapes within {box}")
verdict("obstructions:openings", not hidden,
        "the openings show only metal joined to a pin of their layer" if not hidden
        else f"metal of no pin in the openings on {'; '.join(hidden)}")

# -----------------------------------------------------------------------------
# Ports of the abstract, netlist and models
# -----------------------------------------------------------------------------

# Port widths from the bit names of a view
def buses(bits):
    widths = {}
    for bit in bits:
        match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
        base, index = (match.group(1), int(match.group(2))) if match else (bit, None)
        widths.setdefault(base, []).append(index)
    result = {}
    for base, indices in widths.items():
        if indices == [None]:
            result[base] = 1
        elif None in indices or sorted(indices) != list(range(len(indices))):
            result[base] = -1
        else:
            result[base] = len(indices)
    return result


lef_ports = {name: pin["direction"] for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
lef_supplies = sorted(name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND"))

netlist_ports = {}
with open(netlist_path) as handle:
    in_module = False
    for line in handle:
        if re.match(rf"module\s+{design}\b", line):
            in_module = True
        elif not in_module:
            continue
        elif line.startswith("endmodule"):
            break
        else:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, msb, lsb, name = match.groups()
                if msb is None:
                    netlist_ports[name] = direction
                else:
                    for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        netlist_ports[f"{name}[{index}]"] = direction
if not netlist_ports:
    verdict("netlist:read", False, f"no module {design} with ports in {netlist_path}")


def read_model(path):
    with open(path) as handle:
        text = handle.read()
    declared = {}
    for match in re.finditer(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?bit_width\s*:\s*(\d+)', text):
        declared[match.group(1)] = int(match.group(2))
    cell = re.search(rf'cell\s*\(\s*"?{design}"?\s*\)', text)
    if not cell:
        return None, None, None

    # A pin without a direction of its own takes that of its bus
    ports = {}
    supplies = []
    bus_of = {}
    bus_direction = {}
    pin = bus = None
    pattern = r'\b(pg_pin|pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)|\bdirection\s*:\s*"?(\w+)'
    for match in re.finditer(pattern, text[cell.end():]):
        kind, name, direction = match.groups()
        if kind == "pg_pin":
            supplies.append(name)
            pin = bus = None
        elif kind == "bus":
            bus, pin = name, None
        elif kind == "pin":
            pin = name
            ports.setdefault(pin, None)
            if bus and name.startswith(bus + "["):
                bus_of[pin] = bus
        elif pin and ports[pin] is None:
            ports[pin] = direction
        elif bus and not pin:
            bus_direction[bus] = direction
    for name, direction in ports.items():
        if direction is None:
            ports[name] = bus_direction.get(bus_of.get(name))
    return ports, supplies, declared


views = {"lef": lef_ports}
for path in model_paths:
    ports, supplies, declared = read_model(path)
    corner = re.sub(rf"^{design}_?|\.lib$", "", os.path.basename(path)) or "model"
    label = f"model_{corner}"
    if not ports:
        verdict(f"{label}:read", False, f"no cell {design} with pins in {path}")
        continue
    views[label] = ports
    widths = buses(ports)
    wrong = sorted(base for base, width in declared.items() if widths.get(base) != width)
    faults = []
    if sorted(supplies) != lef_supplies:
        faults.append(f"supplies {listed(supplies)} against the LEF's {listed(lef_supplies)}")
    if wrong:
        faults.append(f"bus types unlike their pins: {listed(wrong)}")
    verdict(f"supplies:{label}", not faults,
            f"{listed(supplies)} as in the LEF, {len(declared)} bus types alike" if not faults else "; ".join(faults))

reference_widths = buses(netlist_ports)
for label, ports in views.items():
    name = f"ports:{label}"
    only_view = [port for port in ports if port not in netlist_ports]
    only_netlist = [port for port in netlist_ports if port not in ports]
    turned = [port for port in ports if port in netlist_ports and ports[port] != netlist_ports[port]]
    widths = buses(ports)
    unlike = [base for base in set(widths) & set(reference_widths) if widths[base] != reference_widths[base]]
    faults = []
    if only_view:
        faults.append(f"not in the netlist: {listed(only_view)}")
    if only_netlist:
        faults.append(f"missing here: {listed(only_netlist)}")
    if turned:
        faults.append(f"direction differs: {listed(turned)}")
    if unlike:
        faults.append(f"bus width differs: {listed(unlike)}")
    verdict(name, not faults,
            f"{len(ports)} port bits in {len(widths)} ports, as in the netlist" if not faults else "; ".join(faults))

finish()

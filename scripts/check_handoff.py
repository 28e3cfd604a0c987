#!/usr/bin/env python3
# ============================================================================
# check_handoff.py    Consistency of the top's handoff views
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

NOTCH_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYER = "M7"
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
TOP = "trf_top"


class Unreadable(Exception):
    pass


def unparsed(path, number, line):
    raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()[:120]}")


def read_text(path):
    if not os.path.isfile(path):
        raise Unreadable(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


# ============================================================================
# Liberty
# ============================================================================

class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def split_arguments(text):
    items = re.findall(r'"[^"]*"|[^,\s"]+', text)
    return [item.strip('"') for item in items]


# write_timing_model leaves the semicolon off its area line, so a simple
# attribute may end without one
LIBERTY_OPEN = re.compile(r'^\s*([A-Za-z_][\w.]*)\s*\(([^()]*)\)\s*\{\s*$')
LIBERTY_CLOSE = re.compile(r'^\s*\}\s*;?\s*$')
LIBERTY_SIMPLE = re.compile(r'^\s*([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^";]+?)\s*;?\s*$')
LIBERTY_COMPLEX = re.compile(r'^\s*([A-Za-z_][\w.]*)\s*\((.*)\)\s*;\s*$')


def read_liberty(path):
    text = read_text(path)

    # Comments become blanks with their line breaks kept
    text = re.sub(r'/\*.*?\*/', lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)

    root = Group("file", [], 0)
    stack = [root]
    pending = ""
    start = 0
    for number, line in enumerate(text.split("\n"), 1):
        if pending:
            line = pending + line
        else:
            start = number
        if line.rstrip().endswith("\\"):
            pending = line.rstrip()[:-1]
            continue
        pending = ""
        if not line.strip():
            continue
        match = LIBERTY_OPEN.match(line)
        if match:
            group = Group(match.group(1), split_arguments(match.group(2)), start)
            stack[-1].children.append(group)
            stack.append(group)
            continue
        if LIBERTY_CLOSE.match(line):
            if len(stack) == 1:
                unparsed(path, start, line)
            stack.pop()
            continue
        match = LIBERTY_SIMPLE.match(line)
        if match:
            stack[-1].attributes[match.group(1)] = match.group(2).strip('"')
            continue
        match = LIBERTY_COMPLEX.match(line)
        if match:
            stack[-1].complex.setdefault(match.group(1), []).append(
                (split_arguments(match.group(2)), start))
            continue
        unparsed(path, start, line)
    if len(stack) != 1 or pending:
        raise Unreadable(f"{path}: unbalanced groups at the end of the file")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} library groups, expected one")
    return libraries[0]


def liberty_unit(library, path):
    match = re.fullmatch(r'1(ps|ns)', library.attributes.get("time_unit", ""))
    if not match:
        raise Unreadable(f"{path}: time_unit '{library.attributes.get('time_unit')}' not read")
    time_scale = {"ps": 1.0, "ns": 1000.0}[match.group(1)]
    load = library.complex.get("capacitive_load_unit")
    if not load or len(load[0][0]) != 2 or load[0][0][1].lower() not in ("ff", "pf"):
        raise Unreadable(f"{path}: capacitive_load_unit not read")
    load_scale = float(load[0][0][0]) * {"ff": 1.0, "pf": 1000.0}[load[0][0][1].lower()]
    return time_scale, load_scale


def numbers(table, name, path):
    entries = table.complex.get(name)
    if not entries:
        raise Unreadable(f"{path}:{table.line}: {table.kind} has no {name}")
    values = []
    for text in entries[0][0]:
        for value in text.split(","):
            try:
                values.append(float(value))
            except ValueError:
                raise Unreadable(f"{path}:{entries[0][1]}: '{value}' is no number")
    return values


def liberty_ports(library, path):
    cells = [cell for cell in library.find("cell") if cell.args == [TOP]]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells named {TOP}, expected one")
    cell = cells[0]
    types = {group.args[0]: group for group in library.find("type")}
    ports = {}
    pins = {}
    faults = []

    # write_timing_model gives the supplies as plain input pins. They must
    # carry no arc, and stay out of the port comparison as in the LEF.
    for pin in cell.find("pin"):
        name = pin.args[0]
        if name in SUPPLY_PINS:
            if pin.find("timing"):
                faults.append(f"supply pin {name} in {path} has timing arcs")
            continue
        if "[" in name:
            raise Unreadable(f"{path}:{pin.line}: bus bit {name} outside a bus")
        ports[name] = (pin.attributes.get("direction"), None)
        pins[name] = pin

    for bus in cell.find("bus"):
        name = bus.args[0]
        kind = types.get(bus.attributes.get("bus_type"))
        if kind is None:
            raise Unreadable(f"{path}:{bus.line}: bus {name} has no type")
        width = int(kind.attributes["bit_width"])
        first = int(kind.attributes["bit_from"])
        last = int(kind.attributes["bit_to"])
        indices = set()
        directions = set()
        for pin in bus.find("pin"):
            match = re.fullmatch(re.escape(name) + r'\[(\d+)\]', pin.args[0])
            if not match:
                raise Unreadable(f"{path}:{pin.line}: pin {pin.args[0]} in bus {name}")
            indices.add(int(match.group(1)))
            directions.add(pin.attributes.get("direction", bus.attributes.get("direction")))
            pins[pin.args[0]] = pin
        if width != len(indices) or indices != set(range(min(first, last), max(first, last) + 1)):
            faults.append(f"{name} in {path} has type width {width} "
                          f"({first}:{last}) and {len(indices)} member pins")
        if len(directions) != 1:
            faults.append(f"{name} in {path} mixes directions {sorted(map(str, directions))}")
        ports[name] = (directions.pop() if directions else None, indices)
    return ports, pins, faults


# ============================================================================
# Mean clock arrival
# ============================================================================

ARRIVAL_LINE = re.compile(r'\s*(\S+)\s+(-?\d+(?:\.\d+)?)\s+(ps|ns)\s*')


def read_arrivals(path):
    """Returns {clock: mean register arrival in ps} from a model's side file."""
    text = read_text(path)
    means = {}
    for number, line in enumerate(text.split("\n"), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = ARRIVAL_LINE.fullmatch(line)
        if not match or match.group(1) in means:
            unparsed(path, number, line)
        means[match.group(1)] = float(match.group(2)) * {"ps": 1.0, "ns": 1000.0}[match.group(3)]
    if not means:
        raise Unreadable(f"{path}: no mean clock arrival")
    return means


# ============================================================================
# LEF
# ============================================================================

def read_lef(path):
    text = read_text(path)
    macro = None
    macros = 0
    units = None
    state = "library"
    pin = None
    layer = None
    for number, raw in enumerate(text.split("\n"), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.replace(";", " ; ").split()
        keyword = words[0]

        if state == "library":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and words[-1] == ";":
                continue
            if line == "UNITS":
                state = "units"
                continue
            if keyword == "MACRO" and len(words) == 2:
                macros += 1
                macro = {"name": words[1], "size": None, "origin": (0.0, 0.0),
                         "pins": {}, "obs": []}
                state = "macro"
                continue
            if line == "END LIBRARY":
                state = "done"
                continue

        elif state == "units":
            if keyword == "DATABASE" and words[1] == "MICRONS" and words[-1] == ";":
                units = int(words[2])
                continue
            if line == "END UNITS":
                state = "library"
                continue

        elif state == "macro":
            if keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE") and words[-1] == ";":
                continue
            if keyword == "ORIGIN" and len(words) == 4:
                macro["origin"] = (float(words[1]), float(words[2]))
                continue
            if keyword == "SIZE" and len(words) == 5 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
                continue
            if keyword == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                if pin["name"] in macro["pins"]:
                    raise Unreadable(f"{path}:{number}: pin {pin['name']} given twice")
                macro["pins"][pin["name"]] = pin
                state = "pin"
                continue
            if line == "OBS":
                state = "obs"
                continue
            if line == f"END {macro['name']}":
                state = "library"
                continue

        elif state == "pin":
            if keyword == "DIRECTION" and words[-1] == ";":
                pin["direction"] = words[1].upper()
                continue
            if keyword == "USE" and len(words) == 3:
                pin["use"] = words[1].upper()
                continue
            if keyword == "SHAPE" or keyword.startswith("ANTENNA"):
                continue
            if line == "PORT":
                state = "port"
                layer = None
                continue
            if line == f"END {pin['name']}":
                state = "macro"
                continue

        elif state in ("port", "obs"):
            target = pin["shapes"] if state == "port" else macro["obs"]
            if keyword == "LAYER" and len(words) == 3:
                layer = words[1]
                continue
            if keyword in ("RECT", "POLYGON") and words[-1] == ";" and layer:
                try:
                    values = [float(value) for value in words[1:-1]]
                except ValueError:
                    unparsed(path, number, raw)
                if (keyword == "RECT" and len(values) == 4) or \
                   (keyword == "POLYGON" and len(values) >= 6 and len(values) % 2 == 0):
                    target.append((layer, keyword, values))
                    continue
            if line == "END":
                state = "pin" if state == "port" else "macro"
                continue

        unparsed(path, number, raw)

    if state != "done":
        raise Unreadable(f"{path}: ends inside {state}")
    if macros != 1 or macro["name"] != TOP:
        raise Unreadable(f"{path}: expected one macro {TOP}")
    if macro["size"] is None or units is None:
        raise Unreadable(f"{path}: no SIZE or no DATABASE MICRONS")
    macro["units"] = units
    return macro


def lef_ports(macro, path):
    ports = {}
    faults = []
    buses = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if SUPPLY_PINS.get(name) != pin["use"]:
                faults.append(f"supply pin {name} in {path} is {pin['use']}")
            continue
        if name in SUPPLY_PINS:
            faults.append(f"pin {name} in {path} is {pin['use']}, not {SUPPLY_PINS[name]}")
            continue
        direction = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(pin["direction"])
        if direction is None:
            faults.append(f"pin {name} in {path} has direction {pin['direction']}")
        match = re.fullmatch(r'(.+)\[(\d+)\]', name)
        if match:
            buses.setdefault(match.group(1), []).append((int(match.group(2)), direction))
        else:
            ports[name] = (direction, None)
    for name, bits in buses.items():
        directions = {direction for _, direction in bits}
        if len(directions) != 1:
            faults.append(f"bus {name} in {path} mixes directions {sorted(map(str, directions))}")
        ports[name] = (directions.pop(), {index for index, _ in bits})
    return ports, faults


# ============================================================================
# Netlist and DEF
# ============================================================================

def netlist_ports(path):
    text = read_text(path)
    text = re.sub(r'/\*.*?\*/', " ", text, flags=re.S)
    text = re.sub(r'//[^\n]*', " ", text)
    headers = list(re.finditer(r'\bmodule\s+' + TOP + r'\s*\((.*?)\)\s*;', text, re.S))
    if len(headers) != 1:
        raise Unreadable(f"{path}: {len(headers)} modules {TOP}, expected one")
    header = headers[0]
    body = text[header.end():text.index("endmodule", header.end())]
    listed = [name.strip() for name in header.group(1).split(",")]
    ports = {}
    for statement in body.split(";"):
        match = re.match(r'\s*(input|output|inout)\b\s*(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?(.*)$',
                         statement, re.S)
        if not match:
            continue
        for name in match.group(4).split(","):
            name = name.strip()
            if not re.fullmatch(r'[A-Za-z_]\w*', name):
                raise Unreadable(f"{path}: port declaration '{statement.strip()[:80]}' not read")
            if name in SUPPLY_PINS:
                continue
            if name in ports:
                raise Unreadable(f"{path}: port {name} declared twice")
            indices = None
            if match.group(2) is not None:
                low, high = sorted((int(match.group(2)), int(match.group(3))))
                indices = set(range(low, high + 1))
            ports[name] = (match.group(1), indices)
    listed = [name for name in listed if name not in SUPPLY_PINS]
    if sorted(listed) != sorted(ports):
        raise Unreadable(f"{path}: port list and port declarations of {TOP} differ")
    return ports


def read_def(path):
    if not os.path.isfile(path):
        raise Unreadable(f"missing file {path}")
    units = None
    die = None
    placement = []
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section == "BLOCKAGES":
                if words[:2] == ["END", "BLOCKAGES"]:
                    break
                match = re.fullmatch(r'- (LAYER \S+|PLACEMENT) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;',
                                     " ".join(words))
                if not match:
                    unparsed(path, number, line)
                if match.group(1) == "PLACEMENT":
                    placement.append(tuple(int(match.group(index)) for index in range(2, 6)))
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = re.findall(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                die = [(int(x), int(y)) for x, y in points]
            elif words[0] == "BLOCKAGES":
                section = "BLOCKAGES"
            elif words[:2] == ["END", "DESIGN"]:
                break
    if units is None or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    return units, die, placement


def floorplan(def_path):
    units, die, placement = read_def(def_path)
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        outline = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    else:
        outline = die
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    box = (min(xs), min(ys), max(xs), max(ys))
    corners = {(box[0], box[1]), (box[2], box[1]), (box[2], box[3]), (box[0], box[3])}

    # The notch is the bounding box's missing corner, or the placement
    # blockage that reaches the die's north-east corner when the DEF gives
    # the die as a rectangle.
    if len(outline) == 6:
        missing = corners - set(outline)
        inner = [point for point in outline if point not in corners]
        if len(missing) != 1 or len(inner) != 1:
            raise Unreadable(f"{def_path}: DIEAREA {outline} is no L")
        (cx, cy), (mx, my) = inner[0], missing.pop()
        notch = (min(cx, mx), min(cy, my), max(cx, mx), max(cy, my))
        source = "DIEAREA"
    elif len(outline) == 4:
        reaching = [rect for rect in placement if rect[2] == box[2] and rect[3] == box[3]]
        if len(reaching) != 1:
            raise Unreadable(f"{def_path}: rectangular DIEAREA and {len(reaching)} placement "
                             f"blockages at the north-east corner, expected one")
        notch = reaching[0]
        source = "placement blockage"
    else:
        raise Unreadable(f"{def_path}: DIEAREA with {len(outline)} points")
    if notch[2:] != box[2:]:
        raise Unreadable(f"{def_path}: the notch {notch} is not at the die's north-east corner")
    return {"units": units, "box": box, "notch": notch, "notch_source": source}


# ============================================================================
# Constraints
# ============================================================================

# The SDC is run in tclsh on stand-ins for the timing commands, which keep
# the clocks, the port delays and the output load. The sign-off helper
# sourced by the SDC is replaced by its one command used here.
SDC_STANDINS = r'''
set port_names [dict keys $port_directions]
proc emit {args} { puts [join $args "\t"] }
proc port_match {pattern} {
  set pattern [string map {[ \\[ ] \\]} $pattern]
  set found [lsearch -all -inline -glob $::port_names $pattern]
  if {![llength $found]} {
    set found [lsearch -all -inline -glob $::port_names "$pattern\\\[*\\\]"]
  }
  return $found
}
proc get_ports {args} {
  set found {}
  foreach pattern [concat {*}[lsearch -all -inline -not -glob $args -*]] {
    set matched [port_match $pattern]
    if {![llength $matched]} { error "get_ports: no port matches $pattern" }
    lappend found {*}$matched
  }
  return $found
}
proc all_inputs {args} {
  dict keys [dict filter $::port_directions value in*]
}
proc all_outputs {args} {
  dict keys [dict filter $::port_directions script {name direction} {expr {$direction in {output inout}}}]
}
proc get_clocks {args} { lsearch -all -inline -not -glob $args -* }
proc all_clocks {} { dict keys $::clocks }
proc get_lib_cells {args} { return {} }
proc at_mean_arrival {clock} { list -clock $clock }
set clocks {}
proc create_clock {args} {
  set name ""
  set period ""
  set objects {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -name     { set name [lindex $args [incr index]] }
      -period   { set period [lindex $args [incr index]] }
      -waveform { error "create_clock: -waveform not read" }
      -add      {}
      default   { lappend objects {*}$word }
    }
  }
  if {$name eq ""} { set name [lindex $objects 0] }
  dict set ::clocks $name $period
  emit clock $name $period [join $objects " "]
}
proc port_delay {kind args} {
  set clock ""
  set sides {max min}
  set values {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -clock          { set clock [lindex $args [incr index]] }
      -reference_pin  { incr index }
      -max            { set sides max }
      -min            { set sides min }
      -add_delay      {}
      -rise - -fall   {}
      -clock_fall     { error "$kind: -clock_fall not read" }
      default         { lappend values $word }
    }
  }
  if {[llength $values] != 2 || $clock eq ""} { error "$kind: '$args' not read" }
  lassign $values delay ports
  if {"max" in $sides} {
    foreach port $ports { emit $kind $port $clock $delay }
  }
}
proc set_input_delay {args} { port_delay input {*}$args }
proc set_output_delay {args} { port_delay output {*}$args }
proc set_load {args} {
  set values [lsearch -all -inline -not -glob $args -*]
  if {[llength $values] != 2} { error "set_load: '$args' not read" }
  lassign $values load ports
  foreach port $ports { emit load $port $load }
}
foreach command {set_clock_uncertainty set_case_analysis set_timing_derate set_driving_cell
                 set_max_delay set_min_delay set_false_path set_multicycle_path
                 set_propagated_clock set_clock_groups set_input_transition set_clock_latency
                 set_clock_transition set_max_transition set_max_fanout set_max_capacitance} {
  proc $command {args} {}
}
rename source tcl_source
proc source {path} {
  if {![string match */signoff/sdc.tcl $path]} { error "source $path not read" }
}
'''


def read_sdc(path, ports):
    if not os.path.isfile(path):
        raise Unreadable(f"missing file {path}")
    if shutil.which("tclsh") is None:
        raise Unreadable("tclsh not found, the SDC cannot be read")
    directions = []
    for name, (direction, indices) in sorted(ports.items()):
        if indices is None:
            directions += [name, direction]
        else:
            for index in sorted(indices):
                directions += [f"{name}[{index}]", direction]
    with tempfile.TemporaryDirectory() as work:
        script = os.path.join(work, "sdc.tcl")
        with open(script, "w") as handle:
            handle.write("set port_directions {" + " ".join("{%s}" % word for word in directions) + "}\n")
            handle.write(SDC_STANDINS)
            handle.write("tcl_source {%s}\n" % os.path.abspath(path))
        result = subprocess.run(["tclsh", script], capture_output=True, text=True, timeout=120)
    if result.returncode != 0:
        raise Unreadable(f"{path} not read: {result.stderr.strip().splitlines()[0] if result.stderr.strip() else 'tclsh failed'}")
    clocks = {}
    delays = {"input": {}, "output": {}}
    loads = {}
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "clock" and len(fields) == 4:
            clocks[fields[1]] = (float(fields[2]), fields[3].split())
        elif fields[0] in delays and len(fields) == 4:
            key = (fields[1], fields[2])
            delays[fields[0]][key] = max(float(fields[3]), delays[fields[0]].get(key, float("-inf")))
        elif fields[0] == "load" and len(fields) == 3:
            loads[fields[1]] = float(fields[2])
        else:
            raise Unreadable(f"{path}: output line '{line}' of the SDC run not read")
    return clocks, delays, loads


# ============================================================================
# Checks
# ============================================================================

def compare_ports(reference, other, label):
    faults = []
    for name in sorted(set(reference) | set(other)):
        if name not in other:
            bits = "" if reference[name][1] is None else f" (bus of {len(reference[name][1])})"
            faults.append(f"port {name}{bits} missing from {label}")
            continue
        if name not in reference:
            faults.append(f"port {name} in {label} is not in the netlist")
            continue
        direction, indices = reference[name]
        other_direction, other_indices = other[name]
        if direction != other_direction:
            faults.append(f"port {name} is {direction} in the netlist and {other_direction} in {label}")
        if (indices is None) != (other_indices is None):
            faults.append(f"port {name} is a {'scalar' if indices is None else 'bus'} in the netlist "
                          f"and not in {label}")
        elif indices is not None and indices != other_indices:
            missing = sorted(indices - other_indices)
            extra = sorted(other_indices - indices)
            text = f"bus {name} is {len(indices)} wide in the netlist and {len(other_indices)} in {label}"
            if missing:
                text += ", missing " + " ".join(f"{name}[{index}]" for index in missing[:8])
            if extra:
                text += ", extra " + " ".join(f"{name}[{index}]" for index in extra[:8])
            faults.append(text)
    return faults


def check_outline(macro, plan, path):
    faults = []
    scale = plan["units"]

    def dbu(value):
        return round(value * scale)

    x0, y0, x1, y1 = plan["box"]
    nx0, ny0, nx1, ny1 = plan["notch"]
    size = tuple(dbu(value) for value in macro["size"])
    if macro["units"] != scale:
        faults.append(f"{path} has {macro['units']} database units a micron, the DEF {scale}")
    if (x0, y0) != (0, 0) or tuple(dbu(value) for value in macro["origin"]) != (0, 0):
        faults.append(f"die or {path} does not start at the origin")
    if size != (x1 - x0, y1 - y0):
        faults.append(f"{path} SIZE {macro['size'][0]} BY {macro['size'][1]} differs from "
                      f"the die {(x1 - x0) / scale} x {(y1 - y0) / scale} um")

    # Obstructions stay inside the die, and each routing layer carries the notch
    corners = {(x0, y0), (x1, y0), (x1, y1), (x0, y1)}
    outline = corners ^ {(nx0, ny0), (nx1, ny0), (nx1, ny1), (nx0, ny1)}
    notch_layers = set()
    for layer, kind, values in macro["obs"]:
        points = [dbu(value) for value in values]
        if min(points[0::2]) < x0 or max(points[0::2]) > x1 or \
           min(points[1::2]) < y0 or max(points[1::2]) > y1:
            faults.append(f"{path} obstruction on {layer} leaves the die: {values}")
        if kind == "RECT" and tuple(points) == plan["notch"]:
            notch_layers.add(layer)
        if layer == "OVERLAP" and (kind != "POLYGON" or set(zip(points[0::2], points[1::2])) != outline):
            faults.append(f"{path} OVERLAP outline {values} is not the die's L")
    for layer in NOTCH_LAYERS:
        if layer not in notch_layers:
            faults.append(f"{path} has no notch obstruction "
                          f"({nx0 / scale}, {ny0 / scale}) to ({nx1 / scale}, {ny1 / scale}) on {layer}")

    # Signal pins touch the L's boundary, supply pins lie on the strap layer
    edges = [("x", x0, y0, y1), ("y", y0, x0, x1),
             ("x", x1, y0, ny0), ("y", y1, x0, nx0),
             ("x", nx0, ny0, ny1), ("y", ny0, nx0, nx1)]
    for name, pin in macro["pins"].items():
        rects = [[dbu(value) for value in values] for _, kind, values in pin["shapes"] if kind == "RECT"]
        if not pin["shapes"]:
            faults.append(f"{path} pin {name} has no shape")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            layers = {layer for layer, _, _ in pin["shapes"]}
            if layers != {SUPPLY_LAYER}:
                faults.append(f"{path} supply pin {name} on {sorted(layers)}, expected {SUPPLY_LAYER}")
            continue
        touching = False
        for rx0, ry0, rx1, ry1 in rects:
            if rx0 < nx1 and rx1 > nx0 and ry0 < ny1 and ry1 > ny0:
                faults.append(f"{path} pin {name} lies inside the notch")
            for axis, at, low, high in edges:
                if axis == "x" and at in (rx0, rx1) and ry0 < high and ry1 > low:
                    touching = True
                if axis == "y" and at in (ry0, ry1) and rx0 < high and rx1 > low:
                    touching = True
        if not touching:
            faults.append(f"{path} pin {name} does not touch the outline")
    for name in SUPPLY_PINS:
        if name not in macro["pins"]:
            faults.append(f"{path} has no supply pin {name}")
    return faults


def table_figure(table, templates, load, path):
    template = table.args[0] if table.args else "scalar"
    values = numbers(table, "values", path)
    if template == "scalar":
        return values[0] if len(values) == 1 else None
    variables = templates.get(template)
    if variables is None:
        raise Unreadable(f"{path}:{table.line}: template {template} not found")
    if table.kind.endswith("_constraint"):
        return max(values)
    if variables != ["total_output_net_capacitance"] or load is None:
        raise Unreadable(f"{path}:{table.line}: {table.kind} on {variables} not read")
    index = numbers(table, "index_1", path) if "index_1" in table.complex else None
    if index is None or len(index) != len(values) or len(index) < 2:
        raise Unreadable(f"{path}:{table.line}: {table.kind} index and values differ")
    for step in range(len(index) - 1):
        if load <= index[step + 1] or step == len(index) - 2:
            left, right = index[step], index[step + 1]
            return values[step] + (values[step + 1] - values[step]) * (load - left) / (right - left)


ARC_KINDS = {
    "setup_rising": ("input", ["rise_constraint", "fall_constraint"]),
    "recovery_rising": ("input", ["rise_constraint", "fall_constraint"]),
    "rising_edge": ("output", ["cell_rise", "cell_fall"]),
}
UNBUDGETED_KINDS = {"hold_rising", "removal_rising", "min_clock_tree_path", "max_clock_tree_path"}


def liberty_arcs(library, pins, loads, path):
    """Returns {(port, clock pin, side): (figure ps, values line numbers)}."""
    time_scale, load_scale = liberty_unit(library, path)
    templates = {}
    for template in library.find("lu_table_template"):
        templates[template.args[0]] = [template.attributes[key] for key in sorted(template.attributes)
                                       if key.startswith("variable_")]
    arcs = {}
    for name, pin in pins.items():
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind in UNBUDGETED_KINDS:
                continue
            if kind not in ARC_KINDS:
                raise Unreadable(f"{path}:{timing.line}: timing type {kind} on {name} not read")
            side, tables = ARC_KINDS[kind]
            related = timing.attributes.get("related_pin")
            if not related:
                raise Unreadable(f"{path}:{timing.line}: arc on {name} without related_pin")
            load = loads.get(name)
            load = None if load is None else load / load_scale
            figure = None
            lines = []
            for group in timing.children:
                if group.kind not in tables:
                    continue
                value = table_figure(group, templates, load, path)
                if value is None:
                    raise Unreadable(f"{path}:{group.line}: {group.kind} of {name} not read")
                figure = value if figure is None else max(figure, value)
                lines.append(group.complex["values"][0][1])
            if figure is None:
                raise Unreadable(f"{path}:{timing.line}: {kind} arc of {name} has no table")
            key = (name, related, side)
            previous = arcs.get(key, (float("-inf"), []))
            arcs[key] = (max(previous[0], figure * time_scale), previous[1] + lines)
    return arcs


def interface(port):
    return port.split("_")[0]


# write_timing_model measures every arc from the edge at the clock pin, at
# nominal delay and without clock uncertainty. A clock-to-output arc holds the
# launching register's clock insertion, and a setup arc is the data delay less
# the capturing register's insertion, plus its setup time. The SDC counts each
# port delay from the register nearest the clock's mean arrival M (midway
# between early and late), so an output meets its budget when
#   clock to output - M <= period - output delay
# and an input when
#   setup + M <= period - input delay.
# Derates and uncertainty are left to the chip's own timing.
ARRIVAL_SIGN = {"input": 1.0, "output": -1.0}


def check_budgets(corner, arcs, clocks, delays, means, report):
    faults = []
    clock_of_port = {}
    for clock, (period, sources) in clocks.items():
        for source in sources:
            clock_of_port.setdefault(source, []).append(clock)
    groups = {}
    unbudgeted = set()
    unmeasured = set()
    for (port, related, side), (arc, _) in sorted(arcs.items()):
        found = False
        for clock in clock_of_port.get(related, []):
            delay = delays[side].get((port, clock))
            if delay is None:
                continue
            found = True
            if clock not in means:
                unmeasured.add(clock)
                continue
            figure = arc + ARRIVAL_SIGN[side] * means[clock]
            budget = clocks[clock][0] - delay
            group = groups.setdefault((interface(port), side), {"worst": None, "over": [], "ports": set()})
            group["ports"].add(port)
            entry = (budget - figure, arc, figure, budget, port, clock)
            if group["worst"] is None or entry < group["worst"]:
                group["worst"] = entry
            if figure > budget:
                group["over"].append(entry)
        if not found:
            unbudgeted.add(port)
    for clock in sorted(unmeasured):
        faults.append(f"{corner} has budgets on {clock} and no mean arrival of {clock} beside the model")
    for (prefix, side), group in sorted(groups.items()):
        margin, arc, figure, budget, port, clock = group["worst"]
        title = "setup" if side == "input" else "clock to output"
        sign = "+" if side == "input" else "-"
        verdict = "over" if group["over"] else "ok"
        report(f"handoff_check: {corner} {prefix + '_*':<8} {side + 's':<8} {len(group['ports']):>5} ports, "
               f"worst {title:<15} {arc:7.1f} {sign} mean arrival {means[clock]:6.1f} = {figure:7.1f} ps, "
               f"budget {budget:7.1f} ps, {verdict} ({port}, {clock})")
        for margin, arc, figure, budget, port, clock in sorted(group["over"]):
            faults.append(f"{corner} {port} {title} {arc:.1f} ps {sign} {clock} mean arrival "
                          f"{means[clock]:.1f} ps = {figure:.1f} ps, over its budget {budget:.1f} ps "
                          f"({clock} period less the SDC {side} delay)")
    if unbudgeted:
        names = sorted(unbudgeted)
        report(f"handoff_check: {corner} note: {len(names)} ports with arcs and no SDC delay "
               f"on their clock, not budgeted: " + " ".join(names[:6]) + (" ..." if len(names) > 6 else ""))
    delayed = {port for side in delays for (port, _) in delays[side]}
    timed = {port for (port, _, _) in arcs}
    idle = sorted(delayed - timed)
    if idle:
        report(f"handoff_check: {corner} note: {len(idle)} ports with an SDC delay and no arc "
               f"in the view: " + " ".join(idle[:6]) + (" ..." if len(idle) > 6 else ""))
    return faults


def run_check(arguments):
    faults = []

    def report(text):
        print(text, flush=True)

    def fail(text):
        faults.append(text)
        print(f"FAIL {text}", flush=True)

    handoff = arguments.handoff
    lef_path = os.path.join(handoff, "lef", f"{TOP}.lef")
    netlist_path = os.path.join(handoff, "netlist", f"{TOP}.v")
    try:
        reference = netlist_ports(netlist_path)
        report(f"handoff_check: netlist {netlist_path}, {len(reference)} ports, "
               f"{sum(1 if indices is None else len(indices) for _, indices in reference.values())} bits")
        plan = floorplan(arguments.def_path)
        scale = plan["units"]
        report(f"handoff_check: die {plan['box'][2] / scale} x {plan['box'][3] / scale} um, notch from "
               f"({plan['notch'][0] / scale}, {plan['notch'][1] / scale}) by its {plan['notch_source']} "
               f"in {arguments.def_path}")
        clocks, delays, loads = read_sdc(arguments.sdc, reference)
        report(f"handoff_check: SDC {arguments.sdc}, clocks "
               + ", ".join(f"{name} {period:g} ps" for name, (period, _) in sorted(clocks.items()))
               + f", {len(delays['input'])} input and {len(delays['output'])} output delays")
    except (Unreadable, subprocess.TimeoutExpired, OSError) as error:
        fail(str(error))
        return 1

    # Abstract
    try:
        macro = read_lef(lef_path)
        ports, problems = lef_ports(macro, lef_path)
        for problem in problems + compare_ports(reference, ports, lef_path):
            fail(problem)
        for problem in check_outline(macro, plan, lef_path):
            fail(problem)
        report(f"handoff_check: LEF {lef_path}, {len(macro['pins'])} pins with the supplies, SIZE "
               f"{macro['size'][0]:g} BY {macro['size'][1]:g}, {len(macro['obs'])} obstruction shapes")
    except (Unreadable, OSError) as error:
        fail(str(error))

    # Timing models
    for corner in arguments.corners:
        lib_path = os.path.join(handoff, "lib", f"{TOP}_{corner}.lib")
        try:
            library = read_liberty(lib_path)
            ports, pins, problems = liberty_ports(library, lib_path)
            for problem in problems + compare_ports(reference, ports, lib_path):
                fail(problem)
            arcs = liberty_arcs(library, pins, loads, lib_path)
            report(f"handoff_check: {corner} Liberty {lib_path}, {len(pins)} pins, {len(arcs)} budgeted arcs")
            arrivals_path = os.path.join(handoff, "lib", f"{TOP}_{corner}.clock")
            means = read_arrivals(arrivals_path)
            report(f"handoff_check: {corner} mean clock arrival from {arrivals_path}: "
                   + ", ".join(f"{clock} {mean:.1f} ps" for clock, mean in sorted(means.items())))
            for problem in check_budgets(corner, arcs, clocks, delays, means, report):
                fail(problem)
        except (Unreadable, OSError) as error:
            fail(str(error))

    if faults:
        report(f"handoff_check: FAIL, {len(faults)} faults")
        return 1
    report("handoff_check: PASS")
    return 0


# ============================================================================
# Self-test
# ============================================================================

def run_copy(arguments, handoff, log):
    command = [sys.executable, os.path.abspath(__file__), "--handoff", handoff,
               "--def", arguments.def_path, "--sdc", arguments.sdc, "--corners", *arguments.corners]
    result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL ")]
    return result.returncode, failures


def run_selftest(arguments):
    work = arguments.selftest
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    handoff = arguments.handoff
    lef_path = os.path.join(handoff, "lef", f"{TOP}.lef")
    corner = arguments.corners[0]
    lib_path = os.path.join(handoff, "lib", f"{TOP}_{corner}.lib")
    arrivals_path = os.path.join(handoff, "lib", f"{TOP}_{corner}.clock")

    def copy_set(name, file_name=None, text=None):
        folder = os.path.join(work, name)
        for part in ("lef", "lib", "netlist"):
            shutil.copytree(os.path.join(handoff, part), os.path.join(folder, part))
        if file_name is not None:
            target = os.path.join(folder, file_name)
            os.remove(target)
            if text is not None:
                with open(target, "w") as handle:
                    handle.write(text)
        return folder

    try:
        reference = netlist_ports(os.path.join(handoff, "netlist", f"{TOP}.v"))
        clocks, delays, loads = read_sdc(arguments.sdc, reference)
        macro = read_lef(lef_path)
        library = read_liberty(lib_path)
        _, pins, _ = liberty_ports(library, lib_path)
        arcs = liberty_arcs(library, pins, loads, lib_path)
        means = read_arrivals(arrivals_path)
        time_scale, _ = liberty_unit(library, lib_path)
    except (Unreadable, subprocess.TimeoutExpired, OSError) as error:
        print(f"handoff-check-selftest: FAIL, the views are not readable: {error}")
        return 1
    cases = []

    # A bus bit dropped from the LEF
    dropped = next(name for name, pin in macro["pins"].items()
                   if pin["use"] == "SIGNAL" and re.fullmatch(r'.+\[\d+\]', name))
    with open(lef_path) as handle:
        text = handle.read()
    block = re.compile(r'^  PIN ' + re.escape(dropped) + r'\n.*?^  END ' + re.escape(dropped) + r'\n',
                       re.S | re.M)
    text, count = block.subn("", text)
    if count != 1:
        print(f"handoff-check-selftest: FAIL, pin {dropped} not found in {lef_path}")
        return 1
    cases.append(("dropped pin", copy_set("dropped_pin", f"lef/{TOP}.lef", text), dropped, True,
                  lambda line: dropped in line and f"{TOP}.lef" in line))

    # Arcs within their budget moved 10 ps past it or 10 ps inside it, the
    # mean arrival counted. The values are worked out here apart from the
    # check's rule, so that a check which left the mean out would pass the
    # late setup and fail the output inside its budget.
    with open(lib_path) as handle:
        lib_lines = handle.read().split("\n")
    used = {dropped.split("[")[0]}
    for side, offset in (("input", 10.0), ("output", 10.0), ("output", -10.0)):
        chosen = None
        for (port, related, arc_side), (arc, numbers_at) in sorted(arcs.items()):
            if arc_side != side or port.split("[")[0] in used:
                continue
            clock = next((clock for clock, (_, sources) in clocks.items()
                          if related in sources and (port, clock) in delays[side]), None)
            if clock is None or clock not in means:
                continue
            budget = clocks[clock][0] - delays[side][(port, clock)]
            mean = means[clock]
            if side == "input" and arc + mean < budget:
                chosen = (port, budget - mean + offset, numbers_at)
            elif side == "output" and arc - mean < budget:
                chosen = (port, budget + mean + offset, numbers_at)
            if chosen:
                break
        if chosen is None:
            print(f"handoff-check-selftest: FAIL, no {side} arc within its budget in {lib_path}")
            return 1
        port, value, numbers_at = chosen
        used.add(port.split("[")[0])
        lines = list(lib_lines)
        for number in numbers_at:
            count = len(re.search(r'values\("([^"]*)"\)', lines[number - 1]).group(1).split(","))
            lines[number - 1] = re.sub(r'values\(.*\)', 'values("%s")' % ",".join(
                [f"{value / time_scale:.5f}"] * count), lines[number - 1])
        title = "setup" if side == "input" else "clock to output"
        late = offset > 0
        label = f"{'late' if late else 'early'} {title}"
        folder = copy_set(label.replace(" ", "_"), f"lib/{TOP}_{corner}.lib", "\n".join(lines))
        if late:
            cases.append((label, folder, port, True,
                          lambda line, port=port, title=title: line.startswith(f"FAIL {corner} {port} {title} ")))
        else:
            cases.append((label, folder, port, False, lambda line, port=port: f" {port} " in line))

    # The mean arrivals missing or unreadable
    with open(arrivals_path) as handle:
        text = handle.read()
    garbled = re.sub(r'^(clk\s+)\S+', r'\1n/a', text, count=1, flags=re.M)
    if garbled == text:
        print(f"handoff-check-selftest: FAIL, no clk line in {arrivals_path}")
        return 1
    side_file = f"{TOP}_{corner}.clock"
    for label, replacement in (("missing arrivals", None), ("garbled arrivals", garbled)):
        folder = copy_set(label.replace(" ", "_"), f"lib/{side_file}", replacement)
        cases.append((label, folder, side_file, True, lambda line: side_file in line))

    # The views as built must name none of them, the broken copies must
    # each fail on their own fault, and the arc inside its budget must not
    status = 0
    log = os.path.join(work, "as_built.log")
    code, failures = run_copy(arguments, handoff, log)
    named = [line for line in failures if any(test(line) for _, _, _, _, test in cases)]
    if code not in (0, 1) or named:
        print(f"handoff-check-selftest: FAIL, the views as built gave exit {code} and "
              f"{len(named)} faults on the altered ports or files")
        status = 1
    else:
        print(f"handoff-check-selftest: views as built, exit {code}, {len(failures)} faults, "
              f"none on the altered ports or files")
    for label, folder, name, should_fail, expected in cases:
        log = os.path.join(work, label.replace(" ", "_") + ".log")
        code, failures = run_copy(arguments, folder, log)
        hits = [line for line in failures if expected(line)]
        if should_fail and (code != 1 or not hits):
            print(f"handoff-check-selftest: FAIL, {label} ({name}) gave exit {code} and no fault on it")
            status = 1
        elif not should_fail and (code not in (0, 1) or hits):
            print(f"handoff-check-selftest: FAIL, {label} ({name}) gave exit {code} and "
                  f"{len(hits)} faults on it")
            status = 1
        elif should_fail:
            print(f"handoff-check-selftest: {label}, exit {code}: {hits[0]}")
        else:
            print(f"handoff-check-selftest: {label}, exit {code}, no fault on {name}")
    if status == 0:
        print("handoff-check-selftest: PASS, each broken copy failed on its own fault "
              "and the arc inside its budget passed")
    return status


def main():
    parser = argparse.ArgumentParser(description="Checks the top's handoff views against each other")
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--def", dest="def_path", default="build/trf_top/final/trf_top.def")
    parser.add_argument("--sdc", default="constraints/trf_top_func.sdc")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--selftest", metavar="WORK")
    arguments = parser.parse_args()
    if arguments.selftest:
        return run_selftest(arguments)
    return run_check(arguments)


if __name__ == "__main__":
    sys.exit(main())

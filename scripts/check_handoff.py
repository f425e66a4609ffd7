#!/usr/bin/env python3
"""Hand-off views against each other"""

import argparse
import csv
import hashlib
import re
import sys
from pathlib import Path

TOP = "ebe"
CLOCK = "clk"
SLEW_LIMIT_PS = 40.0
OUTPUT_LOAD_FF = 10.0
EDGE_TOLERANCE_UM = 0.001
PLACE_TOLERANCE_UM = 0.005

# Views that the folder must hold, by kind
KINDS = ["layout", "netlist", "abstract", "pin_order", "liberty_ss", "liberty_tt", "liberty_ff", "parasitics",
         "sdc_func", "sdc_func_scan_off", "sdc_shift", "sdc_func_resolved", "sdc_shift_resolved", "scan_chains",
         "bump_map", "readme"]
# Views that only a layout with spare cells has, and only one whose change uses them
OPTIONAL_KINDS = ["spare_cells", "spares_used", "ir_drop"]
# Static drop limits of the specification: 3% per rail at 1.25 times the peak workload's power, 2.4% at the peak
IR_LIMIT_SCALED_PCT = 3.0
IR_LIMIT_PEAK_PCT = 2.4
LIBERTY_KINDS = ["liberty_ss", "liberty_tt", "liberty_ff"]

# Pin edges and layers
# From the specification's Floorplan section and the Ports table of the interface: bitmap input and configuration
# on the left, gray output on the right, clock and reset at the top centre, test pins on the bottom. Layers and
# the centre span follow the Pins section of the layout flow notes (M4 on the left and right edges, M5 on the
# top and bottom, clk and rst_n within 5 um of the centre).
EDGES = [
    ("left", "M4", None, ["in_valid", "in_ready", "in_data", "in_cfg", "in_sof", "in_eof"]),
    ("right", "M4", None, ["out_valid", "out_ready", "out_data", "out_status", "out_sol", "out_eol", "out_sof",
                           "out_eof"]),
    ("top", "M5", 5.0, ["clk", "rst_n"]),
    ("bottom", "M5", None, ["tck", "tms", "tdi", "tdo", "trst_n", "test_mode", "scan_en", "scan_in", "scan_out"]),
]

# Supply pins
# VDD and VSS are kept out of the signal sets. The abstract must carry them as POWER and GROUND pins on the M8
# and M9 mesh, and the Liberty views as their primary power and ground pg_pins. The netlist and the pin order
# file must not list them, since the netlist is logical and the pin order covers signal pins only.
SUPPLIES = {"VDD": ("POWER", "primary_power"), "VSS": ("GROUND", "primary_ground")}
SUPPLY_LAYERS = {"M8", "M9"}

# Stream ports under the port budgets
INPUT_GROUPS = [("bitmap input", ["in_valid", "in_data", "in_cfg", "in_sof", "in_eof"]),
                ("output ready", ["out_ready"])]
OUTPUT_GROUPS = [("input ready", ["in_ready"]),
                 ("gray output", ["out_valid", "out_data", "out_status", "out_sol", "out_eol", "out_sof", "out_eof"])]

# Port budgets in the block's own Liberty view
# The function constraints count the input delay (333 ps) and the output delay (296 ps) from the mean arrival L
# of clk at the block's registers. A word therefore reaches an input pin by L + 333, and a beat must reach its
# neighbour by T + L - 296. The view counts every arc from the block's clk pin and leaves out the 22 ps setup
# uncertainty, which the chip's timer applies once on clk.
#   input port, setup arc S:        L + 333 + S <= T - 22,  so  S <= T - 22 - 333 - L
#   output port, clock-to-output C: C <= T + L - 22 - 296,  so  C <= T - 22 - 296 + L
# At SS (T = 740.7 ps, L about 250 to 310 ps) this leaves about 76 to 136 ps for S and 673 to 733 ps for C.
# Each table is read as a timer would read it, at every slew up to 40 ps, which is above what the constraints'
# driving cell gives at the pins, and at the 10 fF load that the constraints put on every output.


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, condition, name, detail):
        if condition:
            self.passed += 1
            print(f"check_handoff: pass {name}: {detail}")
        else:
            self.failed += 1
            print(f"check_handoff: FAIL {name}: {detail}")


class Unreadable(Exception):
    pass


def examples(names, count=4):
    names = sorted(names, key=bit_order)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def bit_order(name):
    found = re.match(r"(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, -1)


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path} ({error.__class__.__name__})")


# Manifest and files

def read_manifest(folder, checks):
    path = folder / "manifest.csv"
    try:
        rows = [{key: value or "" for key, value in row.items()}
                for row in csv.DictReader(read_text(path).splitlines())]
    except (Unreadable, csv.Error) as error:
        checks.expect(False, "manifest", str(error))
        return {}
    columns = {"file", "kind", "bytes", "sha256", "commit", "work_tree", "run"}
    if not rows or not columns <= set(rows[0]):
        checks.expect(False, "manifest", f"{path} needs the columns {', '.join(sorted(columns))}")
        return {}
    kinds = [row["kind"] for row in rows]
    missing = [kind for kind in KINDS if kind not in kinds]
    repeated = sorted({kind for kind in kinds if kinds.count(kind) > 1})
    unknown = sorted(set(kinds) - set(KINDS) - set(OPTIONAL_KINDS))
    if "spares_used" in kinds and "spare_cells" not in kinds:
        missing.append("spare_cells")
    checks.expect(not missing and not repeated and not unknown, "manifest",
                  f"{len(rows)} views" if not (missing or repeated or unknown)
                  else f"kinds missing {missing}, repeated {repeated}, unknown {unknown}")

    # Origin of the views
    origins = {(row["commit"], row["work_tree"], row["run"]) for row in rows}
    commit, tree, run = next(iter(origins))
    good = (len(origins) == 1 and re.fullmatch(r"[0-9a-f]{40}", commit) is not None
            and tree in ("clean", "modified") and run.strip() != "")
    checks.expect(good, "origin", f"commit {commit[:12]}, work tree {tree}, run {run}" if good
                  else f"views disagree on or lack their commit, work tree or run: {sorted(origins)}")
    return {row["kind"]: row for row in rows}


def check_files(folder, manifest, checks):
    bad = []
    for row in manifest.values():
        path = folder / row["file"]
        if "/" in row["file"] or not path.is_file():
            bad.append(f"{row['file']} is missing")
            continue
        data = path.read_bytes()
        if not data:
            bad.append(f"{row['file']} is empty")
        elif str(len(data)) != row["bytes"] or hashlib.sha256(data).hexdigest() != row["sha256"]:
            bad.append(f"{row['file']} differs from its manifest entry")
    listed = {row["file"] for row in manifest.values()} | {"manifest.csv"}
    strays = sorted(path.name for path in folder.iterdir() if path.name not in listed) if folder.is_dir() else []
    bad += [f"{name} is not in the manifest" for name in strays]
    checks.expect(manifest and not bad, "view files",
                  f"{len(manifest)} files present, non-empty and matching their sha256" if manifest and not bad
                  else "; ".join(bad) or "no manifest")


def view(folder, manifest, kind):
    if kind not in manifest:
        raise Unreadable(f"no {kind} view in the manifest")
    return folder / manifest[kind]["file"]


# Abstract

def read_lef(path):
    """Die size and pins of the top macro: {pin: {direction, use, shapes: [(layer, x0, y0, x1, y1)]}}"""
    statements = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if line:
            statements.append((number, line.rstrip(";").split()))
    size = None
    pins = {}
    inside = None
    pin = None
    layer = None
    for number, words in statements:
        key = words[0]
        if key == "MACRO":
            inside = words[1]
        elif inside != TOP:
            continue
        elif key == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise Unreadable(f"{path}:{number}: cannot parse {' '.join(words)}")
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = words[1].replace("\\", "")
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif key == "OBS":
            pin = None
            layer = None
        elif pin is None:
            if key == "END" and len(words) == 2 and words[1] == TOP:
                inside = None
            elif key not in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "LAYER", "RECT", "POLYGON", "END"):
                raise Unreadable(f"{path}:{number}: cannot parse {' '.join(words)}")
        elif key == "DIRECTION":
            pins[pin]["direction"] = words[1].lower()
        elif key == "USE":
            pins[pin]["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            try:
                x0, y0, x1, y1 = (float(value) for value in words[-4:])
            except ValueError:
                raise Unreadable(f"{path}:{number}: cannot parse {' '.join(words)}")
            pins[pin]["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif key == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif key in ("PORT", "END", "SHAPE", "CLASS") or key.startswith("ANTENNA"):
            continue
        else:
            raise Unreadable(f"{path}:{number}: cannot parse {' '.join(words)}")
    if size is None or not pins:
        raise Unreadable(f"{path}: no MACRO {TOP} with a SIZE and pins")
    bad = [name for name, pin in pins.items() if not pin["shapes"] or pin["direction"] is None]
    if bad:
        raise Unreadable(f"{path}: pins without a direction or a shape: {examples(bad)}")
    return size, pins


# Netlist

def read_netlist(path):
    """Top ports of the netlist, bus bits expanded: {port: direction}"""
    text = read_text(path)
    header = re.search(rf"\bmodule\s+{TOP}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise Unreadable(f"{path}: no module {TOP}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end if end >= 0 else len(text)]
    listed = [name.strip() for name in re.sub(r"//[^\n]*", "", header.group(1)).split(",") if name.strip()]
    if any(re.search(r"\s|\[", name) for name in listed):
        raise Unreadable(f"{path}: the header of {TOP} is not a plain port list")
    ports = {}
    pattern = r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);"
    for found in re.finditer(pattern, body, re.M):
        direction, left, right, names = found.groups()
        for name in (part.strip() for part in names.split(",")):
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                raise Unreadable(f"{path}: cannot parse the declaration of {name!r}")
            if name not in listed:
                raise Unreadable(f"{path}: {name} is declared but not in the header of {TOP}")
            if left is None:
                ports[name] = direction
            else:
                low, high = sorted((int(left), int(right)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
    declared = {base_name(port) for port in ports}
    undeclared = [name for name in listed if name not in declared]
    if undeclared:
        raise Unreadable(f"{path}: header ports without a direction: {examples(undeclared)}")
    return ports


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, name, default=None):
        values = self.attributes.get(name)
        return values[0] if values else default


def liberty_tokens(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = text.replace("\\\n", " ")
    for found in re.finditer(r'"[^"]*"|[{}():;,]|[^\s{}():;,"]+|\S', text):
        token = found.group(0)
        if token.startswith('"') and not token.endswith('"'):
            raise Unreadable(f"{path}: unterminated string")
        yield token


def read_liberty(path):
    """The library group of a Liberty file as a tree of groups"""
    tokens = list(liberty_tokens(path))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Unreadable(f"{path}: file ends inside a group")
        token = tokens[position]
        if expected is not None and token != expected:
            raise Unreadable(f"{path}: expected {expected!r} near token {position}, found {token!r}")
        position += 1
        return token

    def words(stop):
        found = []
        while position < len(tokens) and tokens[position] not in stop:
            token = take()
            if token != ",":
                found.append(token.strip('"'))
        return found

    def statements(group):
        while True:
            if position >= len(tokens):
                raise Unreadable(f"{path}: file ends inside {group.kind}")
            if tokens[position] == "}":
                take()
                return
            name = take()
            if tokens[position] == ":":
                take()
                values = words({";", "}"})
                if position < len(tokens) and tokens[position] == ";":
                    take()
                group.attributes.setdefault(name, []).append(" ".join(values))
            elif tokens[position] == "(":
                take()
                args = words({")"})
                take(")")
                if position < len(tokens) and tokens[position] == "{":
                    take()
                    child = Group(name, args)
                    statements(child)
                    group.groups.append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        take()
                    group.attributes.setdefault(name, []).append(args)
            else:
                raise Unreadable(f"{path}: cannot parse the statement {name!r} {tokens[position]!r}")

    take("library")
    take("(")
    library = Group("library", words({")"}))
    take(")")
    take("{")
    statements(library)
    return library


def liberty_cell(library, path):
    cells = [cell for cell in library.find("cell") if cell.args == [TOP]]
    if len(cells) != 1:
        raise Unreadable(f"{path}: no single cell {TOP}")
    return cells[0]


def liberty_pins(library, cell, path):
    """Signal pins {name: group} and pg_pins {name: pg_type} of the cell, bus bits expanded"""
    types = {}
    for group in library.find("type"):
        try:
            types[group.args[0]] = (int(group.value("bit_from")), int(group.value("bit_to")))
        except (TypeError, ValueError, IndexError):
            raise Unreadable(f"{path}: cannot read the bus type {group.args}")
    pins = {}
    for group in cell.find("pin"):
        pins[group.args[0]] = group
    for bus in cell.find("bus"):
        name = bus.args[0]
        members = bus.find("pin")
        if members:
            for group in members:
                member = group.args[0]
                pins[member if "[" in member else f"{name}[{member}]"] = group
        else:
            if bus.value("bus_type") not in types:
                raise Unreadable(f"{path}: bus {name} has no member pins and no known bus_type")
            first, last = types[bus.value("bus_type")]
            for bit in range(min(first, last), max(first, last) + 1):
                pins[f"{name}[{bit}]"] = bus
    supplies = {group.args[0]: group.value("pg_type") for group in cell.find("pg_pin")}
    return pins, supplies


def templates(library):
    found = {}
    for group in library.find("lu_table_template"):
        variables = [group.value(f"variable_{axis}") for axis in (1, 2, 3) if group.value(f"variable_{axis}")]
        indexes = [group.attributes.get(f"index_{axis}") for axis in range(1, len(variables) + 1)]
        found[group.args[0]] = (variables, indexes)
    return found


def numbers(entry, path):
    text = ",".join(entry) if isinstance(entry, list) else entry
    try:
        return [float(value) for value in text.replace(" ", "").split(",") if value]
    except ValueError:
        raise Unreadable(f"{path}: cannot read the numbers {text[:40]!r}")


def interpolate(axis, value):
    """Index pair and weight of value on an axis, extrapolating linearly at the ends"""
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < value:
        upper += 1
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


def table_value(table, known, point, path):
    """Value of a one- or two-dimensional table at point {variable: value}"""
    name = table.args[0] if table.args else "scalar"
    values = numbers(table.attributes.get("values", [[]])[0], path)
    if name == "scalar":
        if len(values) != 1:
            raise Unreadable(f"{path}: scalar table with {len(values)} values")
        return values[0]
    if name not in known:
        raise Unreadable(f"{path}: unknown table template {name}")
    variables, defaults = known[name]
    axes = []
    for axis, variable in enumerate(variables, 1):
        entry = table.attributes.get(f"index_{axis}") or defaults[axis - 1]
        if not entry:
            raise Unreadable(f"{path}: template {name} has no index_{axis}")
        axes.append(numbers(entry[0], path))
        if variable not in point:
            raise Unreadable(f"{path}: no condition for the table variable {variable}")
    if len(axes) == 1:
        axes.append([0.0])
    rows, columns = axes
    if len(values) != len(rows) * len(columns):
        raise Unreadable(f"{path}: table {name} has {len(values)} values for {len(rows)} x {len(columns)} indexes")
    row0, row1, row_weight = interpolate(rows, point[variables[0]])
    column0, column1, column_weight = (interpolate(columns, point[variables[1]]) if len(variables) > 1
                                       else (0, 0, 0.0))

    def at(row, column):
        return values[row * len(columns) + column]

    low = at(row0, column0) + column_weight * (at(row0, column1) - at(row0, column0))
    high = at(row1, column0) + column_weight * (at(row1, column1) - at(row1, column0))
    return low + row_weight * (high - low)


def slews(table, known, variable):
    """Slews at which a table is read: its index points up to the limit, and the limit itself"""
    name = table.args[0] if table.args else "scalar"
    if name == "scalar":
        return [SLEW_LIMIT_PS]
    variables, defaults = known[name]
    axis = variables.index(variable) + 1
    entry = table.attributes.get(f"index_{axis}") or defaults[axis - 1]
    points = [value for value in numbers(entry[0], "") if value <= SLEW_LIMIT_PS]
    return points + [SLEW_LIMIT_PS]


def worst_setup(group, known, path):
    """Largest setup arc from clk's rising edge, or None without one"""
    worst = None
    for timing in group.find("timing"):
        if timing.value("related_pin") != CLOCK or timing.value("timing_type") != "setup_rising":
            continue
        for table in timing.find("rise_constraint") + timing.find("fall_constraint"):
            name = table.args[0] if table.args else "scalar"
            variables = known.get(name, (["related_pin_transition"], None))[0]
            clock_slews = slews(table, known, "related_pin_transition") if "related_pin_transition" in variables \
                else [SLEW_LIMIT_PS]
            data_slews = slews(table, known, "constrained_pin_transition") \
                if "constrained_pin_transition" in variables else [SLEW_LIMIT_PS]
            for clock_slew in clock_slews:
                for data_slew in data_slews:
                    point = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew}
                    value = table_value(table, known, point, path)
                    worst = value if worst is None else max(worst, value)
    return worst


def worst_clock_to_output(group, known, path):
    """Largest clock-to-output arc from clk's rising edge at the output load, or None without one"""
    worst = None
    for timing in group.find("timing"):
        if timing.value("related_pin") != CLOCK or timing.value("timing_type") != "rising_edge":
            continue
        for table in timing.find("cell_rise") + timing.find("cell_fall"):
            for clock_slew in slews(table, known, "input_net_transition"):
                point = {"input_net_transition": clock_slew, "total_output_net_capacitance": OUTPUT_LOAD_FF}
                value = table_value(table, known, point, path)
                worst = value if worst is None else max(worst, value)
    return worst


def clock_tree_range(pins, known, path):
    """Earliest and latest insertion delay of clk that the view gives"""
    group = pins.get(CLOCK)
    found = {}
    for timing in group.find("timing") if group else []:
        kind = timing.value("timing_type")
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            for table in timing.find("cell_rise") + timing.find("cell_fall"):
                for slew in slews(table, known, "input_net_transition"):
                    value = table_value(table, known, {"input_net_transition": slew}, path)
                    found.setdefault(kind, []).append(value)
    if len(found) != 2:
        return None
    return min(found["min_clock_tree_path"]), max(found["max_clock_tree_path"])


# Constraints

def read_budgets(path):
    """Period, setup uncertainty and the max port delays of clk's ports: (period, uncertainty, {pattern: delay})"""
    text = read_text(path)
    lines = [line.strip() for line in text.splitlines() if line.strip() and not line.strip().startswith("#")]
    period = None
    uncertainty = None
    variables = {}
    reference = None
    delays = {"input": [], "output": []}
    for line in lines:
        words = line.split()
        if words[0] == "create_clock" and f"[get_ports {CLOCK}]" in line:
            found = re.search(r"-period\s+(\S+)", line)
            period = float(found.group(1)) if found else None
        elif words[0] == "set_clock_uncertainty" and "-setup" in words and f"[get_clocks {CLOCK}]" in line:
            uncertainty = float(words[words.index("-setup") + 1])
        elif words[0] == "set" and len(words) >= 3:
            found = re.fullmatch(r"set (\w+) \[get_ports (\{[^}]*\}|[^\s\]]+)\]", line)
            if found:
                variables[found.group(1)] = found.group(2).strip("{}").split()
            found = re.fullmatch(rf"set (\w+) \[at_mean_arrival {CLOCK}\]", line)
            if found:
                reference = found.group(1)
        elif words[0] in ("set_input_delay", "set_output_delay") and "-max" in words:
            if reference is None or f"$" + reference not in line:
                continue
            target = line.split()[-1]
            if target.startswith("$"):
                patterns = variables.get(target[1:])
            else:
                found = re.search(r"\[get_ports (\{[^}]*\}|[^\s\]]+)\]$", line)
                patterns = found.group(1).strip("{}").split() if found else None
            if patterns is None:
                raise Unreadable(f"{path}: cannot resolve the ports of: {line}")
            delay = float(words[words.index("-max") + 1])
            direction = "input" if words[0] == "set_input_delay" else "output"
            delays[direction] += [(pattern, delay) for pattern in patterns]
    if period is None or uncertainty is None or reference is None:
        raise Unreadable(f"{path}: no period, setup uncertainty or mean arrival reference of {CLOCK}")
    return period, uncertainty, delays


def port_delay(port, delays):
    found = {delay for pattern, delay in delays
             if re.fullmatch(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."), port)}
    return found.pop() if len(found) == 1 else None


# Checks

def check_spares(folder, manifest, checks):
    """Every spare of the list is an instance of its master in the netlist"""
    if "spare_cells" not in manifest:
        return
    cells = dict((name.lstrip("\\"), master) for master, name in
                 re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\(", read_text(view(folder, manifest, "netlist")), re.M))
    lists = [("spare_cells", view(folder, manifest, "spare_cells"))]
    if "spares_used" in manifest:
        lists.append(("spares_used", view(folder, manifest, "spares_used")))
    wrong = []
    count = 0
    for kind, path in lists:
        rows = list(csv.DictReader(line for line in read_text(path).splitlines() if not line.startswith("#")))
        if not rows or "instance" not in rows[0] or "master" not in rows[0]:
            raise Unreadable(f"{path}: no instance and master columns")
        for row in rows:
            count += kind == "spare_cells"
            if cells.get(row["instance"]) != row["master"]:
                wrong.append(f"{row['instance']} ({row['master']}) of {path.name}")
    checks.expect(count and not wrong, "spare cells", f"{count} spares in the netlist as listed" if count and not wrong
                  else f"{len(wrong)} listed spares are not in the netlist as listed, such as {wrong[:1]}")


def check_ir(folder, manifest, checks, rail_caps=None):
    """Both rails' drop at the peak and at 1.25 times, under the specification's limits and any cap per rail"""
    if "ir_drop" not in manifest:
        return
    path = view(folder, manifest, "ir_drop")
    rows = list(csv.DictReader(line for line in read_text(path).splitlines() if not line.startswith("#")))
    nets = {row.get("net"): row for row in rows}
    if set(nets) != {"VDD", "VSS"}:
        raise Unreadable(f"{path}: rails {sorted(str(net) for net in nets)}, not VDD and VSS")
    wrong = []
    for net, row in sorted(nets.items()):
        try:
            peak, scaled = float(row["peak_pct"]), float(row["scaled_1p25_pct"])
        except (KeyError, ValueError):
            raise Unreadable(f"{path}: unreadable figures of {net}") from None
        if abs(scaled - 1.25 * peak) > 0.002 or scaled > IR_LIMIT_SCALED_PCT or peak > IR_LIMIT_PEAK_PCT:
            wrong.append(f"{net} {peak}% at the peak and {scaled}% at 1.25 times")
        elif rail_caps and net in rail_caps and peak > rail_caps[net]:
            wrong.append(f"{net} {peak}% at the peak, over its cap of {rail_caps[net]}%")
    checks.expect(not wrong, "ir drop", "; ".join(f"{net} {row['peak_pct']}% at the peak, {row['scaled_1p25_pct']}% "
                                                  "at 1.25 times" for net, row in sorted(nets.items()))
                  if not wrong else f"{'; '.join(wrong)}, against {IR_LIMIT_PEAK_PCT}% and {IR_LIMIT_SCALED_PCT}%"
                  + (f" and the caps {rail_caps}" if rail_caps else ""))


def check_pin_sets(sets, checks):
    reference = set(sets["netlist"])
    every = set().union(*sets.values())
    problems = []
    for name, pins in sets.items():
        missing = every - set(pins)
        extra = set(pins) - reference
        if missing:
            problems.append(f"{name} lacks {examples(missing)}")
        if extra and name != "netlist":
            problems.append(f"{name} has {examples(extra)} beyond the netlist")
    checks.expect(not problems, "pin sets",
                  f"{len(reference)} signal pins alike in " + ", ".join(sets) if not problems
                  else "; ".join(problems))


def check_supplies(lef_pins, liberty_supplies, sets, checks):
    problems = []
    for name, (use, pg_type) in SUPPLIES.items():
        pin = lef_pins.get(name)
        if pin is None or pin["use"] != use:
            problems.append(f"abstract has no {use} pin {name}")
        elif not {shape[0] for shape in pin["shapes"]} <= SUPPLY_LAYERS:
            problems.append(f"{name} is on {sorted({shape[0] for shape in pin['shapes']})}, "
                            f"beyond {sorted(SUPPLY_LAYERS)}")
        for kind, supplies in liberty_supplies.items():
            if supplies.get(name) != pg_type:
                problems.append(f"{kind} has no {pg_type} pg_pin {name}")
    others = [name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND") and name not in SUPPLIES]
    if others:
        problems.append(f"abstract has other supply pins {others}")
    for name, pins in sets.items():
        listed = [supply for supply in SUPPLIES if supply in pins]
        if listed:
            problems.append(f"{name} lists {listed} as signal pins")
    checks.expect(not problems, "supply pins",
                  "VDD and VSS on the M8 and M9 mesh in the abstract, pg_pins in every Liberty view, "
                  "absent from the netlist and pin order" if not problems else "; ".join(problems))


def check_directions(directions, checks):
    wrong = []
    for pin, reference in directions["netlist"].items():
        for name, found in directions.items():
            if pin in found and found[pin] != reference:
                wrong.append(f"{pin} is {found[pin]} in {name} but {reference} in the netlist")
    checks.expect(not wrong, "pin directions", "every view agrees" if not wrong
                  else f"{len(wrong)} disagree, such as {wrong[0]}")


def pin_edge(shape, size):
    layer, x0, y0, x1, y1 = shape
    width, height = size
    touched = [edge for edge, on in (("left", x0 <= EDGE_TOLERANCE_UM), ("right", x1 >= width - EDGE_TOLERANCE_UM),
                                     ("bottom", y0 <= EDGE_TOLERANCE_UM), ("top", y1 >= height - EDGE_TOLERANCE_UM))
               if on]
    return touched[0] if len(touched) == 1 else None


def check_edges(size, lef_pins, netlist, checks):
    rules = {}
    for edge, layer, span, names in EDGES:
        for name in names:
            rules[name] = (edge, layer, span)
    uncovered = sorted({base_name(pin) for pin in netlist} - set(rules))
    wrong_edge = []
    wrong_layer = []
    for pin in sorted(set(netlist) & set(lef_pins), key=bit_order):
        if base_name(pin) not in rules:
            continue
        edge, layer, span = rules[base_name(pin)]
        for shape in lef_pins[pin]["shapes"]:
            found = pin_edge(shape, size)
            centre = (shape[1] + shape[3]) / 2
            if found != edge or (span is not None and abs(centre - size[0] / 2) > span):
                wrong_edge.append(f"{pin} on {found or 'no single edge'} at x {centre:.3f}")
            if shape[0] != layer:
                wrong_layer.append(f"{pin} on {shape[0]}")
    checks.expect(not uncovered, "pin rules", "every port has an edge rule" if not uncovered
                  else f"ports without an edge rule: {uncovered}")
    checks.expect(not wrong_edge, "pin edges", "every pin on its planned edge, clk and rst_n at the top centre"
                  if not wrong_edge else f"misplaced pins: {len(wrong_edge)}, such as {', '.join(wrong_edge[:3])}")
    checks.expect(not wrong_layer, "pin layers", "M4 on the left and right edges, M5 on the top and bottom"
                  if not wrong_layer else f"pins on the wrong layer: {len(wrong_layer)}, such as "
                  f"{', '.join(wrong_layer[:3])}")


def read_pin_order(path):
    rows = list(csv.DictReader(read_text(path).splitlines()))
    columns = {"edge", "order", "pin", "direction", "layer", "x_um", "y_um"}
    if not rows or not columns <= set(rows[0]):
        raise Unreadable(f"{path}: needs the columns {', '.join(sorted(columns))}")
    try:
        for row in rows:
            row["order"] = int(row["order"])
            row["x_um"] = float(row["x_um"])
            row["y_um"] = float(row["y_um"])
    except (TypeError, ValueError):
        raise Unreadable(f"{path}: cannot read the row of {row.get('pin')}")
    return rows


def check_pin_order(rows, size, lef_pins, checks):
    wrong = []
    for row in rows:
        pin = lef_pins.get(row["pin"])
        if pin is None:
            continue
        shapes = [shape for shape in pin["shapes"]
                  if abs((shape[1] + shape[3]) / 2 - row["x_um"]) <= PLACE_TOLERANCE_UM
                  and abs((shape[2] + shape[4]) / 2 - row["y_um"]) <= PLACE_TOLERANCE_UM]
        if not shapes:
            wrong.append(f"{row['pin']} has no shape at ({row['x_um']}, {row['y_um']})")
        elif shapes[0][0] != row["layer"] or pin_edge(shapes[0], size) != row["edge"]:
            wrong.append(f"{row['pin']} is on {row['edge']} {row['layer']} in the file, "
                         f"{pin_edge(shapes[0], size)} {shapes[0][0]} in the abstract")
    for edge in ("left", "right", "top", "bottom"):
        along = "y_um" if edge in ("left", "right") else "x_um"
        placed = sorted((row for row in rows if row["edge"] == edge), key=lambda row: row["order"])
        if [row["order"] for row in placed] != list(range(1, len(placed) + 1)) or \
                any(first[along] >= second[along] for first, second in zip(placed, placed[1:])):
            wrong.append(f"the order along the {edge} edge is not 1 to {len(placed)} by place")
    checks.expect(not wrong, "pin order", f"{len(rows)} pins in order, each at its place in the abstract"
                  if not wrong else f"{len(wrong)} faults, such as {'; '.join(wrong[:3])}")


def check_budgets(pins, known, path, budgets, arrival, ports, checks):
    period, uncertainty, delays = budgets
    tree = clock_tree_range(pins, known, path)
    checks.expect(tree is not None and tree[0] <= arrival <= tree[1], "clock arrival",
                  f"mean arrival {arrival:.1f} ps lies within the view's insertion delays "
                  f"{tree[0]:.1f} to {tree[1]:.1f} ps" if tree and tree[0] <= arrival <= tree[1]
                  else f"mean arrival {arrival:.1f} ps lies outside the view's insertion delays "
                  f"{tree[0]:.1f} to {tree[1]:.1f} ps" if tree else "the view gives no insertion delays of clk")

    for direction, groups in (("input", INPUT_GROUPS), ("output", OUTPUT_GROUPS)):
        for label, names in groups:
            bits = sorted((port for port in ports if base_name(port) in names), key=bit_order)
            worst = None
            faults = []
            for port in bits:
                delay = port_delay(port, delays[direction])
                if delay is None:
                    faults.append(f"{port} has no single {direction} delay against the mean arrival")
                    continue
                group = pins.get(port)
                if direction == "input":
                    arc = worst_setup(group, known, path) if group else None
                    limit = period - uncertainty - delay - arrival
                else:
                    arc = worst_clock_to_output(group, known, path) if group else None
                    limit = period - uncertainty - delay + arrival
                if arc is None:
                    faults.append(f"{port} has no {'setup' if direction == 'input' else 'clock-to-output'} arc "
                                  f"from {CLOCK}")
                    continue
                margin = limit - arc
                if margin < 0:
                    faults.append(f"{port} {arc:.1f} ps against {limit:.1f} ps")
                if worst is None or margin < worst[0]:
                    worst = (margin, port, arc, limit)
            name = f"{direction} budget"
            arc_name = "setup" if direction == "input" else "clock-to-output"
            if not bits:
                checks.expect(False, name, f"{label}: no ports")
            elif faults:
                checks.expect(False, name, f"{label}: {len(faults)} of {len(bits)} bits fail, such as "
                              f"{'; '.join(faults[:3])}")
            else:
                margin, port, arc, limit = worst
                count = f"{len(bits)} bits" if len(bits) > 1 else "1 bit"
                checks.expect(True, name, f"{label}: {count}, worst margin {margin:.1f} ps at {port} "
                              f"({arc_name} {arc:.1f} ps, limit {limit:.1f} ps)")


def check_corner_order(liberty, ports, checks):
    """Each view was written at its own corner: every output's clock-to-output arc from clk (outputs with none
    in any view, such as the scan and test outputs, are left out) and clk's latest insertion delay fall from SS
    to TT to FF. A view written with several corners loaded takes the slow corner's delays,
    which would hide hold misses at the chip."""
    order = ("liberty_ss", "liberty_tt", "liberty_ff")
    faults = []
    ratios = []
    outputs = 0
    for port in sorted(ports, key=bit_order):
        values = []
        for kind in order:
            library, pins, _ = liberty[kind]
            group = pins.get(port)
            if group is None or group.value("direction") != "output":
                values = None
                break
            values.append(worst_clock_to_output(group, templates(library), kind))
        if values is None or values == [None, None, None]:
            continue
        outputs += 1
        if None in values:
            faults.append(f"{port} lacks a clock-to-output arc at {order[values.index(None)][8:].upper()}")
        elif not values[0] > values[1] > values[2]:
            faults.append(f"{port} {values[0]:.1f} / {values[1]:.1f} / {values[2]:.1f} ps")
        else:
            ratios.append((values[2] / values[0], port, values))
    trees = []
    for kind in order:
        library, pins, _ = liberty[kind]
        tree = clock_tree_range(pins, templates(library), kind)
        trees.append(tree[1] if tree else None)
    if None in trees:
        faults.append(f"clk has no insertion delay at {order[trees.index(None)][8:].upper()}")
    elif not trees[0] > trees[1] > trees[2]:
        faults.append(f"clk insertion {trees[0]:.1f} / {trees[1]:.1f} / {trees[2]:.1f} ps")
    if outputs == 0:
        faults.append("no output port with a view at every corner")
    if faults:
        checks.expect(False, "corner order", f"{len(faults)} arcs do not fall from SS to TT to FF, such as "
                      f"{'; '.join(faults[:3])}")
    else:
        ratio, port, values = max(ratios)
        checks.expect(True, "corner order",
                      f"clock-to-output of {outputs} outputs timed from clk and clk's insertion fall from SS to TT to FF; closest "
                      f"{port} {values[0]:.1f} / {values[1]:.1f} / {values[2]:.1f} ps (FF {ratio:.2f} of SS); "
                      f"insertion {trees[0]:.1f} / {trees[1]:.1f} / {trees[2]:.1f} ps")


def read_arrivals(path, checks):
    """Mean clk arrival at the port registers, and why the reference register of the resolved constraints differs"""
    keys = {"mean_ps": float, "reference_pin": str, "reference_late_ps": float, "reference_plain_ps": float}
    values = {}
    text = path.read_text() if path.is_file() else ""
    for line in text.splitlines():
        key, _, value = line.partition(" ")
        if key not in keys:
            checks.expect(False, "clock reference", f"{path}: unreadable line '{line}'")
            return None
        try:
            values[key] = keys[key](value.strip())
        except ValueError:
            checks.expect(False, "clock reference", f"{path}: unreadable line '{line}'")
            return None
    missing = [key for key in keys if key not in values]
    if missing:
        checks.expect(False, "clock reference", f"{path}: no {', '.join(missing)}" if path.is_file()
                      else f"{path} is missing")
        return None
    mean, late, plain = values["mean_ps"], values["reference_late_ps"], values["reference_plain_ps"]
    # The resolved constraints count from one register, which the timer takes late-derated; the budgets and
    # sign-off count from the mean. Both are stated, and the check uses the mean alone.
    good = 0 < mean and 0 < plain <= late
    checks.expect(good, "clock reference",
                  f"budgets count from the mean clk arrival at the port registers, {mean:.1f} ps at SS, as sign-off "
                  f"does; the resolved constraints' reference register {values['reference_pin']} reads "
                  f"{late:.1f} ps in the timer: {plain:.1f} ps plain ({plain - mean:+.1f} ps from the mean, being one "
                  f"register), raised {late - plain:.1f} ps by the late derate (x{late / plain:.3f})" if good
                  else f"unusable arrivals: mean {mean:.1f}, reference {late:.1f} late and {plain:.1f} plain")
    return mean if good else None


def run_section(checks, name, work):
    try:
        work()
    except Unreadable as error:
        checks.expect(False, name, str(error))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--clock-arrival", type=Path, required=True,
                        help="clk arrivals at SS written with the resolved constraints: the mean at the port "
                             "registers and the reference register's")
    parser.add_argument("--ir-rail-max", action="append", default=[], metavar="NET=PCT",
                        help="cap on one rail's drop at the peak, where a drop-in design keeps its predecessor's")
    args = parser.parse_args()
    rail_caps = {}
    for entry in args.ir_rail_max:
        net, _, value = entry.partition("=")
        try:
            rail_caps[net] = float(value)
        except ValueError:
            parser.error(f"--ir-rail-max {entry}: not NET=PCT")
    checks = Checks()
    folder = args.folder

    # One reference for the budgets: the mean arrival at the port registers, as sign-off counts them
    arrival = read_arrivals(args.clock_arrival, checks)

    # Manifest and files
    print(f"check_handoff: reading {folder / 'manifest.csv'}")
    manifest = read_manifest(folder, checks) if folder.is_dir() else {}
    if not folder.is_dir():
        checks.expect(False, "manifest", f"{folder} is not a folder")
    check_files(folder, manifest, checks)

    # Views
    state = {}

    def read_views():
        print("check_handoff: reading the abstract, netlist and pin order")
        state["size"], state["lef"] = read_lef(view(folder, manifest, "abstract"))
        state["netlist"] = read_netlist(view(folder, manifest, "netlist"))
        state["order"] = read_pin_order(view(folder, manifest, "pin_order"))
        liberty = {}
        for kind in LIBERTY_KINDS:
            print(f"check_handoff: reading {view(folder, manifest, kind).name}")
            library = read_liberty(view(folder, manifest, kind))
            cell = liberty_cell(library, view(folder, manifest, kind))
            liberty[kind] = (library, *liberty_pins(library, cell, view(folder, manifest, kind)))
        state["liberty"] = liberty

    run_section(checks, "views", read_views)
    if "liberty" in state:
        lef_signals = {name: pin for name, pin in state["lef"].items() if pin["use"] not in ("POWER", "GROUND")}
        sets = {"netlist": state["netlist"], "abstract": lef_signals,
                "pin order": {row["pin"]: row for row in state["order"]}}
        directions = {"netlist": state["netlist"],
                      "abstract": {name: pin["direction"] for name, pin in lef_signals.items()},
                      "pin order": {row["pin"]: row["direction"] for row in state["order"]}}
        for kind, (_, pins, _) in state["liberty"].items():
            sets[kind] = pins
            directions[kind] = {name: group.value("direction") for name, group in pins.items()}
        check_pin_sets(sets, checks)
        check_supplies(state["lef"], {kind: entry[2] for kind, entry in state["liberty"].items()}, sets, checks)
        check_directions(directions, checks)
        check_edges(state["size"], state["lef"], state["netlist"], checks)
        check_pin_order(state["order"], state["size"], state["lef"], checks)
        run_section(checks, "corner order", lambda: check_corner_order(state["liberty"], state["netlist"], checks))
        run_section(checks, "spare cells", lambda: check_spares(folder, manifest, checks))
        run_section(checks, "ir drop", lambda: check_ir(folder, manifest, checks, rail_caps))

        # Port budgets at SS
        def budgets():
            sdc = view(folder, manifest, "sdc_func")
            if arrival is None:
                raise Unreadable(f"{args.clock_arrival}: no mean clk arrival")
            print(f"check_handoff: port budgets of {sdc.name} against {view(folder, manifest, 'liberty_ss').name}, "
                  f"mean clk arrival {arrival:.1f} ps")
            library, pins, _ = state["liberty"]["liberty_ss"]
            check_budgets(pins, templates(library), view(folder, manifest, "liberty_ss"), read_budgets(sdc),
                          arrival, state["netlist"], checks)

        run_section(checks, "port budgets", budgets)

    print(f"{checks.passed} passed, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import json
import math
import re
import sys
from collections import Counter, defaultdict

USAGE = "usage: power_breakdown.py [--run NAME] SIGNOFF_DIR [SIGNOFF_DIR ...]"

SRAM_CELL = "fakeregfile_64x64"
SLICE_CELL = "rsu_slice"

# Sign-off adds the limits' power.macro_mw to each SRAM on top of its Liberty power.
SRAM_FIGURE_MW = 1.5

TOLERANCE = 0.005

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]

REPAIR_PREFIXES = ["rebuffer", "load_slew", "hold", "max_length", "input", "output", "wire", "split"]
REPAIR_NAME = re.compile(r"^(%s)\d+$" % "|".join(REPAIR_PREFIXES))
CLOCK_TREE_NAME = re.compile(r"^clk(buf|load)")
SRAM_CLOCK_NAME = re.compile(r"^clkbuf_sram_")
FLOP_CELL = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
GATE_CELL = re.compile(r"^ICG")
BUFFER_OR_INVERTER = re.compile(r"^(BUF|HB|INV|CKINV)")
PHYSICAL_CELL = re.compile(r"^(TAP|FILL|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "QN", "Q", "SN", "CON", "GCLK", "H", "L"}

CLASSES = ["SRAM macros", "hardened slices", "clock-tree buffers", "SRAM clock buffers", "clock gates", "flops",
           "spare cells"] + ["repair: %s" % prefix for prefix in REPAIR_PREFIXES] + [
           "other combinational", "physical cells"]

TOP_UNITS = [
    ("queue and sequencer", r"^u_(desc_queue|sequencer)\."),
    ("reader", r"^u_reader\."),
    ("digit extraction", r"^u_digit\."),
    ("chain", r"^u_chain\."),
    ("staging FIFO", r"^u_stage_fifo\."),
    ("register port", r"^u_regport\."),
    ("resets", r"^(u_reset_sync\.|u_reg_reset_sync\.|reset_\w+\$|reg_reset_\w+\$|slice_reset_n\[)"),
    ("spare cells", r"^spare_"),
]

SLICE_UNITS = [
    ("histogram lanes", r"^g_lane\["),
    ("prefix scan", r"^u_scan\."),
    ("offset table", r"^u_offset_table\."),
    ("input registers", r"^((vector|control)_\w+(\[\d+\])?\$|u_(vector|control)_gate\.)"),
    ("resets", r"^reset_core\$"),
    ("scan enable tree", r"^scan_en_(leaf|trunk)_"),
    ("spare cells", r"^spare_"),
]

HELD_CLOCK_RATIO = 0.95
HELD_D_PER_CYCLE = 0.05


def fail(message):
    sys.exit("power_breakdown: " + message)


def is_close(value, reference):
    return abs(value - reference) <= TOLERANCE * max(abs(reference), 1e-9)


def milliwatts(value):
    return "%.3f" % value


def percent(part, whole):
    return "%.1f" % (100.0 * part / whole) if whole else "-"


def print_table(title, headers, rows):
    print(title)
    print()
    text = [[str(cell) for cell in row] for row in rows]
    widths = [max([len(headers[column])] + [len(row[column]) for row in text]) for column in range(len(headers))]
    line = "  ".join(header.ljust(width) if column == 0 else header.rjust(width)
                     for column, (header, width) in enumerate(zip(headers, widths)))
    print(line.rstrip())
    print("  ".join("-" * width for width in widths))
    for row in text:
        print("  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
    print()


# INPUTS

def open_input(path):
    try:
        return open(path)
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))


def read_report(folder):
    path = folder + "/report.json"
    with open_input(path) as stream:
        try:
            report = json.load(stream)
        except json.JSONDecodeError as error:
            fail("%s is not JSON (%s)" % (path, error))
    if "name" not in report or "figures" not in report:
        fail("%s has no \"name\" or no \"figures\"" % path)
    figures = {}
    for key in FIGURES:
        value = report["figures"].get(key)
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            fail("%s has no figure %s" % (path, key))
        figures[key] = float(value)
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    return report["name"], figures, notes


def read_instances(path):
    rows = []
    with open_input(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail("%s:1: unexpected header %s" % (path, header))
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0] or not fields[1]:
                fail("%s:%d: cannot parse %r" % (path, number, line.rstrip("\n")))
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail("%s:%d: cannot parse %r" % (path, number, line.rstrip("\n")))
            if not all(math.isfinite(value) and value >= 0.0 for value in values):
                fail("%s:%d: power is not a finite, non-negative number: %r" % (path, number, line.rstrip("\n")))
            if abs(sum(values[:3]) - values[3]) > 1e-6 * max(values[3], 1e-12):
                fail("%s:%d: internal, switching and leakage do not add up to the total" % (path, number))
            rows.append((fields[0], fields[1], *[value * 1e3 for value in values]))
    if not rows:
        fail("%s holds no instance" % path)
    names = Counter(row[0] for row in rows)
    repeated = [name for name, count in names.items() if count > 1]
    if repeated:
        fail("%s names %s more than once" % (path, repeated[0]))
    return rows


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Toggles per second and duty of each pin and port. Only the loop that applies them may follow."""
    pins = {}
    with open_input(path) as stream:
        lines = stream.read().split("\n")
    loop_start = None
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if line.startswith("foreach "):
            loop_start = number
            break
        match = ACTIVITY_LINE.match(line)
        if not match:
            fail("%s:%d: cannot parse %r" % (path, number, line))
        try:
            rate, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            fail("%s:%d: cannot parse %r" % (path, number, line))
        if not (math.isfinite(rate) and rate >= 0.0 and 0.0 <= duty <= 1.0):
            fail("%s:%d: rate or duty out of range in %r" % (path, number, line))
        pins[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)
    if loop_start is not None:
        loop = "\n".join(lines[loop_start - 1:])
        if "::so::activity(" in loop.replace("::so::activity($name)", "") or loop.count("{") != loop.count("}"):
            fail("%s:%d: cannot parse the lines from here on" % (path, loop_start))
    if not pins:
        fail("%s holds no activity" % path)
    return pins


# NETLIST

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.port_bits = {}
        self.cells = {}
        self.connections = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", lambda match: " " * len(match.group(0)), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = []
    for match in TOKEN.finditer(text):
        if match.group(1) is not None:
            tokens.append(("name", match.group(1), match.start()))
        elif match.group(2) is not None:
            tokens.append(("name", match.group(2), match.start()))
        elif match.group(3) is not None:
            tokens.append(("constant", match.group(3), match.start()))
        elif match.group(4) is not None:
            tokens.append(("number", match.group(4), match.start()))
        else:
            tokens.append(("symbol", match.group(5), match.start()))
    return tokens


def read_netlist(path, module_name):
    with open_input(path) as stream:
        text = stream.read()
    tokens = tokenize(text)
    position = 0

    def error(message):
        offset = tokens[position][2] if position < len(tokens) else len(text)
        fail("%s:%d: %s" % (path, text.count("\n", 0, offset) + 1, message))

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            error("unexpected end of file")
        token = tokens[position]
        if expected is not None and token[1] != expected:
            error("expected %r, found %r" % (expected, token[1]))
        position += 1
        return token

    def take_range():
        if peek() != "[":
            return None
        take("[")
        high = int(take()[1])
        take(":")
        low = int(take()[1])
        take("]")
        return high, low

    netlists = {}
    while position < len(tokens):
        take("module")
        netlist = Netlist()
        name = take()[1]
        widths = {}
        take("(")
        while peek() != ")":
            take()
        take(")")
        take(";")

        def bits(net):
            if net in widths and widths[net] is not None:
                high, low = widths[net]
                step = -1 if high >= low else 1
                return ["%s[%d]" % (net, index) for index in range(high, low + step, step)]
            return [net]

        def expression():
            kind, value, _ = take()
            if kind == "constant":
                return [None] * int(value.split("'")[0])
            if value == "{":
                result = []
                while True:
                    result += expression()
                    if peek() == ",":
                        take(",")
                        continue
                    take("}")
                    return result
            if kind != "name":
                error("cannot parse the connection at %r" % value)
            if peek() == "[":
                take("[")
                index = int(take()[1])
                take("]")
                return ["%s[%d]" % (value, index)]
            return bits(value)

        while peek() != "endmodule":
            keyword = take()[1]
            if keyword in ("input", "output", "inout", "wire"):
                width = take_range()
                while True:
                    net = take()[1]
                    widths[net] = width
                    if keyword != "wire":
                        netlist.ports[net] = keyword
                    if peek() != ",":
                        break
                    take(",")
                take(";")
                continue
            if keyword == "assign":
                error("assign statements are not handled")
            cell = keyword
            instance = take()[1]
            if instance in netlist.cells:
                error("instance %s is declared twice" % instance)
            take("(")
            connections = {}
            while peek() != ")":
                take(".")
                pin = take()[1]
                take("(")
                nets = expression() if peek() != ")" else []
                take(")")
                if len(nets) == 1:
                    connections[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        connections["%s[%d]" % (pin, len(nets) - 1 - index)] = net
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            netlist.cells[instance] = cell
            netlist.connections[instance] = {pin: net for pin, net in connections.items() if net is not None}
        take("endmodule")
        for port, direction in netlist.ports.items():
            for bit in bits(port):
                netlist.port_bits[bit] = direction
        netlists[name] = netlist
    if module_name not in netlists:
        fail("%s has no module %s" % (path, module_name))
    netlist = netlists[module_name]
    connect(path, netlist)
    return netlist


def pin_is_output(cell, pin):
    if STANDARD_CELL.search(cell):
        return pin in OUTPUT_PINS
    if cell == SRAM_CELL:
        return pin.split("[")[0].endswith("_out")
    return None


def connect(path, netlist):
    def drive(net, source):
        if net in netlist.driver:
            fail("%s: net %s has two drivers, %s and %s" % (path, net, netlist.driver[net], source))
        netlist.driver[net] = source

    for bit, direction in netlist.port_bits.items():
        if direction == "input":
            drive(bit, ("port", bit))
        elif direction == "output":
            netlist.loads[bit].append(("port", bit))
        else:
            fail("%s: port %s is an inout" % (path, bit))
    undecided = []
    for instance, connections in netlist.connections.items():
        cell = netlist.cells[instance]
        for pin, net in connections.items():
            output = pin_is_output(cell, pin)
            if output is None:
                undecided.append((instance, pin, net))
            elif output:
                drive(net, (instance, pin))
            else:
                netlist.loads[net].append((instance, pin))
    # A hardened block's pin drives its net exactly when nothing else does.
    for instance, pin, net in undecided:
        if net in netlist.driver:
            netlist.loads[net].append((instance, pin))
        else:
            drive(net, (instance, pin))
    for net, (instance, pin) in netlist.driver.items():
        if instance != "port":
            netlist.outputs[instance].append(net)
    for net, loads in netlist.loads.items():
        for instance, pin in loads:
            if instance != "port":
                netlist.inputs[instance].append((pin, net))


# CLASSES AND UNITS

def cell_class(instance, cell):
    if cell == SRAM_CELL:
        return "SRAM macros"
    if cell == SLICE_CELL:
        return "hardened slices"
    if PHYSICAL_CELL.match(cell):
        return "physical cells"
    if SRAM_CLOCK_NAME.match(instance):
        return "SRAM clock buffers"
    if CLOCK_TREE_NAME.match(instance):
        return "clock-tree buffers"
    if GATE_CELL.match(cell):
        return "clock gates"
    if instance.startswith("spare_"):
        return "spare cells"
    if FLOP_CELL.match(cell):
        return "flops"
    match = REPAIR_NAME.match(instance)
    if match and BUFFER_OR_INVERTER.match(cell):
        return "repair: " + match.group(1)
    return "other combinational"


def unit_by_name(rules, instance, cell):
    if cell == SRAM_CELL:
        return "SRAMs"
    if cell == SLICE_CELL:
        return "slices"
    if PHYSICAL_CELL.match(cell):
        return "physical cells"
    if CLOCK_TREE_NAME.match(instance):
        return "clock tree"
    for unit, pattern in rules:
        if re.match(pattern, instance):
            return unit
    return None


def walk_forward(netlist, named, start):
    """Unit of the first named cells that the start's output reaches through unnamed cells."""
    seen = {start}
    nets = list(netlist.outputs.get(start, []))
    reached_slice = False
    while nets:
        found = Counter()
        following = []
        for net in nets:
            for instance, pin in netlist.loads.get(net, []):
                if instance == "port" or instance in seen:
                    continue
                seen.add(instance)
                unit = named.get(instance)
                if unit == "slices":
                    reached_slice = True
                elif unit is not None:
                    found[unit] += 1
                elif STANDARD_CELL.search(netlist.cells[instance]):
                    following += netlist.outputs.get(instance, [])
        if found:
            return found.most_common(1)[0][0], reached_slice
        nets = following
    return None, reached_slice


def walk_backward(netlist, named, start):
    """Unit of the first named cells that drive the start through unnamed cells."""
    seen = {start}
    nets = [net for pin, net in netlist.inputs.get(start, [])]
    while nets:
        found = Counter()
        following = []
        for net in nets:
            source = netlist.driver.get(net)
            if source is None or source[0] == "port" or source[0] in seen:
                continue
            instance = source[0]
            seen.add(instance)
            unit = named.get(instance)
            if unit is not None:
                found[unit] += 1
            elif STANDARD_CELL.search(netlist.cells[instance]):
                following += [net for pin, net in netlist.inputs.get(instance, [])]
        if found:
            return found.most_common(1)[0][0]
        nets = following
    return None


def attribute_units(rows, netlist, rules):
    units = {}
    named = {}
    for instance, cell, *_ in rows:
        unit = unit_by_name(rules, instance, cell)
        if unit is not None:
            named[instance] = unit
    missing = [row[0] for row in rows if row[0] not in netlist.cells and not PHYSICAL_CELL.match(row[1])]
    if missing:
        fail("%d instances of instances.tsv are not in final.v, %s the first" % (len(missing), missing[0]))
    listed = {row[0] for row in rows}
    missing = [instance for instance in netlist.cells if instance not in listed]
    if missing:
        fail("%d instances of final.v are not in instances.tsv, %s the first" % (len(missing), missing[0]))
    for instance, cell, *_ in rows:
        if instance in named:
            units[instance] = named[instance]
            continue
        unit, reached_slice = walk_forward(netlist, named, instance)
        if unit is None:
            unit = walk_backward(netlist, named, instance)
        if unit is None and reached_slice:
            unit = "slices"
        units[instance] = unit or "unattributed"
    return units


def register_group(instance):
    name = instance.split("$")[0]
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def first_source(netlist, net):
    """First driver of net that is not a buffer or inverter, as (instance or "port", pin)."""
    seen = set()
    while True:
        source = netlist.driver.get(net)
        if source is None:
            return None
        instance, pin = source
        if instance == "port" or instance in seen or not BUFFER_OR_INVERTER.match(netlist.cells[instance]):
            return source
        seen.add(instance)
        inputs = [input_net for input_pin, input_net in netlist.inputs.get(instance, [])]
        if len(inputs) != 1:
            return source
        net = inputs[0]


def source_name(netlist, units, source):
    if source is None:
        return "undriven", "-"
    instance, pin = source
    if instance == "port":
        return "port " + re.sub(r"\[\d+\]$", "", pin), "port"
    cell = netlist.cells[instance]
    unit = units.get(instance, "unattributed")
    if cell == SLICE_CELL:
        return "slice pin " + re.sub(r"\[\d+\]$", "", pin), unit
    if cell == SRAM_CELL:
        return register_group(instance) + "." + re.sub(r"\[\d+\]$", "", pin), unit
    if FLOP_CELL.match(cell) or GATE_CELL.match(cell):
        return register_group(instance), unit
    if cell.startswith("TIE"):
        return "tie cells", unit
    return "logic of " + unit, unit


# LEVEL

class Level:
    pass


def read_level(folder):
    level = Level()
    level.folder = folder.rstrip("/")
    level.name, level.figures, level.notes = read_report(level.folder)
    level.rows = read_instances(level.folder + "/power/instances.tsv")
    level.activity = read_activity(level.folder + "/activity/activity.tcl")
    level.netlist = read_netlist(level.folder + "/layout/final.v", level.name)
    if "clk" not in level.activity or level.activity["clk"][0] <= 0.0:
        fail("%s/activity/activity.tcl gives no toggle rate for the clock port clk" % level.folder)
    level.clock_rate = level.activity["clk"][0]
    level.cells = {row[0]: row for row in level.rows}
    level.srams = sorted(row[0] for row in level.rows if row[1] == SRAM_CELL)
    level.slices = sorted(row[0] for row in level.rows if row[1] == SLICE_CELL)
    level.rules = TOP_UNITS if level.slices else SLICE_UNITS
    level.units = attribute_units(level.rows, level.netlist, level.rules)
    return level


def pin_activity(level, instance, pin):
    key = instance + "." + pin
    if key not in level.activity:
        fail("%s/activity/activity.tcl has no activity for pin %s" % (level.folder, key))
    return level.activity[key]


def slice_power(level, levels):
    """Power that the top's total takes for one slice, from the slice's folder or sign-off's note."""
    given = [other for other in levels if other.name == SLICE_CELL]
    noted = None
    for note in level.notes:
        match = re.match(r"each %s counts with the ([0-9.]+) mW of its own run" % SLICE_CELL, note)
        if match:
            noted = float(match.group(1))
    if given:
        value = given[0].figures["power_mw"]
        if noted is not None and abs(noted - value) > 0.0015:
            fail("%s counts each slice with %.3f mW, but %s gives %.3f mW"
                 % (level.folder, noted, given[0].folder, value))
        return value
    if noted is None:
        fail("%s holds slices, but no %s folder is given and report.json does not state their power"
             % (level.folder, SLICE_CELL))
    return noted


def check_totals(level, levels):
    figures = level.figures
    internal = sum(row[2] for row in level.rows)
    switching = sum(row[3] for row in level.rows)
    leakage = sum(row[4] for row in level.rows)
    total = sum(row[5] for row in level.rows)
    level.cell_total = total
    level.slice_mw = slice_power(level, levels) if level.slices else 0.0
    level.sram_figure = SRAM_FIGURE_MW * len(level.srams)
    level.slice_figure = level.slice_mw * len(level.slices)
    sram_rows = sum(level.cells[name][5] for name in level.srams)
    added = " + slices' runs" if level.slices else ""
    checks = [
        ("internal_power_mw", "sum of internal_w", internal, figures["internal_power_mw"]),
        ("switching_power_mw", "sum of switching_w", switching, figures["switching_power_mw"]),
        ("leakage_power_mw", "sum of leakage_w", leakage, figures["leakage_power_mw"]),
        ("power_mw", "sum of total_w + SRAM figure" + added,
         total + level.sram_figure + level.slice_figure, figures["power_mw"]),
        ("macro_power_mw", "SRAM rows + SRAM figure" + added,
         sram_rows + level.sram_figure + level.slice_figure, figures["macro_power_mw"]),
        ("power_mw", "clock + sequential + combinational + macro",
         figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"]
         + figures["macro_power_mw"], figures["power_mw"]),
    ]
    rows = []
    for figure, sum_name, value, reference in checks:
        status = "agrees" if is_close(value, reference) else "DIFFERS"
        rows.append([figure, sum_name, milliwatts(value), milliwatts(reference), status])
    print_table("Totals against report.json (within %.1f %%)" % (100 * TOLERANCE),
                ["figure", "taken as", "sum (mW)", "report (mW)", "result"], rows)
    bad = [row for row in rows if row[-1] != "agrees"]
    if bad:
        fail("%s: %s is %s mW by instances.tsv but %s mW in report.json"
             % (level.folder, bad[0][0], bad[0][2], bad[0][3]))


def print_figures(level):
    figures = level.figures
    rows = [[key.replace("_mw", "").replace("_", " "), milliwatts(figures[key])]
            for key in FIGURES if key.endswith("_mw")]
    rows.append(["SRAMs (%s) at %.1f mW each" % (len(level.srams), SRAM_FIGURE_MW), milliwatts(level.sram_figure)])
    if level.slices:
        rows.append(["slices (%d) at %.3f mW each" % (len(level.slices), level.slice_mw),
                     milliwatts(level.slice_figure)])
    print_table("Sign-off figures (mW)", ["figure", "mW"], rows)
    energy = figures["power_mw"] * figures["workload_ns"] * 1e-3
    print("workload: %.1f ns, energy %.1f nJ (power x workload time)" % (figures["workload_ns"], energy))
    print()


# TABLES

def power_rows(groups, order, whole):
    rows = []
    for name in order:
        entries = groups.get(name, [])
        if not entries and name != "physical cells":
            continue
        internal = sum(entry[2] for entry in entries)
        switching = sum(entry[3] for entry in entries)
        leakage = sum(entry[4] for entry in entries)
        total = sum(entry[5] for entry in entries)
        rows.append([name, len(entries), milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                     milliwatts(total), percent(total, whole)])
    return rows


def print_classes(level):
    groups = defaultdict(list)
    for row in level.rows:
        groups[cell_class(row[0], row[1])].append(row)
    rows = power_rows(groups, CLASSES, level.cell_total)
    physical = sum(row[5] for row in groups.get("physical cells", []))
    rows.append(["all cells", len(level.rows), "", "", "", milliwatts(level.cell_total), "100.0"])
    print_table("Power by cell class (mW, share of the level's own cells)",
                ["class", "count", "internal", "switching", "leakage", "total", "%"], rows)
    print("The repair rows hold the buffers and inverters that repair inserted, by name prefix.")
    print("Physical cells: %.6f mW (0 expected)." % physical)
    print()


def print_units(level):
    groups = defaultdict(list)
    for row in level.rows:
        groups[level.units[row[0]]].append(row)
    order = [unit for unit, pattern in level.rules if unit != "spare cells"]
    order += ["clock tree", "SRAMs", "slices", "spare cells", "physical cells", "unattributed"]
    rows = power_rows(groups, order, level.cell_total)
    rows.append(["all cells", len(level.rows), "", "", "", milliwatts(level.cell_total), "100.0"])
    rows.append(["SRAM figure", len(level.srams), "", "", "", milliwatts(level.sram_figure), ""])
    if level.slices:
        rows.append(["slices' own runs", len(level.slices), "", "", "", milliwatts(level.slice_figure), ""])
    rows.append(["level total", "", "", "", "", milliwatts(level.figures["power_mw"]), ""])
    print_table("Power by unit (mW, share of the level's own cells)",
                ["unit", "count", "internal", "switching", "leakage", "total", "%"], rows)
    by_name = sum(1 for row in level.rows if unit_by_name(level.rules, row[0], row[1]) is not None)
    unattributed = groups.get("unattributed", [])
    fed = [row for row in groups.get("SRAMs", []) if row[1] != SRAM_CELL]
    print("SRAMs holds the macros' own rows and %d cells (%.3f mW) whose output reaches an SRAM pin first."
          % (len(fed), sum(row[5] for row in fed)))
    print("%d cells take their unit from their name, %d from final.v. Unattributed: %d cells, %.4f mW."
          % (by_name, len(level.rows) - by_name, len(unattributed), sum(row[5] for row in unattributed)))
    print()


def register_table(level):
    groups = defaultdict(list)
    for instance, cell, internal, switching, leakage, total in level.rows:
        if not (FLOP_CELL.match(cell) or GATE_CELL.match(cell)) or instance.startswith("spare_"):
            continue
        clock = pin_activity(level, instance, "CLK")[0]
        data = pin_activity(level, instance, "ENA" if GATE_CELL.match(cell) else "D")[0]
        groups[register_group(instance)].append((total, clock / level.clock_rate, 2.0 * data / level.clock_rate,
                                                 level.units[instance], bool(GATE_CELL.match(cell))))
    registers = []
    for name, entries in groups.items():
        count = len(entries)
        registers.append((name, Counter(entry[3] for entry in entries).most_common(1)[0][0], count,
                          sum(entry[0] for entry in entries), sum(entry[1] for entry in entries) / count,
                          sum(entry[2] for entry in entries) / count, all(entry[4] for entry in entries)))
    registers.sort(key=lambda register: -register[3])
    return registers


def register_rows(registers):
    return [[name, unit, count, milliwatts(power), "%.2f" % clock, "%.3f" % data]
            for name, unit, count, power, clock, data, gate in registers]


def print_registers(level):
    registers = register_table(level)
    headers = ["register", "unit", "count", "mW", "clock/clk", "D per cycle"]
    total = sum(register[3] for register in registers)
    print_table("Flops and clock gates by register, the 40 largest of %d (%.3f mW in all)" % (len(registers), total),
                headers, register_rows(registers[:40]))
    print("clock/clk is the mean toggle rate of the CLK pins over that of clk. D per cycle is the mean number")
    print("of D toggles (ENA for clock gates) per clk cycle.")
    print()
    held = [register for register in registers
            if register[4] >= HELD_CLOCK_RATIO and register[5] <= HELD_D_PER_CYCLE and not register[6]]
    level.held_mw = sum(register[3] for register in held)
    rows = register_rows(held)
    rows.append(["all", "", sum(register[2] for register in held), milliwatts(sum(register[3] for register in held)),
                 "", ""])
    print_table("Flops clocked on at least %d %% of cycles with D toggling at most %.2f times per cycle"
                % (100 * HELD_CLOCK_RATIO, HELD_D_PER_CYCLE), headers, rows)
    by_instance = defaultdict(lambda: [0, 0, 0.0])
    for name, unit, count, power, clock, data, gate in held:
        key = name.split(".")[0] if "." in name else "registers of the level itself"
        by_instance[key][0] += 1
        by_instance[key][1] += count
        by_instance[key][2] += power
    rows = [[key, groups, count, milliwatts(power)]
            for key, (groups, count, power) in sorted(by_instance.items(), key=lambda item: -item[1][2])]
    print_table("The same flops by instance", ["instance", "registers", "flops", "mW"], rows)


def print_repair(level):
    netlist = level.netlist
    groups = defaultdict(lambda: [None, Counter(), 0.0])
    for instance, cell, internal, switching, leakage, total in level.rows:
        kind = cell_class(instance, cell)
        if not kind.startswith("repair: "):
            continue
        inputs = [net for pin, net in netlist.inputs.get(instance, [])]
        source = first_source(netlist, inputs[0]) if len(inputs) == 1 else None
        name, unit = source_name(netlist, level.units, source)
        group = groups[name]
        group[0] = unit
        group[1][kind[len("repair: "):]] += 1
        group[2] += total
    ordered = sorted(groups.items(), key=lambda item: -item[1][2])
    prefixes = [prefix for prefix in REPAIR_PREFIXES if any(group[1][prefix] for name, group in ordered)]
    rows = []
    for name, (unit, kinds, power) in ordered[:25]:
        rows.append([name, unit, sum(kinds.values()), milliwatts(power)] + [kinds[prefix] for prefix in prefixes])
    rest = ordered[25:]
    if rest:
        rows.append(["%d other sources" % len(rest), "", sum(sum(group[1].values()) for name, group in rest),
                     milliwatts(sum(group[2] for name, group in rest))] + [""] * len(prefixes))
    rows.append(["all", "", sum(sum(group[1].values()) for name, group in ordered),
                 milliwatts(sum(group[2] for name, group in ordered))]
                + [sum(group[1][prefix] for name, group in ordered) for prefix in prefixes])
    print_table("Repair buffers by the register or port whose net they carry, the 25 largest",
                ["source", "unit", "count", "mW"] + prefixes, rows)
    by_unit = defaultdict(lambda: [0, 0.0])
    for name, (unit, kinds, power) in ordered:
        key = name if unit == "port" else unit
        key = re.sub(r"^port (rec|sc|rd|reg|scan)_\w+$", r"ports \1_*", key)
        by_unit[key][0] += sum(kinds.values())
        by_unit[key][1] += power
    rows = [[key, count, milliwatts(power)]
            for key, (count, power) in sorted(by_unit.items(), key=lambda item: -item[1][1])]
    print_table("Repair buffers by the unit or port group of their source", ["source", "count", "mW"], rows)


def print_clock_tree(level):
    netlist = level.netlist
    groups = defaultdict(lambda: [0, 0.0])
    for instance, cell, internal, switching, leakage, total in level.rows:
        if not CLOCK_TREE_NAME.match(instance):
            continue
        inputs = [net for pin, net in netlist.inputs.get(instance, [])]
        source = first_source(netlist, inputs[0]) if len(inputs) == 1 else None
        name, unit = source_name(netlist, level.units, source)
        groups[name][0] += 1
        groups[name][1] += total
    rows = [[name, count, milliwatts(power)]
            for name, (count, power) in sorted(groups.items(), key=lambda item: -item[1][1])]
    rows.append(["all", sum(group[0] for group in groups.values()),
                 milliwatts(sum(group[1] for group in groups.values()))])
    print_table("Clock-tree buffers by the port or clock gate at the root of their tree", ["root", "count", "mW"], rows)


def print_srams(level):
    netlist = level.netlist
    rows = []
    buffers = 0.0
    for sram in level.srams:
        connections = netlist.connections[sram]
        drivers = set()
        for pin in ("rclk", "wclk"):
            source = netlist.driver.get(connections.get(pin))
            if source is None:
                fail("%s/layout/final.v: %s.%s has no driver" % (level.folder, sram, pin))
            drivers.add(source[0])
        buffer = ", ".join(sorted(drivers))
        buffer_power = sum(level.cells[name][5] for name in drivers if name in level.cells)
        buffers += buffer_power
        read_clock = pin_activity(level, sram, "rclk")[0] / level.clock_rate
        write_clock = pin_activity(level, sram, "wclk")[0] / level.clock_rate
        rows.append([sram, buffer, milliwatts(buffer_power), milliwatts(level.cells[sram][5]),
                     "%.2f" % read_clock, "%.2f" % write_clock,
                     "%.3f" % pin_activity(level, sram, "ren_in")[1], "%.3f" % pin_activity(level, sram, "wen_in")[1]])
    print_table("SRAM clock pins against their enables",
                ["SRAM", "clock driver", "driver mW", "SRAM mW", "rclk/clk", "wclk/clk", "ren duty", "wen duty"], rows)
    pins = sum(level.cells[sram][3] for sram in level.srams)
    print("SRAM clock buffers: %.3f mW. SRAM pins' switching power: %.4f mW. The duty of ren_in and wen_in is"
          % (buffers, pins))
    print("the share of cycles on which the port is enabled.")
    print()


def print_leakage(level):
    groups = defaultdict(lambda: [0, 0.0])
    for instance, cell, internal, switching, leakage, total in level.rows:
        if cell == SRAM_CELL:
            key = "SRAM views"
        elif PHYSICAL_CELL.match(cell):
            key = "physical cells"
        elif cell == SLICE_CELL:
            key = "hardened slices"
        else:
            match = STANDARD_CELL.search(cell)
            key = "cells, %s threshold" % {"R": "regular", "L": "low", "SL": "super-low"}[match.group(1)] \
                if match else "cells, other"
        groups[key][0] += 1
        groups[key][1] += leakage
    total = sum(group[1] for group in groups.values())
    rows = [[key, count, "%.4f" % power, percent(power, total)]
            for key, (count, power) in sorted(groups.items(), key=lambda item: -item[1][1])]
    rows.append(["all", sum(group[0] for group in groups.values()), "%.4f" % total, "100.0"])
    print_table("Leakage at the typical corner", ["cells", "count", "mW", "%"], rows)
    views = groups.get("SRAM views", [0, 0.0])
    print("Cells other than the SRAM views leak %.4f mW." % (total - views[1]))
    if views[0]:
        print("An SRAM view leaks %.4f mW." % (views[1] / views[0]))
    print()


# WHOLE UNIT

def class_power(level):
    power = defaultdict(float)
    for instance, cell, internal, switching, leakage, total in level.rows:
        kind = cell_class(instance, cell)
        power[kind] += total
        if kind.startswith("repair: "):
            power["repair buffers"] += total
        if cell != SRAM_CELL:
            power["cell leakage"] += leakage
    power["clock tree"] = power["clock-tree buffers"] + power["SRAM clock buffers"]
    power["held registers"] = level.held_mw
    return power


def print_logic_power(top, part):
    count = len(top.slices)
    srams = len(top.srams) + count * len(part.srams)
    logic = top.figures["power_mw"] - SRAM_FIGURE_MW * srams
    top_own = top.figures["power_mw"] - top.slice_figure - top.sram_figure
    part_own = part.figures["power_mw"] - part.sram_figure
    rows = [
        ["%s power_mw" % top.name, "", milliwatts(top.figures["power_mw"]), ""],
        ["SRAM figure, %d SRAMs at %.1f mW" % (srams, SRAM_FIGURE_MW), "", milliwatts(SRAM_FIGURE_MW * srams), ""],
        ["logic power", "", milliwatts(logic), "100.0"],
        ["%s own cells" % top.name, 1, milliwatts(top_own), percent(top_own, logic)],
        ["%s own cells" % part.name, count, milliwatts(part_own * count), percent(part_own * count, logic)],
        ["%s own cells, each" % part.name, "", milliwatts(part_own), percent(part_own, logic)],
    ]
    print_table("Logic power of the unit: power_mw less %.1f mW for each SRAM of every level" % SRAM_FIGURE_MW,
                ["part", "count", "mW", "%"], rows)
    print("A level's own cells: power_mw less its SRAM figure and its slices' runs, which is the sum of")
    print("total_w in its instances.tsv (%s: %.3f mW, %s: %.3f mW)." % (top.name, top.cell_total, part.name,
                                                                        part.cell_total))
    print()
    if not (is_close(top_own, top.cell_total) and is_close(part_own, part.cell_total)):
        fail("a level's own share differs from the sum of its instances.tsv")

    top_power = class_power(top)
    part_power = class_power(part)
    labels = [
        ("clock tree", "clock-tree buffers with SRAM clock buffers"),
        ("SRAM clock buffers", "SRAM clock buffers"),
        ("clock gates", "clock gates"),
        ("flops", "flops"),
        ("held registers", "flops held while clocked (tables above)"),
        ("repair buffers", "repair buffers"),
        ("other combinational", "other combinational"),
        ("SRAM macros", "SRAM rows (pins and views' leakage)"),
        ("cell leakage", "leakage of cells, SRAM views aside"),
    ]
    rows = []
    for key, label in labels:
        whole = top_power[key] + count * part_power[key]
        rows.append([label, milliwatts(top_power[key]), milliwatts(part_power[key]), milliwatts(whole),
                     percent(whole, logic)])
    print_table("The whole unit, %s and %d x %s (mW, share of the logic power)" % (top.name, count, part.name),
                ["part", top.name, part.name, "unit", "%"], rows)


def main():
    arguments = sys.argv[1:]
    run = None
    if arguments[:1] == ["--run"]:
        if len(arguments) < 2:
            fail(USAGE)
        run = arguments[1]
        arguments = arguments[2:]
    if not arguments or any(argument.startswith("-") for argument in arguments):
        sys.exit(USAGE)
    levels = [read_level(folder) for folder in arguments]
    source = ", ".join(level.folder for level in levels)
    if run:
        print("Written by scripts/power_breakdown.py from run %s's outputs: %s" % (run, source))
    else:
        print("Written by scripts/power_breakdown.py from %s" % source)
    print("Power is sign-off's own, at the typical corner on the workload run. The script only adds it up.")
    print()
    for level in levels:
        title = "%s (%s)" % (level.name, level.folder)
        print("=" * len(title))
        print(title)
        print("=" * len(title))
        print()
        check_totals(level, levels)
        print_figures(level)
        print_classes(level)
        print_units(level)
        print_registers(level)
        print_repair(level)
        print_clock_tree(level)
        print_srams(level)
        print_leakage(level)
    tops = [level for level in levels if level.slices]
    parts = [level for level in levels if level.name == SLICE_CELL]
    for top in tops:
        if parts:
            print_logic_power(top, parts[0])


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Where the block's power goes, from sign-off's power runs of both levels, as reStructuredText tables."""
import collections
import json
import pathlib
import re
import sys

UNITS = {
    "lrx_lane": {
        "u_elastic": "elastic buffer",
        "u_marker_align": "marker alignment",
        "u_threshold": "threshold",
        "u_correlator": "correlator",
        "u_capture": "capture",
        "u_readout": "readout",
        "u_bank0": "window SRAMs",
        "u_bank1": "window SRAMs",
        "u_core_reset": "reset synchronizers",
        "u_rx_reset": "reset synchronizers",
    },
    "lrx_top": {
        "u_deskew": "deskew control",
        "u_fitter": "fitter",
        "u_templates": "templates",
        "u_report_fifo": "report FIFO",
        "u_apb_regs": "APB registers",
        "g_port": "lane ports",
        "u_core_reset_sync": "reset synchronizers",
        "u_core_reset_pipe": "reset synchronizers",
        "u_apb_reset_sync": "reset synchronizers",
    },
}

# Register groups that stand in rows of their own. Each pattern takes the RTL's shift lines and
# histories and their clock gates, and also the buffers written at a pointer that replace them.
GROUPS = {
    "lrx_lane": [
        ("threshold", "sample line", r"u_threshold\.(word_sum_line\[|u_sample_line[._])",
         "``u_threshold.word_sum_line*``, ``u_threshold.u_sample_line*``"),
        ("threshold", "deviation line", r"u_threshold\.(deviation_line\[|u_deviation_line[._])",
         "``u_threshold.deviation_line[*``, ``u_threshold.u_deviation_line*``"),
        ("correlator", "word history", r"u_correlator\.(history_(?!valid)|u_\w*history)",
         "``u_correlator.history_*`` but ``history_valid``, ``u_correlator.u_*history*``"),
        ("capture", "history", r"u_capture\.(history|u_\w*history)",
         "``u_capture.history*``, ``u_capture.u_*history*``"),
    ],
    "lrx_top": [],
}
THRESHOLD_LINES = ("sample line", "deviation line")

CLOCK_TREE = "clock tree, not attributed"
LOGIC = "logic and repair buffers, not attributed"
SPARES = "spare cells"
OTHER = "other"
KINDS = ["clock network", "registers", "logic", "SRAMs", "hardened blocks"]
KIND_OF_GROUP = {"clock": "clock network", "sequential": "registers", "combinational": "logic"}
FIGURE_OF_KIND = {"clock network": "clock_power_mw", "registers": "sequential_power_mw", "logic": "combinational_power_mw"}
DOMAINS = ["core_clk", "rx_clk", "pclk"]
NO_CLOCK = "none (fill cells, ties)"
BLOCKS = "lanes (blocks)"
BUSY_REGISTER = re.compile(r"u_fitter\.u_em\.running\$\w*$")
ROUNDING_MW = 0.0005
NUMBER = re.compile(r"^[-+\d.,%]+$")
IDLE_CHANGES = 0.01
FILL = re.compile(r"sg13g2_(fill|decap)_\d+$")


class Failure(Exception):
    pass


def checked(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    return path


def read(path):
    return checked(path).read_text()


def escaped(name):
    return name.replace("\\", "").strip()


# sign-off's files

def load_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(read(path))
        figures = report["figures"]
        items = report["checks"]["power"]["items"]
    except (ValueError, KeyError, TypeError):
        raise Failure(f"{path} does not parse or has no power check")
    for key in ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw"] + list(FIGURE_OF_KIND.values()):
        if not isinstance(figures.get(key), (int, float)):
            raise Failure(f"{path} has no figure {key}")
    total = next((item.get("text", "") for item in items if item.get("name") == "total"), "")
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total)
    if not match:
        raise Failure(f"{path}: the power check's total item does not name its run: {total!r}")
    return report, figures, dict(run=match[1], mode=match[2], corner=match[3])


def load_window(folder):
    command = read(folder / "activity" / "run.log.cmd")
    window = [re.search(rf"\+so_{edge}_ns=(\d+)", command) for edge in ("from", "to")]
    if not re.search(r"\+so_counts=", command):
        raise Failure(f"{folder}/activity/run.log.cmd is not the activity run")
    return tuple(int(found[1]) if found else None for found in window)


def load_instances(folder):
    text = read(folder / "power" / "instances.tsv")
    lines = text.splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Failure(f"{folder}/power/instances.tsv has no header line")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = (float(field) * 1e3 for field in fields[2:])
        except ValueError:
            raise Failure(f"instances.tsv line {number} does not parse: {line[:80]!r}")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise Failure(f"instances.tsv line {number}: the parts do not add up to the total")
        instances[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching, "leakage": leakage, "total": total}
    if not text.endswith("\n"):
        raise Failure("instances.tsv ends inside a line")

    # fill cells come last and draw nothing, so a short file is found only by its count
    count = None
    with open(checked(folder / "layout" / "final.def")) as layout:
        for line in layout:
            if line.startswith("COMPONENTS "):
                count = int(line.split()[1])
                break
    if count != len(instances):
        raise Failure(f"instances.tsv has {len(instances)} instances, final.def {count}")
    return instances


def load_groups(folder):
    log = read(folder / "power" / "clocks.log")
    if "SCRIPT FINISHED" not in log:
        raise Failure("clocks.log did not finish")
    groups, clocks = {}, {}
    for number, line in enumerate(log.splitlines(), 1):
        if line.startswith("GROUP "):
            match = re.fullmatch(r"GROUP (clock|sequential|combinational) (\S+)", line)
            if not match:
                raise Failure(f"clocks.log line {number} does not parse: {line[:80]!r}")
            groups[match[2]] = match[1]
        elif line.startswith("CLOCK "):
            match = re.fullmatch(r"CLOCK (\S+) (\S+) (\d+)", line)
            try:
                clocks[match[1]] = float(match[2])
            except (TypeError, ValueError):
                raise Failure(f"clocks.log line {number} does not parse: {line[:80]!r}")
    if "core_clk" not in clocks or not groups:
        raise Failure("clocks.log names no core_clk or no register")
    return groups, clocks


def load_activity(folder):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    text = read(folder / "activity" / "activity.tcl")
    if "set_power_pin_activity" not in text:
        raise Failure("activity.tcl has lost its closing lines")
    for number, line in enumerate(text.splitlines(), 1):
        if not line.startswith("set \"::so::activity("):
            continue
        match = pattern.match(line)
        try:
            activity[escaped(match[1])] = (float(match[2]), float(match[3]))
        except (TypeError, ValueError):
            raise Failure(f"activity.tcl line {number} does not parse: {line[:80]!r}")
    if not activity:
        raise Failure("activity.tcl holds no activity")
    return activity


def load_libraries(folder):
    script = read(folder / "power" / "power.tcl")
    match = re.search(r"^set ::so::libs \[list (.*)\]$", script, re.M)
    if not match:
        raise Failure(f"{folder}/power/power.tcl names no Liberty files")
    pins = {}
    for path in map(pathlib.Path, re.findall(r'"([^"]+)"', match[1])):
        # the power run's own copies of the macros' Liberty move with its folder
        if path.parent.name == "power" and not path.is_file():
            path = folder / "power" / path.name
        text = read(path)
        starts = [(found.start(), found[1]) for found in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)]
        if not starts:
            raise Failure(f"{path} holds no cell")
        for index, (start, cell) in enumerate(starts):
            body = text[start:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
            found = list(re.finditer(r'\b(?:pin|bus)\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{', body))
            cell_pins = pins.setdefault(cell, {})
            for number, pin in enumerate(found):
                group = body[pin.end():found[number + 1].start() if number + 1 < len(found) else len(body)]
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', group)
                clock = bool(re.search(r'\bclock\s*:\s*"?true"?', group))
                bus = cell_pins.get(pin[1].split("[")[0]) if "[" in pin[1] else None
                if direction:
                    cell_pins.setdefault(pin[1], (direction[1], clock))
                elif bus:
                    cell_pins.setdefault(pin[1], (bus[0], clock or bus[1]))
                else:
                    raise Failure(f"{path}: pin {pin[1]} of {cell} has no direction")
    return pins


# the final netlist

TOKEN = re.compile(r"\s*(?:\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{}.,;:]))")


def tokens_of(text):
    position, size = 0, len(text)
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise Failure(f"final.v line {line} does not parse: {text[position:position + 60].strip()!r}")
            return
        position = match.end()
        if match[1] is not None or match[2] is not None:
            yield "name", match[1] if match[1] is not None else match[2], match.start()
        elif match[3] is not None:
            yield "constant", match[3], match.start()
        elif match[4] is not None:
            yield "number", int(match[4]), match.start()
        else:
            yield "mark", match[5], match.start()
        if position >= size:
            return


class Netlist:
    def __init__(self, text):
        self.text = text
        self.stream = tokens_of(text)
        self.token = next(self.stream, None)
        self.ports = {}
        self.buses = {}
        self.cells = {}

    def fail(self, what):
        position = self.token[2] if self.token else len(self.text)
        line = self.text.count("\n", 0, position) + 1
        raise Failure(f"final.v line {line} does not parse: expected {what}")

    def take(self, kind=None, value=None):
        token = self.token
        if token is None or (kind and token[0] != kind) or (value is not None and token[1] != value):
            self.fail(value if value is not None else kind)
        self.token = next(self.stream, None)
        return token[1]

    def looking_at(self, value):
        return self.token is not None and self.token[0] == "mark" and self.token[1] == value

    def range(self):
        if not self.looking_at("["):
            return None
        self.take("mark", "[")
        high = self.take("number")
        self.take("mark", ":")
        low = self.take("number")
        self.take("mark", "]")
        return range(min(high, low), max(high, low) + 1)

    def names(self):
        found = [self.take("name")]
        while self.looking_at(","):
            self.take("mark", ",")
            found.append(self.take("name"))
        self.take("mark", ";")
        return found

    def reference(self):
        if self.token and self.token[0] == "constant":
            self.take()
            return []
        if self.looking_at("{"):
            self.take("mark", "{")
            nets = self.reference()
            while self.looking_at(","):
                self.take("mark", ",")
                nets += self.reference()
            self.take("mark", "}")
            return nets
        name = self.take("name")
        if self.looking_at("["):
            self.take("mark", "[")
            high = self.take("number")
            if self.looking_at(":"):
                self.take("mark", ":")
                low = self.take("number")
                self.take("mark", "]")
                return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            self.take("mark", "]")
            return [f"{name}[{high}]"]
        if name in self.buses:
            return [f"{name}[{bit}]" for bit in self.buses[name]]
        return [name]

    def parse(self):
        self.take("name", "module")
        self.take("name")
        self.take("mark", "(")
        while not self.looking_at(")"):
            self.take()
        self.take("mark", ")")
        self.take("mark", ";")
        while True:
            word = self.take("name")
            if word == "endmodule":
                break
            if word in ("input", "output", "inout"):
                bits = self.range()
                for name in self.names():
                    if bits:
                        self.buses[name] = bits
                    for net in ([f"{name}[{bit}]" for bit in bits] if bits else [name]):
                        self.ports[net] = word
            elif word == "wire":
                bits = self.range()
                for name in self.names():
                    if bits:
                        self.buses[name] = bits
            elif word in ("assign", "module", "reg", "parameter", "defparam"):
                self.fail(f"a cell, not {word}")
            else:
                name = self.take("name")
                pins = {}
                self.take("mark", "(")
                while not self.looking_at(")"):
                    self.take("mark", ".")
                    pin = self.take("name")
                    self.take("mark", "(")
                    pins[pin] = [] if self.looking_at(")") else self.reference()
                    self.take("mark", ")")
                    if self.looking_at(","):
                        self.take("mark", ",")
                self.take("mark", ")")
                self.take("mark", ";")
                if name in self.cells:
                    raise Failure(f"final.v holds the cell {name} twice")
                self.cells[name] = (word, pins)
        if self.token is not None:
            self.fail("the end after endmodule")
        if not self.cells or not self.ports:
            raise Failure("final.v holds no cells or no ports")
        return self


def load_netlist(folder):
    return Netlist(read(folder / "layout" / "final.v")).parse()


# clock domains and the clock tree

def domain_name(port):
    return re.sub(r"\d+$", "", port) if port.startswith("rx_clk") else port


class Connections:
    """Pin directions, drivers and loads of every net in a level's netlist."""

    def __init__(self, netlist, libraries):
        self.netlist = netlist
        self.libraries = libraries
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = {}
        self.outputs = {}
        self.clock_pins = {}
        for name, (cell, pins) in netlist.cells.items():
            if cell not in libraries:
                raise Failure(f"no Liberty file that the power run reads has the cell {cell} ({name})")
            inputs, outputs, clocks = [], [], []
            for pin, nets in pins.items():
                if pin not in libraries[cell]:
                    raise Failure(f"the Liberty cell {cell} has no pin {pin} ({name})")
                direction, clock = libraries[cell][pin]
                if direction == "output":
                    outputs.append(pin)
                    for net in nets:
                        self.driver[net] = (name, pin)
                else:
                    inputs.append(pin)
                    for net in nets:
                        self.loads[net].append((name, pin))
                if clock and nets:
                    clocks.append(pin)
            self.inputs[name], self.outputs[name], self.clock_pins[name] = inputs, outputs, clocks
        for net, direction in netlist.ports.items():
            if direction == "input":
                self.driver[net] = (None, net)

    def nets(self, name, pins):
        connected = self.netlist.cells[name][1]
        return [net for pin in pins for net in connected.get(pin, [])]

    def clock_input(self, name):
        """The pin through which a clock passes a clock-tree cell: its clock pin, else its only input."""
        clocks = self.clock_pins[name]
        if clocks:
            return clocks[0]
        connected = [pin for pin in self.inputs[name] if self.netlist.cells[name][1].get(pin)]
        return connected[0] if len(connected) == 1 else None

    def root(self, net):
        """The input port at the root of a clock net, through buffers, inverters and clock gates."""
        for _ in range(200):
            source, pin = self.driver.get(net, (None, None))
            if source is None:
                return pin if pin in self.netlist.ports else None
            passing = self.clock_input(source)
            if passing is None:
                return None
            net = self.nets(source, [passing])[0]
        raise Failure(f"the clock net {net} loops")


def topological(nodes, successors):
    order, state = [], {}
    for start in nodes:
        if start in state:
            continue
        stack = [(start, iter(successors(start)))]
        state[start] = 1
        while stack:
            node, pending = stack[-1]
            step = next(pending, None)
            if step is None:
                stack.pop()
                state[node] = 2
                order.append(node)
            elif step not in state:
                state[step] = 1
                stack.append((step, iter(successors(step))))
            elif state[step] == 1:
                raise Failure(f"a combinational loop runs through {step}")
    return order[::-1]


def kinds_of(instances, groups):
    kinds, blocks = {}, {}
    for name, data in instances.items():
        cell = data["cell"]
        if cell.startswith("RM_"):
            kinds[name] = "SRAMs"
        elif not cell.startswith("sg13g2_"):
            kinds[name] = "hardened blocks"
            blocks[name] = cell
        else:
            kinds[name] = KIND_OF_GROUP[groups.get(name, "combinational")]
    return kinds, blocks


def clock_domains(kinds, links, activity):
    """Each register's, SRAM's and clock-tree cell's domains, from the port at the root of its clock pins."""
    domains = {}
    for name, kind in kinds.items():
        if kind not in ("clock network", "registers", "SRAMs") or name not in links.netlist.cells:
            continue
        pins = links.clock_pins[name] if kind != "clock network" else [links.clock_input(name)]
        if not pins or None in pins:
            raise Failure(f"{name} has no clock pin")
        found = set()
        for pin in pins:
            port = links.root(links.nets(name, [pin])[0])
            if port:
                found.add(domain_name(port))
            elif activity.get(f"{name}.{pin}", (None,))[0] != 0:
                raise Failure(f"the clock of {name} leads to no clock port")
        domains[name] = frozenset(found) or frozenset([NO_CLOCK])
    return domains


def logic_domains(kinds, blocks, block_ports, links, domains):
    """Logic takes the domains of what it feeds through logic, else those of the registers that feed it."""
    logic = [name for name, kind in kinds.items() if kind == "logic" and name in links.netlist.cells]
    is_logic = set(logic)

    def domains_at(name, pin):
        if kinds[name] == "hardened blocks":
            return block_ports[blocks[name]][pin]
        return domains[name] - {NO_CLOCK}

    def ahead(name):
        return [load for net in links.nets(name, links.outputs[name]) for load, _ in links.loads[net] if load in is_logic]

    order = topological(logic, ahead)
    fed = {}
    for name in reversed(order):
        found = set()
        for net in links.nets(name, links.outputs[name]):
            for load, pin in links.loads[net]:
                found |= fed[load] if load in is_logic else domains_at(load, pin)
        fed[name] = frozenset(found)
    feeding = {}
    for name in order:
        found = set()
        for net in links.nets(name, links.inputs[name]):
            source, pin = links.driver.get(net, (None, None))
            if source is not None:
                found |= feeding[source] if source in is_logic else domains_at(source, pin)
        feeding[name] = frozenset(found)

    fallback = {"fed": [], "none": []}
    for name in logic:
        if fed[name]:
            domains[name] = fed[name]
        elif feeding[name]:
            domains[name] = feeding[name]
            fallback["fed"].append(name)
        else:
            domains[name] = frozenset([NO_CLOCK])
            fallback["none"].append(name)

    # the level's own ports, for a level above
    ports = collections.defaultdict(frozenset)
    for port, direction in links.netlist.ports.items():
        if direction == "input":
            found = [fed[load] if load in is_logic else domains_at(load, pin) for load, pin in links.loads[port]]
        else:
            source, pin = links.driver.get(port, (None, None))
            found = [] if source is None else [fed[source] | feeding[source] if source in is_logic else domains_at(source, pin)]
        ports[re.sub(r"\[\d+\]$", "", port)] |= frozenset().union(*found) - {NO_CLOCK}
    return ports, fallback


def clock_shares(kinds, links, instances):
    """Each clock pin's shares of the clock-tree cells above it, each cell shared equally among its clock pins."""
    tree = {name for name, kind in kinds.items() if kind == "clock network" and name in links.netlist.cells}
    parent = {}
    for name in tree:
        source = links.driver.get(links.nets(name, [links.clock_input(name)])[0], (None, None))[0]
        parent[name] = source if source in tree else None
    sinks = []
    for name in links.netlist.cells:
        if name in tree:
            continue
        for net in links.nets(name, links.clock_pins[name]):
            source = links.driver.get(net, (None, None))[0]
            if source in tree:
                sinks.append((name, source))
    leaves = collections.Counter()
    for _, step in sinks:
        while step is not None:
            leaves[step] += 1
            step = parent[step]
    shares = collections.defaultdict(list)
    for name, step in sinks:
        while step is not None:
            shares[name].append((step, instances[step]["total"] / leaves[step]))
            step = parent[step]
    unshared = sum(instances[name]["total"] for name in tree if not leaves[name])
    shared = sum(amount for steps in shares.values() for _, amount in steps)
    if abs(shared + unshared - sum(instances[name]["total"] for name in tree)) > ROUNDING_MW:
        raise Failure("the clock tree's shares do not add up to its power")
    return shares, unshared


def unit_of(name, kind, units):
    head = re.sub(r"\[\d+\]$", "", name.split(".")[0])
    if kind == "hardened blocks":
        return BLOCKS
    if head in units and "." in name:
        return units[head]
    if name.startswith("spare_"):
        return SPARES
    if kind == "clock network":
        return CLOCK_TREE
    return OTHER if kind in ("registers", "SRAMs") else LOGIC


def analyse(folder, block_ports=None):
    folder = pathlib.Path(folder).resolve()
    report, figures, run = load_report(folder)
    top = report.get("top")
    if top not in UNITS:
        raise Failure(f"{folder}/report.json names the level {top!r}, which has no unit list")
    window = load_window(folder)
    instances = load_instances(folder)
    groups, clocks = load_groups(folder)
    activity = load_activity(folder)
    netlist = load_netlist(folder)
    libraries = load_libraries(folder)
    links = Connections(netlist, libraries)
    core_hz = 1.0 / clocks["core_clk"]

    # the netlist and the power table hold the same cells, fill aside
    placed = {name for name, data in instances.items() if not FILL.match(data["cell"])}
    if placed != set(netlist.cells):
        missing = sorted(placed - set(netlist.cells))[:3] + sorted(set(netlist.cells) - placed)[:3]
        raise Failure(f"final.v and instances.tsv hold different cells, for example {missing}")

    kinds, blocks = kinds_of(instances, groups)
    if blocks and block_ports is None:
        raise Failure(f"{top} holds hardened blocks, but no run of theirs was read")
    domains = clock_domains(kinds, links, activity)
    ports, fallback = logic_domains(kinds, blocks, block_ports, links, domains)
    fallback = {key: sum(instances[name]["total"] for name in names) for key, names in fallback.items()}
    shares, unshared = clock_shares(kinds, links, instances)

    def output_toggles(name, cell, pick):
        rates = []
        for pin, (direction, _) in libraries[cell].items():
            if direction != "output" or "[" in pin:
                continue
            rate = activity.get(f"{name}.{pin}")
            if rate is None and netlist.cells[name][1].get(pin):
                raise Failure(f"activity.tcl has no activity of the output {name}.{pin}")
            if rate is not None:
                rates.append(rate[0])
        return pick(rates) if rates else None

    # rows
    rows = []
    patterns = [(unit, label, re.compile(pattern), text) for unit, label, pattern, text in GROUPS[top]]
    for name, data in instances.items():
        kind = kinds[name]
        unit = unit_of(name, kind, UNITS[top])
        group = next((label for group_unit, label, pattern, _ in patterns if group_unit == unit and pattern.match(name)), None)
        found = domains.get(name, frozenset([BLOCKS if kind == "hardened blocks" else NO_CLOCK]))
        domain = " and ".join(sorted(found, key=lambda text: (text not in DOMAINS, text)))
        toggles = None
        if name in netlist.cells and kind in ("clock network", "registers", "logic"):
            toggles = output_toggles(name, data["cell"], max if kind == "registers" else sum)
        rows.append(dict(data, name=name, kind=kind, unit=unit, group=group, domain=domain, toggles=toggles))

    # kinds against sign-off's figures, each lane at the figure that the top gave it
    copies = len(blocks)
    lane_mw = None
    if copies:
        srams = sum(row["total"] for row in rows if row["kind"] == "SRAMs")
        lane_mw = (figures["macro_power_mw"] - srams) / copies
        for row in rows:
            if row["kind"] == "hardened blocks":
                row["total"] += lane_mw
    by_kind = {kind: collections.Counter() for kind in KINDS}
    for row in rows:
        for part in ("internal", "switching", "leakage", "total"):
            by_kind[row["kind"]][part] += row[part]
    checks = [(sum(row["total"] for row in rows), figures["power_mw"], "power_mw")]
    if not copies:
        for part in ("internal", "switching", "leakage"):
            checks.append((sum(row[part] for row in rows), figures[f"{part}_power_mw"], f"{part}_power_mw"))
    for kind, key in FIGURE_OF_KIND.items():
        checks.append((by_kind[kind]["total"], figures[key], key))
    checks.append((by_kind["SRAMs"]["total"] + by_kind["hardened blocks"]["total"], figures["macro_power_mw"], "macro_power_mw"))
    for ours, theirs, key in checks:
        if abs(ours - theirs) > ROUNDING_MW:
            raise Failure(f"{key}: the instances give {ours:.4f} mW, report.json {theirs:.4f} mW")

    # registers' activity
    flops = []
    for row in rows:
        if row["kind"] != "registers":
            continue
        pins = links.clock_pins[row["name"]]
        clock = activity.get(f"{row['name']}.{pins[0]}") if pins else None
        if clock is None or row["toggles"] is None:
            raise Failure(f"activity.tcl has no clock or output pin of {row['name']}")
        tree = sum(amount for _, amount in shares[row["name"]])
        flops.append(dict(row, clock=clock[0], data=row["toggles"], tree=tree))

    # fitter busy share and SRAM accesses
    busy = None
    if top == "lrx_top":
        found = [row for row in flops if BUSY_REGISTER.match(row["name"])]
        if len(found) != 1:
            raise Failure("the fitter's running register is not found")
        busy = activity[found[0]["name"] + ".Q"][1]
    srams = []
    for row in rows:
        if row["kind"] != "SRAMs":
            continue
        for port in "AB":
            enable = activity.get(f"{row['name']}.{port}_MEN")
            if enable is None and port == "A":
                raise Failure(f"activity.tcl has no A_MEN of {row['name']}")
            if enable is None:
                continue
            write = activity.get(f"{row['name']}.{port}_WEN", (0, 0))[1]
            read_share = activity.get(f"{row['name']}.{port}_REN", (0, 0))[1]
            srams.append((row["name"], row["cell"], port, enable[1], write, read_share, row["total"]))

    return dict(folder=folder, top=top, figures=figures, run=run, window=window, rows=rows, flops=flops,
                core_hz=core_hz, busy=busy, srams=srams, blocks=blocks, lane_mw=lane_mw, ports=ports,
                shares=shares, unshared=unshared, fallback=fallback, patterns=patterns)


# tables

def table(caption, header, body, note=None):
    cells = [header] + [[text if isinstance(text, str) else f"{text:.3f}" for text in line] for line in body]
    widths = [max(len(line[column]) for line in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(f".. table:: {caption}\n")
    print("   " + rule)
    for index, line in enumerate(cells):
        print("   " + "  ".join(text.rjust(width) if column and NUMBER.match(text) else text.ljust(width)
                                for column, (text, width) in enumerate(zip(line, widths))).rstrip())
        if index == 0:
            print("   " + rule)
    print("   " + rule + "\n")
    if note:
        print(note + "\n")


def share(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "0.0%"


def percent(value):
    return f"{100 * value:.1f}%"


def unit_label(row, patterns):
    if row["group"]:
        return f"{row['unit']}, {row['group']}"
    return f"{row['unit']}, rest" if any(unit == row["unit"] for unit, *_ in patterns) else row["unit"]


def unit_rows(rows, patterns):
    """Units in order of power, each unit's groups after it, and an absent group as absent."""
    totals = collections.defaultdict(collections.Counter)
    for row in rows:
        total = totals[row["unit"], row["group"]]
        total["cells"] += 1
        total["power"] += row["total"]
        if row["kind"] == "registers":
            total["registers"] += 1
    power = collections.Counter()
    for (unit, _), total in totals.items():
        power[unit] += total["power"]
    body = []
    for unit in sorted(set(power) | {unit for unit, *_ in patterns}, key=lambda unit: -power[unit]):
        groups = [label for group_unit, label, *_ in patterns if group_unit == unit]
        for group in [None] + groups:
            label = f"{unit}, {group or 'rest'}" if groups else unit
            total = totals.get((unit, group))
            if total:
                body.append([label, str(total["cells"]), str(total["registers"]), total["power"]])
            elif group:
                body.append([label, "absent", "absent", "absent"])
    return body


def print_sources(results):
    lines = []
    for result in results:
        start, end = result["window"]
        span = f"from {start:,} to {end:,} ns" if start is not None else "over the whole run"
        lines.append(f"``{result['folder']}`` ({result['top']}: the run ``{result['run']['run']}`` {span}, "
                     f"mode {result['run']['mode']}, corner {result['run']['corner']}, {result['figures']['power_mw']:.3f} mW)")
    print("Sign-off's power runs read: " + " and ".join(lines) + ". "
          "Each cell's power is its line of ``power/instances.tsv``, its kind the group that ``power/clocks.log`` gives it "
          "(SRAMs and hardened blocks by their cell), and every activity figure a pin's toggle rate or high share in "
          "``activity/activity.tcl``, which sign-off's activity run wrote for that window and the power run read. "
          "Clock domains and the clock tree's shares come from ``layout/final.v``, with pin directions and clock pins "
          "from the Liberty files that ``power/power.tcl`` reads.\n")


def print_level(result):
    top, rows, whole = result["top"], result["rows"], result["figures"]["power_mw"]

    body = [line + [share(line[3], whole) if line[3] != "absent" else "absent"] for line in unit_rows(rows, result["patterns"])]
    body.append(["total", str(len(rows)), str(len(result["flops"])), sum(row["total"] for row in rows), "100.0%"])
    table(f"Power by unit, {top} (mW)", ["unit", "cells", "registers", "power", "share"], body,
          "A unit holds the cells that carry its instance path in the flat netlist: registers, clock gates, SRAMs and "
          "the few named gates. Logic gates (``_NNNNN_``), repair, hold and port buffers, tie cells and the clock "
          "tree's buffers carry no module name and stay unattributed in their own rows. The cell counts include "
          "the fill cells, which draw nothing"
          + (f", and each lane counts at the {result['lane_mw']:.3f} mW that the top's run gave it." if result["blocks"] else "."))

    print_domains(rows, whole, f"Power by clock domain and kind, {top} (mW)", [(result, 1)])
    print_kinds(rows, f"Power by kind, {top} (mW)", result["core_hz"])

    clock_cells = collections.defaultdict(collections.Counter)
    for row in rows:
        if row["kind"] == "clock network":
            key = row["domain"], row["cell"]
            clock_cells[key]["cells"] += 1
            clock_cells[key]["total"] += row["total"]
            clock_cells[key]["toggles"] += row["toggles"] or 0.0
    body = [[domain, cell, str(total["cells"]), total["total"], percent(total["toggles"] / total["cells"] / 2 / result["core_hz"])]
            for (domain, cell), total in sorted(clock_cells.items(), key=lambda item: -item[1]["total"])]
    table(f"Clock network by domain and cell, {top} (mW)", ["domain", "cell", "cells", "power", "clocked"], body,
          "Clocked is the mean toggle rate of the cells' outputs over two core periods, so a gated or slower "
          "clock gives less than 100%."
          + (f" Clock-tree cells that reach no clock pin draw {result['unshared']:.3f} mW." if result["unshared"] else ""))

    print_activity(result, "unit", f"Register activity by unit, {top}")
    print_groups(result)
    print_activity(result, "group", f"Largest register groups, {top}", limit=15)

    if result["busy"] is not None:
        table(f"Fitter, {top}", ["register", "high share"], [["u_fitter.u_em.running", percent(result["busy"])]],
              "The high share of the register's Q pin in ``activity/activity.tcl``.")
    body = [[f"{name} ({port})", f"{enable:.5f}", f"{write:.5f}", f"{read_share:.5f}", total if port == "A" else ""]
            for name, cell, port, enable, write, read_share, total in result["srams"]]
    table(f"SRAM accesses, {top}", ["SRAM (port)", "enabled per cycle", "write", "read", "power (mW)"], body,
          "Each figure is the high share of the port's ``MEN``, ``WEN`` or ``REN`` pin in ``activity/activity.tcl`` "
          "(all active high), so it is the accesses per core cycle.")


def print_domains(rows, whole, caption, levels):
    totals = collections.defaultdict(collections.Counter)
    for row in rows:
        totals[row["domain"]][row["kind"]] += row["total"]
        totals[row["domain"]]["total"] += row["total"]
        totals[row["domain"]]["cells"] += 1
        if row["kind"] == "registers":
            totals[row["domain"]]["flops"] += 1
    kinds = [kind for kind in KINDS if any(total[kind] for total in totals.values()) or kind != "hardened blocks"]
    body = [[domain, str(total["cells"]), str(total["flops"])] + [total[kind] for kind in kinds]
            + [total["total"], share(total["total"], whole)]
            for domain, total in sorted(totals.items(), key=lambda item: -item[1]["total"])]
    fallback = [(level["fallback"]["fed"], level["fallback"]["none"], count) for level, count in levels]
    fed = sum(amount * count for amount, _, count in fallback)
    none = sum(amount * count for _, amount, count in fallback)
    several = sum(total["total"] for domain, total in totals.items() if " and " in domain)
    table(caption, ["domain", "cells", "flops"] + kinds + ["total", "share"], body,
          "A register's, SRAM's or clock-tree cell's domain is the clock port reached by tracing its clock pin back "
          "through buffers, inverters and clock gates in the final netlist. A logic gate or buffer takes the domains "
          "of the registers, SRAMs, clock gates and lane inputs that it feeds through logic, and a cell that feeds "
          f"several domains stands in a row that names them all ({several:.3f} mW in all). Logic that feeds no "
          f"register ({fed:.3f} mW) takes the domains of the registers that feed it, and tie cells that reach no "
          f"register ({none:.3f} mW) have none."
          + (" A lane input takes the domains of the lane's registers that it feeds, found the same way in the lane's netlist."
             if any(level["blocks"] for level, _ in levels) else ""))


def print_kinds(rows, caption, core_hz):
    totals = collections.defaultdict(collections.Counter)
    for row in rows:
        total = totals[row["kind"]]
        total["cells"] += 1
        for part in ("internal", "switching", "leakage", "total"):
            total[part] += row[part]
        if row["toggles"] is not None:
            total["driving"] += 1
            total["toggles"] += row["toggles"]
    body = []
    for kind in KINDS:
        if kind not in totals:
            continue
        total = totals[kind]
        toggles = f"{total['toggles'] / total['driving'] / core_hz:.3f}" if total["driving"] else ""
        body.append([kind, str(total["cells"]), total["internal"], total["switching"], total["leakage"], total["total"], toggles])
    body.append(["total", str(len(rows))] + [sum(row[part] for row in rows) for part in ("internal", "switching", "leakage", "total")] + [""])
    blocks = "hardened blocks" in totals
    table(caption, ["kind", "cells", "internal", "switching", "leakage", "total", "toggles a cycle"], body,
          "The kinds are sign-off's groups from ``power/clocks.log``, and their sums equal ``report.json``'s figures "
          "within rounding" + (". A lane counts as a hardened block at its own run's power, which is not split into "
                               "internal, switching and leakage here" if blocks else "")
          + ". The logic row counts the fill cells too. Toggles a cycle is the mean toggle rate of the cells' outputs in ``activity/activity.tcl`` over one "
          "core period (a running clock gives 2, a register its Q pin). Fill cells and SRAMs have none.")


def print_activity(result, key, caption, limit=None):
    totals = collections.defaultdict(collections.Counter)
    for flop in result["flops"]:
        name = unit_label(flop, result["patterns"]) if key == "unit" else "``" + re.sub(r"\[\d+\]", "[]", flop["name"]) + "``"
        totals[name]["flops"] += 1
        totals[name]["power"] += flop["total"]
        totals[name]["tree"] += flop["tree"]
        totals[name]["clock"] += flop["clock"]
        totals[name]["data"] += flop["data"]
    names = sorted(totals, key=lambda name: -totals[name]["power"])[:limit]
    body = []
    for name in names:
        total = totals[name]
        clocked = total["clock"] / 2 / result["core_hz"] / total["flops"]
        changed = total["data"] / 2 / result["core_hz"] / total["flops"]
        body.append([name, str(total["flops"]), total["power"], total["tree"], percent(clocked), f"{100 * changed:.2f}%"])
    table(f"{caption} (mW)", ["unit" if key == "unit" else "register group", "flops", "registers", "clock tree share",
                              "clocked", "Q changes"], body,
          "Registers is the flip-flops' own power. Clock tree share is an estimate: each clock-tree buffer's power is "
          "shared equally among the clock pins below it, and a register takes its shares of every buffer and gate "
          "above it. Clocked is the fraction of core cycles on which the clock pin toggles (its toggle rate in "
          "``activity/activity.tcl`` over two core periods), and Q changes the fraction of core cycles on which the "
          "output changes (the Q pin's toggle rate over one core period). A register on rx_clk is clocked on "
          "at most 89.3% of core cycles." if key == "unit" else None)


def group_figures(result, label):
    members = [row for row in result["rows"] if row["group"] == label]
    if not members:
        return None
    names = {row["name"] for row in members}
    flops = [flop for flop in result["flops"] if flop["name"] in names]
    tree = sum(amount for flop in flops for step, amount in result["shares"][flop["name"]] if step not in names)
    figures = dict(flops=len(flops), registers=sum(flop["total"] for flop in flops),
                   gates=sum(row["total"] for row in members if row["kind"] == "clock network"),
                   named_logic=sum(row["total"] for row in members if row["kind"] not in ("registers", "clock network")),
                   tree=tree)
    figures["total"] = figures["registers"] + figures["gates"] + figures["named_logic"] + tree
    figures["clocked"] = sum(flop["clock"] for flop in flops) / 2 / result["core_hz"] / max(len(flops), 1)
    figures["changed"] = sum(flop["data"] for flop in flops) / 2 / result["core_hz"] / max(len(flops), 1)
    return figures


def print_groups(result, copies=1):
    if not result["patterns"]:
        return
    body, lines = [], []
    for unit, label, _, text in result["patterns"]:
        figures = group_figures(result, label)
        if figures is None:
            body.append([f"{unit}, {label}", text, "absent"] + ["absent"] * 7)
            continue
        if label in THRESHOLD_LINES:
            lines.append(figures)
        body.append([f"{unit}, {label}", text, str(figures["flops"] * copies)]
                    + [figures[key] * copies for key in ("registers", "gates", "named_logic", "tree", "total")]
                    + [percent(figures["clocked"]), f"{100 * figures['changed']:.2f}%"])
    if len(lines) == len(THRESHOLD_LINES):
        body.append(["threshold, both lines", "", str(sum(figures["flops"] for figures in lines) * copies)]
                    + [sum(figures[key] for figures in lines) * copies for key in ("registers", "gates", "named_logic", "tree", "total")]
                    + ["", ""])
    where = f"all {copies} lanes" if copies > 1 else "one lane"
    table(f"Register groups of the lane, {where} (mW)",
          ["group", "cells matched", "flops", "registers", "own clock gates", "named logic", "clock tree share", "total",
           "clocked", "Q changes"], body,
          "A group holds the cells whose instance names match its patterns. Its total is an estimate, since the "
          "clock tree share is one: each clock-tree buffer's power is shared equally among the clock pins below it, "
          "and the group takes its registers' shares of every buffer above them, its own gates aside. Logic and repair "
          "buffers that the netlist does not name are not in it. Clocked and Q changes are as in the register "
          "activity by unit.")


def print_block(top, lane):
    copies = len(top["blocks"])
    whole = top["figures"]["power_mw"]
    lane_whole = lane["figures"]["power_mw"]
    if abs(top["lane_mw"] - lane_whole) > ROUNDING_MW:
        raise Failure(f"the top's run counts each lane at {top['lane_mw']:.4f} mW, the lane's run gives {lane_whole:.4f} mW")
    merged = [dict(row) for row in top["rows"] if row["kind"] != "hardened blocks"]
    for row in lane["rows"]:
        for index in range(copies):
            merged.append(dict(row, unit=f"lane: {row['unit']}", name=f"u_lane{index}.{row['name']}"))
    total = sum(row["total"] for row in merged)
    if abs(total - whole) > ROUNDING_MW * copies:
        raise Failure(f"the lanes' parts and the top's own give {total:.4f} mW, report.json {whole:.4f} mW")

    own = whole - copies * lane_whole
    lane_cells = sum(1 for row in lane["rows"] if not FILL.match(row["cell"]))
    top_cells = sum(1 for row in top["rows"] if not FILL.match(row["cell"]) and row["kind"] != "hardened blocks")
    table("Power by level, whole block (mW)", ["level", "copies", "cells", "power each", "power", "share"], [
        ["lanes (lrx_lane)", str(copies), str(lane_cells), lane_whole, copies * lane_whole, share(copies * lane_whole, whole)],
        ["top's own cells (lrx_top)", "1", str(top_cells), own, own, share(own, whole)],
        ["total", "", str(copies * lane_cells + top_cells), "", whole, "100.0%"]],
        "Cells count every placed standard cell and SRAM, fill aside. Each lane counts at its own run's figure, "
        "which the top's run took for all four.")

    patterns = [(f"lane: {unit}", label, pattern, text) for unit, label, pattern, text in lane["patterns"]]
    body = [line + [share(line[3], whole) if line[3] != "absent" else "absent"] for line in unit_rows(merged, patterns)]
    body.append(["total", str(len(merged)), str(sum(1 for row in merged if row["kind"] == "registers")), total, "100.0%"])
    table(f"Power by unit, whole block, {copies} lanes and the top (mW)", ["unit", "cells", "registers", "power", "share"], body,
          "The lane's rows count all four lanes. Unattributed rows hold the cells that the flat netlists do not name: "
          "logic gates, repair, hold and port buffers, tie cells and the clock trees' buffers. A group that the "
          "netlist does not hold is shown as absent.")
    print_domains(merged, whole, "Power by clock domain and kind, whole block (mW)", [(top, 1), (lane, copies)])
    print_kinds(merged, "Power by kind, whole block (mW)", top["core_hz"])
    print_groups(lane, copies)

    causes = collections.Counter()
    for level, result, count in (("lane", lane, copies), ("top", top, 1)):
        idle = {flop["name"] for flop in result["flops"]
                if flop["clock"] / 2 >= 0.99 * result["core_hz"] and flop["data"] < IDLE_CHANGES * flop["clock"] / 2}
        for row in result["rows"]:
            if row["kind"] == "hardened blocks":
                continue
            if row["kind"] == "registers" and row["name"] in idle:
                cause = f"{level} registers clocked every cycle, Q changing on under 1% of edges"
            elif row["kind"] == "registers":
                cause = f"{level} registers, other"
            else:
                cause = f"{level} {row['kind']}"
            causes[cause] += count * row["total"]
    body = [[str(rank), cause, watts, share(watts, whole)] for rank, (cause, watts) in enumerate(causes.most_common(), 1)]
    body.append(["total", "", sum(causes.values()), "100.0%"])
    table("Causes, whole block (mW)", ["rank", "cause", "power", "share"], body,
          "The lane's rows count all four lanes. Other registers are gated, on a slower clock, or change on at least 1% of their edges.")


def main():
    if len(sys.argv) not in (2, 3):
        print("usage: power_breakdown.py SIGNOFF_FOLDER [LANE_SIGNOFF_FOLDER]", file=sys.stderr)
        return 2
    try:
        folder = pathlib.Path(sys.argv[1]).resolve()
        report = json.loads(read(folder / "report.json"))
        if report.get("top") == "lrx_top":
            lane_folder = pathlib.Path(sys.argv[2]) if len(sys.argv) == 3 else folder.parent / "lrx_lane"
            lane = analyse(lane_folder)
            top = analyse(folder, {"lrx_lane": lane["ports"]})
            print_sources([top, lane])
            print_block(top, lane)
            print_level(lane)
            print_level(top)
        else:
            result = analyse(folder)
            print_sources([result])
            print_level(result)
    except (Failure, ValueError) as failure:
        print(f"power_breakdown: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Worst antenna ratios of the stricter deck, each marker traced to its net through the DEF
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# A ratio up to 10% over the deck's limit may stand (220 against 200 on metal, 22 against 20 on vias).
MARGIN = 1.1

METAL_SUMS = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
VIA_SUMS = {
    "Via1": "sum_v1",
    "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}
LAYER_RATIOS = [
    ("Metal1", "m1_ratio"),
    ("Metal2", "m2_ratio"),
    ("Metal3", "m3_ratio"),
    ("Metal4", "m4_ratio"),
    ("Metal5", "m5_ratio"),
    ("TopMetal1", "tm1_ratio"),
    ("TopMetal2", "tm2_ratio"),
    ("Via1", "v1_ratio"),
    ("Via2", "v2_ratio"),
    ("Via3", "v3_ratio"),
    ("Via4", "v4_ratio"),
    ("TopVia1", "tv1_ratio"),
    ("TopVia2", "tv2_ratio"),
]
PLAIN_RULES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
CLASSES = [
    ("input", "nets into the lanes"),
    ("output", "nets out of the lanes"),
    ("rest", "other nets"),
]

# DEF orientations as KLayout transformations (FE and FW do not occur in this design)
ORIENTATIONS = {
    "N": db.Trans.R0,
    "S": db.Trans.R180,
    "W": db.Trans.R90,
    "E": db.Trans.R270,
    "FN": db.Trans.M90,
    "FS": db.Trans.M0,
}

NUMBER = r"-?[0-9]+(?:\.[0-9]+)?(?:e[-+]?[0-9]+)?"
FLOAT_VALUE = re.compile(r"^\[#?(\w+)\] float: (%s)$" % NUMBER)
SHAPE_VALUE = re.compile(r"^(polygon|box): \(((?:%s,%s;?)+)\)$" % (NUMBER, NUMBER))


class CheckError(Exception):
    pass


def ratio_rules():
    rules = {}
    for layer, key in METAL_SUMS.items():
        rules["Ant.b_" + layer] = key
        rules["Ant.e_" + layer] = key
    for layer, key in VIA_SUMS.items():
        rules["Ant.d_" + layer] = key
        rules["Ant.f_" + layer] = key
    return rules


def read_report(path):
    """Limits and items of the deck's report, or an error on anything not understood."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError("report %s not read: %s" % (path, error))

    # rules and their limits
    descriptions = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            descriptions[name.strip("'")] = category.findtext("description") or ""
    rules = ratio_rules()
    missing = [name for name in PLAIN_RULES + list(rules) if name not in descriptions]
    if missing:
        raise CheckError("report %s lacks the rules %s, so the deck did not finish" % (path, " ".join(missing)))
    limits = {}
    for name in rules:
        found = re.search(r"=\s*(%s)\.?\s*$" % NUMBER, descriptions[name])
        if not found:
            raise CheckError("no limit in the description of %s" % name)
        limits[name] = float(found.group(1))

    cells = root.find("cells")
    listed = root.find("items")
    if cells is None or listed is None:
        raise CheckError("report %s has no cells or no items" % path)

    names = set()
    for cell in cells:
        name = cell.findtext("name")
        if cell.findtext("variant"):
            name += ":" + cell.findtext("variant")
        names.add(name)

    items = []
    for number, item in enumerate(listed, 1):
        rule = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell")
        if rule not in descriptions or cell not in names:
            raise CheckError("item %d: rule '%s' or cell '%s' not in the report" % (number, rule, cell))
        shapes = []
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            shape = SHAPE_VALUE.match(text)
            ratio = FLOAT_VALUE.match(text)
            if shape:
                points = [db.DPoint(*map(float, pair.split(","))) for pair in shape.group(2).rstrip(";").split(";")]
                shapes.append(db.DPolygon(points) if shape.group(1) == "polygon" else db.DPolygon(db.DBox(*points)))
            elif ratio:
                values[ratio.group(1)] = float(ratio.group(2))
            else:
                raise CheckError("item %d (%s): value '%s' not understood" % (number, rule, text))
        if len(shapes) != 1:
            raise CheckError("item %d (%s): %d shapes" % (number, rule, len(shapes)))
        if rule in rules and rules[rule] not in values:
            raise CheckError("item %d (%s): no ratio %s" % (number, rule, rules[rule]))
        items.append((rule, cell, shapes[0], values))
    return limits, items


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "inputs": set(), "outputs": set()}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    if words[1] == "INPUT":
                        macro["inputs"].add(pin)
                    elif words[1] == "OUTPUT":
                        macro["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def def_section(text, name, path):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
    if not match:
        raise CheckError("%s: no %s section" % (path, name))
    return match.group(1)


class Level:
    """Placement and connectivity of one level, from the DEF that its GDS was streamed from."""

    def __init__(self, path, macros):
        try:
            with open(path) as def_file:
                text = def_file.read()
        except OSError as error:
            raise CheckError("DEF not read: %s" % error)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        design = re.search(r"^DESIGN (\S+)", text, re.M)
        if not units or not design:
            raise CheckError("%s: no UNITS or DESIGN" % path)
        self.units = int(units.group(1))
        self.name = design.group(1)
        self.macros = macros

        # placed instances, with the outline that their orientation gives
        self.instances = {}
        placement = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
        for statement in def_section(text, "COMPONENTS", path).split(";"):
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                continue
            found = placement.search(statement)
            if not found:
                continue
            if words[2] not in macros or macros[words[2]]["size"] is None:
                raise CheckError("%s: no LEF for %s" % (path, words[2]))
            if found.group(3) not in ORIENTATIONS:
                raise CheckError("%s: %s placed %s" % (path, words[1], found.group(3)))
            width, height = (round(size * self.units) for size in macros[words[2]]["size"])
            trans = ORIENTATIONS[found.group(3)]
            outline = trans * db.Box(0, 0, width, height)
            placed = db.Trans(int(found.group(1)) - outline.left, int(found.group(2)) - outline.bottom) * trans
            self.instances[words[1]] = (words[2], placed * db.Box(0, 0, width, height), placed.inverted())

        # pins of each net
        self.pin_net = {}
        self.net_pins = {}
        for statement in def_section(text, "NETS", path).split(";"):
            words = statement.split(None, 2)
            if len(words) < 2 or words[0] != "-":
                continue
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0])
            self.net_pins[words[1]] = pins
            for pin in pins:
                self.pin_net[pin] = words[1]

        # bins of 10 um for finding the instance under a point
        self.bin = 10 * self.units
        self.bins = {}
        for name, (master, box, _) in self.instances.items():
            if master.startswith(("sg13g2_fill", "sg13g2_decap")):
                continue
            for column in range(box.left // self.bin, box.right // self.bin + 1):
                for row in range(box.bottom // self.bin, box.top // self.bin + 1):
                    self.bins.setdefault((column, row), []).append(name)

    def instance_at(self, point):
        cell = (point.x // self.bin, point.y // self.bin)
        return [name for name in self.bins.get(cell, []) if self.instances[name][1].contains(point)]

    def local_point(self, name, point):
        """A point of this level's frame in the frame of an instance's master, in the level's units."""
        return self.instances[name][2] * point


class GatePins:
    """Input pin of the transistor gate under a point of a cell, by net extraction of the cell's own GDS."""

    METALS = [(8, 0), (10, 0), (30, 0), (50, 0), (67, 0)]
    VIAS = [(19, 0), (29, 0), (49, 0), (66, 0)]

    def __init__(self, paths, macros):
        # one layout a file, because the SRAMs' files share the names of some of their cells
        self.layouts = {}
        for path in paths:
            layout = db.Layout()
            try:
                layout.read(path)
            except RuntimeError as error:
                raise CheckError("GDS not read: %s" % error)
            for cell in layout.top_cells():
                self.layouts[cell.name] = layout
        self.macros = macros
        self.extracted = {}

    def extract(self, master):
        layout = self.layouts[master]
        cell = layout.cell(master)
        netlist = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, cell, []))
        activ = netlist.make_layer(layout.layer(1, 0), "activ")
        poly = netlist.make_layer(layout.layer(5, 0), "poly")
        contact = netlist.make_layer(layout.layer(6, 0), "contact")
        diffusion = activ - poly
        netlist.register(diffusion, "diffusion")
        metals = [netlist.make_layer(layout.layer(*layer), "metal%d" % number)
                  for number, layer in enumerate(self.METALS, 1)]
        vias = [netlist.make_layer(layout.layer(*layer), "via%d" % number) for number, layer in enumerate(self.VIAS, 1)]
        # The SRAMs draw some pin shapes inside their subcells, with only the label in the cell itself, so the
        # labels join the nets too.
        texts = [netlist.make_text_layer(layout.layer(number, 25), "label%d" % number) for number, _ in self.METALS]
        for layer in [poly, contact, diffusion] + metals + vias:
            netlist.connect(layer)
        for metal, text in zip(metals, texts):
            netlist.connect(metal, text)
        netlist.connect(poly, contact)
        netlist.connect(diffusion, contact)
        netlist.connect(contact, metals[0])
        for lower, via, upper in zip(metals, vias, metals[1:]):
            netlist.connect(lower, via)
            netlist.connect(via, upper)
        netlist.extract_netlist()

        # pin labels on the drawn metal (datatype 25), as (position, name, metal)
        labels = []
        for (number, _), metal in zip(self.METALS, metals):
            for text in db.Texts(cell.begin_shapes_rec(layout.layer(number, 25))).each():
                name = text.string.replace("<", "[").replace(">", "]")
                if name in self.macros[master]["inputs"]:
                    labels.append((text.position(), name, metal))
        self.extracted[master] = (netlist, poly, labels)

    def pin_at(self, master, point):
        """The point is in um, in the cell's own frame."""
        if master not in self.layouts or master not in self.macros:
            return None
        if master not in self.extracted:
            self.extract(master)
        netlist, poly, labels = self.extracted[master]
        path = []
        net = netlist.probe_net(poly, point, path)
        while net is not None and path:
            pins = list(net.each_pin())
            subcircuit = path.pop()
            net = subcircuit.net_for_pin(pins[0].pin().id()) if pins else None
        if net is None:
            return None
        for position, name, metal in labels:
            spot = db.Region(db.Box(position, position).enlarged(1, 1))
            if not netlist.shapes_of_net(net, metal, True).interacting(spot).is_empty():
                return name
        return None


class Tracer:
    def __init__(self, top, partitions, gate_pins):
        self.top = top
        self.partitions = partitions
        self.gate_pins = gate_pins

    def gate_net(self, level, point, label):
        """Gate under a point of a level: its place and, where known, its pin and net."""
        hits = level.instance_at(point)
        if len(hits) != 1:
            return {"where": "%s (%.2f, %.2f)" % (label, point.x / level.units, point.y / level.units)}
        master = level.instances[hits[0]][0]
        local = level.local_point(hits[0], point)
        found = {"instance": hits[0], "master": master, "local": local, "place": label + hits[0],
                 "where": "%s%s (%.2f, %.2f in %s)" % (label, hits[0], local.x / level.units, local.y / level.units,
                                                       master)}
        pin = self.gate_pins.pin_at(master, db.DPoint(local.x / level.units, local.y / level.units))
        if pin:
            found.update(pin=pin, net=level.pin_net.get((hits[0], pin)), where="%s%s/%s" % (label, hits[0], pin))
        return found

    def untraced(self, found):
        return {"key": None, "place": found.get("place", found["where"]), "net": None, "class": "rest",
                "gate": found["where"]}

    def lane_pins(self, net):
        pins = []
        for instance, pin in self.top.net_pins.get(net, []):
            master = self.top.instances.get(instance, (None,))[0]
            if master in self.partitions:
                pins.append((instance, pin, "input" if pin in self.top.macros[master]["inputs"] else "output"))
        return pins

    def in_partition(self, master, point, lane):
        """A gate inside a partition, with the point in the partition's frame and units; lane is the
        partition's instance, or None where the report gives the gate for every instance."""
        level = self.partitions[master]
        label = (lane or master) + "/"
        found = self.gate_net(level, point, label)
        if found.get("net") is None:
            return self.untraced(found)
        net = found["net"]
        ports = [port for kind, port in level.net_pins.get(net, []) if kind == "PIN"]
        if not ports:
            return {"key": (master, net), "net": label + net, "class": "rest", "gate": found["where"]}
        top_net = self.top.pin_net.get((lane, ports[0])) if lane else None
        return {
            "key": (self.top.name, top_net) if top_net else (lane or master, net),
            "net": top_net or label + net,
            "class": "input" if ports[0] in level.macros[master]["inputs"] else "output",
            "lane_pins": [label + ports[0]],
            "gate": found["where"],
        }

    def trace(self, cell, point):
        """Net of the gate under a point, in um, of the report's cell."""
        if cell in self.partitions:
            units = self.partitions[cell].units
            return self.in_partition(cell, db.Point(round(point.x * units), round(point.y * units)), None)
        if cell != self.top.name:
            where = "every %s (%.2f, %.2f)" % (cell, point.x, point.y)
            return self.untraced({"where": where, "place": "every " + cell})
        units = self.top.units
        found = self.gate_net(self.top, db.Point(round(point.x * units), round(point.y * units)), "")
        if found.get("master") in self.partitions:
            lane = self.partitions[found["master"]]
            local = found["local"] * (lane.units / units)
            return self.in_partition(found["master"], db.Point(round(local.x), round(local.y)), found["instance"])
        if found.get("net") is None:
            return self.untraced(found)
        net = found["net"]
        lanes = self.lane_pins(net)
        kinds = {kind for _, _, kind in lanes}
        return {
            "key": (self.top.name, net),
            "net": net,
            "class": "input" if "input" in kinds else "output" if kinds else "rest",
            "lane_pins": ["%s/%s" % (lane, pin) for lane, pin, _ in lanes],
            "gate": found["where"],
        }


def gates_of(items):
    """Each flagged gate once, in its cell's frame, with its worst ratios on metal and on vias."""
    rules = ratio_rules()
    gates = {}
    plain = []
    for rule, cell, shape, values in items:
        center = shape.bbox().center()
        if rule in PLAIN_RULES:
            plain.append((rule, cell, center))
            continue
        gate = gates.setdefault((cell, round(center.x, 3), round(center.y, 3)),
                                {"metal": (0.0, None), "via": (0.0, None), "layers": {}})
        kind = "via" if rule.startswith(("Ant.d", "Ant.f")) else "metal"
        if values[rules[rule]] > gate[kind][0]:
            gate[kind] = (values[rules[rule]], rule)
        for layer, tag in LAYER_RATIOS:
            if tag in values:
                gate["layers"][layer] = values[tag]
    return gates, plain


def worst(entry, limits):
    """The ratio and rule of an entry that lie furthest over their limit."""
    pairs = [entry[kind] for kind in ("metal", "via") if entry[kind][1]]
    return max(pairs, key=lambda pair: pair[0] / limits[pair[1]])


def excess(entry, limits):
    ratio, rule = worst(entry, limits)
    return ratio / limits[rule]


def layer_text(layers):
    parts = ["%s %.1f" % (layer, ratio) for layer, ratio in layers.items() if ratio >= 0.05]
    return ", ".join(parts) if parts else "-"


def plain_name(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF that the checked GDS was streamed from")
    parser.add_argument("--partition", action="append", default=[], help="MASTER=DEF of a hardened partition")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="GDS of the standard cells and SRAMs")
    parser.add_argument("--worst", type=int, default=10)
    arguments = parser.parse_args()

    try:
        limits, items = read_report(arguments.report)
        gates, plain = gates_of(items)
        macros = read_lefs(arguments.lef)
        top = Level(arguments.def_file, macros)
        partitions = {}
        for entry in arguments.partition:
            master, path = entry.split("=", 1)
            partitions[master] = Level(path, macros)
        tracer = Tracer(top, partitions, GatePins(arguments.gds, macros))

        # gates to nets
        nets = {}
        for (cell, x, y), gate in gates.items():
            traced = tracer.trace(cell, db.DPoint(x, y))
            # Untraced gates in one instance with the same ratios of every layer are taken as one net.
            if traced["key"] is None:
                traced["key"] = ("untraced", traced["place"], tuple(sorted(gate["layers"].items())))
            net = nets.setdefault(traced["key"], dict(traced, gates=[], metal=(0.0, None), via=(0.0, None)))
            if traced["gate"] not in net["gates"]:
                net["gates"].append(traced["gate"])
            if "layers" not in net or excess(gate, limits) > excess(net, limits):
                net["layers"] = gate["layers"]
            for kind in ("metal", "via"):
                if gate[kind][0] > net[kind][0]:
                    net[kind] = gate[kind]
    except (CheckError, OSError, RuntimeError) as error:
        print("antenna_strict: FAIL, %s" % error)
        return 1

    print("report %s, %d items on %d gates of %d nets" % (arguments.report, len(items), len(gates), len(nets)))
    metal_limit = limits["Ant.b_Metal1"]
    via_limit = limits["Ant.d_Via1"]
    print("limits: metal %.0f, allowed to %.0f; vias %.0f, allowed to %.0f" %
          (metal_limit, metal_limit * MARGIN, via_limit, via_limit * MARGIN))

    # worst nets of each class
    for kind, title in CLASSES:
        chosen = sorted((net for net in nets.values() if net["class"] == kind),
                        key=lambda net: excess(net, limits), reverse=True)
        print("\n%s: %d" % (title, len(chosen)))
        if not chosen:
            continue
        print("%8s %8s  %-16s %-44s %-28s %s" % ("metal", "via", "worst rule", "net", "lane pins",
                                                 "gates; ratio by layer"))
        for net in chosen[:arguments.worst]:
            gates_text = " ".join(net["gates"][:3])
            if len(net["gates"]) > 3:
                gates_text += " +%d" % (len(net["gates"]) - 3)
            print("%8.1f %8.1f  %-16s %-44s %-28s %s; %s" % (
                net["metal"][0], net["via"][0], worst(net, limits)[1], plain_name(net["net"] or "not traced"),
                " ".join(net.get("lane_pins", [])) or "-", plain_name(gates_text), layer_text(net["layers"])))

    # verdict
    for rule, cell, center in plain:
        print("%s in %s at (%.2f, %.2f)" % (rule, cell, center.x, center.y))
    over = [net for net in nets.values() if excess(net, limits) > MARGIN + 1e-9]
    untraced = sum(1 for net in nets.values() if net["net"] is None)
    summary = "%d nets above the allowed ratio, %d items of rules without a ratio, %d gates or nets not traced" % (
        len(over), len(plain), untraced)
    if nets:
        net = max(nets.values(), key=lambda net: excess(net, limits))
        ratio, rule = worst(net, limits)
        summary += ", worst %.1f on %s against %.0f (%s)" % (ratio, rule, limits[rule],
                                                           plain_name(net["net"] or net["gates"][0]))
    if over or plain:
        print("\nantenna_strict: FAIL, " + summary)
        return 1
    print("\nantenna_strict: PASS, " + summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Where a level's power goes, from its sign-off power run, as reStructuredText tables."""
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
    },
    "lrx_top": {
        "u_deskew": "deskew control",
        "u_fitter": "fitter",
        "u_templates": "templates",
        "u_report_fifo": "report FIFO",
        "u_apb_regs": "APB registers",
    },
}
CLOCK_TREE = "clock tree"
LOGIC = "logic, not attributed"
OTHER = "other"
KINDS = ["clock network", "registers", "logic", "SRAMs", "hardened blocks"]
KIND_OF_GROUP = {"clock": "clock network", "sequential": "registers", "combinational": "logic"}
FIGURE_OF_KIND = {"clock network": "clock_power_mw", "registers": "sequential_power_mw", "logic": "combinational_power_mw"}
BUSY_REGISTER = re.compile(r"u_fitter\.u_em\.running\$\w*$")
ROUNDING_MW = 0.0005
NUMBER = re.compile(r"^[-+\d.,%]+$")
IDLE_CHANGES = 0.01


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
    groups = {}
    for group, name in re.findall(r"^GROUP (\w+) (\S+)$", log, re.M):
        groups[name] = group
    clocks = {source: float(period) for source, period, _ in re.findall(r"^CLOCK (\S+) (\S+) (\d+)$", log, re.M)}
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
        if not line.startswith("set "):
            continue
        match = pattern.match(line)
        try:
            activity[escaped(match[1])] = (float(match[2]), float(match[3]))
        except (TypeError, ValueError):
            raise Failure(f"activity.tcl line {number} does not parse: {line[:80]!r}")
    if not activity:
        raise Failure("activity.tcl holds no activity")
    return activity


def load_netlist(folder):
    text = read(folder / "layout" / "final.v")
    ports = set(re.findall(r"^\s*input\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", text, re.M))
    cells = {}
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if cell == "module":
            continue
        cells[escaped(name)] = (cell, {pin: escaped(net) for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", body)})
    if not cells or not ports:
        raise Failure("final.v holds no cells or no inputs")
    return ports, cells


def trace_domains(ports, cells):
    driver = {}
    for name, (cell, pins) in cells.items():
        for pin in ("X", "Y", "GCLK"):
            if pin in pins:
                driver[pins[pin]] = name
    roots = {}

    def root(net):
        seen = []
        while net not in roots:
            if net in ports:
                roots[net] = net
                break
            name = driver.get(net)
            pins = cells[name][1] if name else {}
            seen.append(net)
            net = pins.get("CLK") if "GCLK" in pins else pins.get("A")
            if net is None or len(seen) > 100:
                net = None
                break
        found = roots.get(net) if net is not None else None
        for step in seen:
            roots[step] = found
        return found

    return root


def domain_name(port):
    return re.sub(r"\d+$", "", port) if port.startswith("rx_clk") else port


def hardened_power(folder, cell):
    path = folder.parent / cell / "report.json"
    if not path.is_file():
        return None
    return figures_of(path)["power_mw"]


def figures_of(path):
    try:
        figures = json.loads(read(path))["figures"]
    except (ValueError, KeyError):
        raise Failure(f"{path} does not parse")
    for key in ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"] + list(FIGURE_OF_KIND.values()) + ["macro_power_mw"]:
        if not isinstance(figures.get(key), (int, float)):
            raise Failure(f"{path} has no figure {key}")
    return figures


def analyse(folder):
    folder = pathlib.Path(folder).resolve()
    report = json.loads(read(folder / "report.json"))
    top = report.get("top")
    if top not in UNITS:
        raise Failure(f"{folder}/report.json names the level {top!r}, which has no unit list")
    figures = figures_of(folder / "report.json")
    instances = load_instances(folder)
    groups, clocks = load_groups(folder)
    activity = load_activity(folder)
    ports, cells = load_netlist(folder)
    root = trace_domains(ports, cells)
    core_hz = 1.0 / clocks["core_clk"]

    # each cell's kind, unit and domain
    rows = []
    blocks = {}
    for name, data in instances.items():
        cell = data["cell"]
        macro = not cell.startswith("sg13g2_")
        if macro and (watts := hardened_power(folder, cell)) is not None:
            kind = "hardened blocks"
            blocks[name] = cell
            data = dict(data, total=data["total"] + watts)
        elif macro:
            kind = "SRAMs"
        else:
            kind = KIND_OF_GROUP[groups.get(name, "combinational")]

        head = name.split(".")[0]
        if kind == "hardened blocks":
            unit = "lanes (blocks)"
        elif head in UNITS[top]:
            unit = UNITS[top][head]
        elif kind == "clock network":
            unit = CLOCK_TREE
        elif kind == "registers" or "." in name or name.startswith("spare_"):
            unit = OTHER
        else:
            unit = LOGIC

        domain = None
        pins = cells.get(name, (None, {}))[1]
        clock_pin = next((pin for pin in ("CLK", "A_CLK") if pin in pins), None) if kind in ("registers", "SRAMs") else None
        if kind == "clock network":
            clock_pin = "CLK" if "GCLK" in pins else "A"
        if clock_pin:
            if name not in cells or clock_pin not in pins:
                raise Failure(f"{name} ({cell}) is not in final.v with a {clock_pin} pin")
            port = root(pins[clock_pin])
            rate = activity.get(f"{name}.{clock_pin}", (None,))[0]
            if port:
                domain = domain_name(port)
            elif rate == 0:
                domain = "none (clock pin tied)"
            else:
                raise Failure(f"the clock of {name} leads to no clock port")
        elif kind == "hardened blocks":
            domain = "lanes (blocks)"
        else:
            domain = LOGIC
        rows.append(dict(data, name=name, kind=kind, unit=unit, domain=domain))

    # kinds against sign-off's figures
    by_kind = {kind: collections.Counter() for kind in KINDS}
    for row in rows:
        for part in ("internal", "switching", "leakage", "total"):
            by_kind[row["kind"]][part] += row[part]
    checks = [(sum(row["total"] for row in rows), figures["power_mw"], "power_mw")]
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
        if row["kind"] != "registers" or row["cell"].startswith("RM_"):
            continue
        clock, data = activity.get(row["name"] + ".CLK"), activity.get(row["name"] + ".Q")
        if clock is None or data is None:
            raise Failure(f"activity.tcl has no CLK or Q of {row['name']}")
        flops.append(dict(row, clock=clock[0], data=data[0]))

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

    return dict(folder=folder, top=top, figures=figures, rows=rows, flops=flops, core_hz=core_hz,
                busy=busy, srams=srams, blocks=blocks)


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


def sums(rows, key, order=None):
    totals = collections.defaultdict(collections.Counter)
    for row in rows:
        totals[row[key]]["cells"] += 1
        for part in ("internal", "switching", "leakage", "total"):
            totals[row[key]][part] += row[part]
        if row["kind"] == "registers" and not row["cell"].startswith("RM_"):
            totals[row[key]]["registers"] += 1
    names = order or sorted(totals, key=lambda name: -totals[name]["total"])
    return [(name, totals[name]) for name in names if name in totals]


def share(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "0.0%"


def print_level(result):
    top, rows, whole = result["top"], result["rows"], result["figures"]["power_mw"]
    title = top

    body = [[name, str(total["cells"]), total["total"], share(total["total"], whole)] for name, total in sums(rows, "unit")]
    body.append(["total", str(len(rows)), sum(row["total"] for row in rows), "100.0%"])
    table(f"Power by unit, {title} (mW)", ["unit", "cells", "power", "share"], body,
          "The netlist is flat, so a logic gate (``_NNNNN_``) or a repair buffer carries no module name and stands in "
          "its own row, with the clock tree's buffers. Registers, clock gates and SRAMs keep their module path. "
          "The cell counts include the fill cells, which draw nothing"
          + (", and each lane counts at its own run's power." if result["blocks"] else "."))

    body = [[name, str(total["registers"]), total["total"], share(total["total"], whole)] for name, total in sums(rows, "domain")]
    table(f"Power by clock domain, {title} (mW)", ["domain", "registers", "power", "share"], body,
          "A register's, SRAM's or clock cell's domain is the clock port reached by tracing its clock net back through "
          "buffers, inverters and clock gates in the final netlist. Logic gates are not traced.")

    body = []
    for name, total in sums(rows, "kind", KINDS):
        body.append([name, str(total["cells"]), total["internal"], total["switching"], total["leakage"], total["total"]])
    body.append(["total", str(len(rows))] + [sum(row[part] for row in rows) for part in ("internal", "switching", "leakage", "total")])
    table(f"Power by kind, {title} (mW)", ["kind", "cells", "internal", "switching", "leakage", "total"], body,
          "The kinds are sign-off's groups, and their sums equal report.json's figures within rounding"
          + (". A lane counts as a hardened block at its own run's power, which is not split into internal, switching and leakage here." if result["blocks"] else "."))

    clock_cells = collections.defaultdict(collections.Counter)
    for row in rows:
        if row["kind"] == "clock network":
            clock_cells[row["domain"], row["cell"]]["cells"] += 1
            for part in ("internal", "switching", "total"):
                clock_cells[row["domain"], row["cell"]][part] += row[part]
    body = [[domain, cell, str(total["cells"]), total["internal"], total["switching"], total["total"]]
            for (domain, cell), total in sorted(clock_cells.items(), key=lambda item: -item[1]["total"])]
    table(f"Clock network by domain and cell, {title} (mW)", ["domain", "cell", "cells", "internal", "switching", "total"], body)

    print_activity(result, "unit", f"Register activity by unit, {title}")
    print_activity(result, "group", f"Largest register groups, {title}", limit=12)

    if result["busy"] is not None:
        table(f"Fitter, {title}", ["register", "high share"], [["u_fitter.u_em.running", f"{100 * result['busy']:.1f}%"]])
    body = [[f"{name} ({port})", f"{enable:.5f}", f"{write:.5f}", f"{read_share:.5f}", total if port == "A" else ""]
            for name, cell, port, enable, write, read_share, total in result["srams"]]
    table(f"SRAM accesses, {title}", ["SRAM (port)", "enabled per cycle", "write", "read", "power (mW)"], body,
          "Each figure is the share of time that the port's ``MEN``, ``WEN`` or ``REN`` pin is high (all active high), "
          "so it is the accesses per core cycle.")


def print_activity(result, key, caption, limit=None):
    totals = collections.defaultdict(lambda: collections.Counter())
    for flop in result["flops"]:
        name = flop["unit"] if key == "unit" else re.sub(r"\[\d+\]", "[]", flop["name"])
        totals[name]["flops"] += 1
        totals[name]["power"] += flop["total"]
        totals[name]["clock"] += flop["clock"]
        totals[name]["data"] += flop["data"]
    names = sorted(totals, key=lambda name: -totals[name]["power"])[:limit]
    body = []
    for name in names:
        total = totals[name]
        clocked = total["clock"] / 2 / result["core_hz"] / total["flops"]
        changed = total["data"] / (total["clock"] / 2) if total["clock"] else 0.0
        body.append([name, str(total["flops"]), total["power"], f"{100 * clocked:.1f}%", f"{100 * changed:.2f}%"])
    table(f"{caption} (mW)", ["unit" if key == "unit" else "register group", "flops", "power", "clocked", "Q changes"], body,
          "Clocked is the clock pin's toggle rate over two core periods, so a gated or slower clock gives less than 100%. "
          "Q changes is the Q pin's toggle rate over the clock pin's edge rate, so it is the share of clock edges that change the register."
          if key == "unit" else None)


def print_block(top, lane):
    copies = len(top["blocks"])
    whole = top["figures"]["power_mw"]
    merged = [dict(row) for row in top["rows"] if row["kind"] != "hardened blocks"]
    for row in lane["rows"]:
        for index in range(copies):
            merged.append(dict(row, unit=f"lane: {row['unit']}", name=f"u_lane{index}.{row['name']}"))
    total = sum(row["total"] for row in merged)
    if abs(total - whole) > ROUNDING_MW * copies:
        raise Failure(f"the lanes' parts and the top's own give {total:.4f} mW, report.json {whole:.4f} mW")

    body = [[name, str(parts["cells"]), parts["total"], share(parts["total"], whole)] for name, parts in sums(merged, "unit")]
    body.append(["total", str(len(merged)), total, "100.0%"])
    table(f"Power by unit, whole block, {copies} lanes and the top (mW)", ["unit", "cells", "power", "share"], body)
    body = [[name, str(parts["registers"]), parts["total"], share(parts["total"], whole)] for name, parts in sums(merged, "domain")]
    table("Power by clock domain, whole block (mW)", ["domain", "registers", "power", "share"], body)
    body = [[name, str(parts["cells"]), parts["internal"], parts["switching"], parts["leakage"], parts["total"]]
            for name, parts in sums(merged, "kind", KINDS)]
    body.append(["total", str(len(merged))] + [sum(row[part] for row in merged) for part in ("internal", "switching", "leakage", "total")])
    table("Power by kind, whole block (mW)", ["kind", "cells", "internal", "switching", "leakage", "total"], body)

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
          f"The lane's rows count all {copies} lanes. Other registers are gated, on a slower clock, or change on at least 1% of their edges.")


def main():
    if len(sys.argv) != 2:
        print("usage: power_breakdown.py build/signoff/NAME", file=sys.stderr)
        return 2
    try:
        result = analyse(sys.argv[1])
        print_level(result)
        if result["blocks"]:
            cells = set(result["blocks"].values())
            if len(cells) != 1:
                raise Failure(f"more than one kind of hardened block: {sorted(cells)}")
            lane = analyse(result["folder"].parent / cells.pop())
            print_block(result, lane)
    except Failure as failure:
        print(f"power_breakdown: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

GROUPS = ["sym", "out", "epoch", "ring", "scan", "rst"]
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+)|(\\\n))', re.S)


class LibertyError(Exception):
    pass


def tokens(text, path):
    position = 0
    line = 1
    counted = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise LibertyError(f"{path}: line {line} is not understood")
            return
        position = match.end()
        _, string, mark, word, _ = match.groups()
        start = match.start(match.lastindex)
        line += text.count("\n", counted, start)
        counted = start
        if string is not None:
            yield ("word", string[1:-1], line)
        elif mark is not None:
            yield ("mark", mark, line)
        elif word is not None:
            yield ("word", word, line)


def parse(path):
    text = Path(path).read_text()
    items = list(tokens(text, path))
    index = 0

    def group_body():
        nonlocal index
        body = []
        while True:
            if index >= len(items):
                raise LibertyError(f"{path}: ends inside a group")
            kind, value, line = items[index]
            if kind == "mark" and value == "}":
                index += 1
                return body
            if kind != "word":
                raise LibertyError(f"{path}: line {line}: unexpected '{value}'")
            name = value
            index += 1
            kind, value, line = items[index]
            if value == ":":
                # write_timing_model leaves the semicolon off the area line, so a value may also end at the line's end
                index += 1
                words = []
                while index < len(items) and items[index][1] != ";" and items[index][2] == line:
                    words.append(items[index][1])
                    index += 1
                if index < len(items) and items[index][1] == ";":
                    index += 1
                body.append(("attribute", name, " ".join(words)))
            elif value == "(":
                index += 1
                arguments = []
                while items[index][1] != ")":
                    if items[index][1] != ",":
                        arguments.append(items[index][1])
                    index += 1
                index += 1
                if index < len(items) and items[index][1] == "{":
                    index += 1
                    body.append(("group", name, arguments, group_body()))
                else:
                    if index < len(items) and items[index][1] == ";":
                        index += 1
                    body.append(("complex", name, arguments))
            else:
                raise LibertyError(f"{path}: line {line}: '{name}' is followed by '{value}'")

    if len(items) < 2 or items[0][1] != "library" or items[1][1] != "(":
        raise LibertyError(f"{path}: does not begin with a library group")
    index = 1
    while items[index][1] != "{":
        index += 1
    index += 1
    library = group_body()
    if index != len(items):
        raise LibertyError(f"{path}: text after the library group")
    return library


def groups(body, name):
    return [entry for entry in body if entry[0] == "group" and entry[1] == name]


def attribute(body, name):
    for entry in body:
        if entry[0] == "attribute" and entry[1] == name:
            return entry[2]
    return None


def values(group_body):
    numbers = []
    for entry in group_body:
        if entry[0] == "complex" and entry[1] == "values":
            for argument in entry[2]:
                numbers.extend(float(number) for number in argument.split(","))
    return numbers


def index_1(group_body):
    for entry in group_body:
        if entry[0] == "complex" and entry[1] == "index_1":
            return [float(number) for number in entry[2][0].split(",")]
    return None


def interpolate(points, table, load):
    if len(points) != len(table):
        raise LibertyError("a table and its index differ in length")
    if load <= points[0]:
        low = 0
    elif load >= points[-1]:
        low = len(points) - 2
    else:
        low = max(number for number, point in enumerate(points) if point <= load)
    high = low + 1
    fraction = (load - points[low]) / (points[high] - points[low])
    return table[low] + fraction * (table[high] - table[low])


def read_model(path):
    library = parse(path)
    cells = groups(library, "cell")
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells, not 1")
    pins = {}
    bodies = [entry for entry in cells[0][3] if entry[0] == "group" and entry[1] == "pin"]
    for bus in groups(cells[0][3], "bus"):
        bodies.extend(groups(bus[3], "pin"))
    for entry in bodies:
        body = entry[3]
        name = entry[2][0]
        capacitance = attribute(body, "capacitance")
        pin = {
            "direction": attribute(body, "direction"),
            "capacitance": float(capacitance) if capacitance is not None else None,
            "arcs": [],
        }
        for timing in groups(body, "timing"):
            timing_body = timing[3]
            arc = {
                "type": attribute(timing_body, "timing_type"),
                "clock": attribute(timing_body, "related_pin"),
                "tables": {},
            }
            for table in timing_body:
                if table[0] == "group":
                    arc["tables"][table[1]] = (index_1(table[3]), values(table[3]))
            pin["arcs"].append(arc)
        pins[name] = pin
    return pins


def read_loads(path):
    loads = {}
    pattern = re.compile(r"^set_load\s+(?:-pin_load\s+)?([-0-9.eE]+)\s+\[get_ports\s+(?:\{([^}]*)\}|(\S+?))\]$")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            for name in (match.group(2) or match.group(3)).split():
                loads[name] = float(match.group(1))
    return loads


def read_slack(path):
    slack = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != "port,setup_ns,hold_ns":
        raise LibertyError(f"{path}: no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if len(fields) != 3:
            raise LibertyError(f"{path}: line {number} is not understood")
        slack[fields[0]] = tuple(float(field) for field in fields[1:])
    if not slack:
        raise LibertyError(f"{path}: no port")
    return slack


def group_of(name):
    for group in GROUPS:
        if name.startswith(group + "_"):
            return group
    return None


def span(numbers):
    if not numbers:
        return "none"
    low, high = min(numbers), max(numbers)
    return f"{high:.3f}" if abs(high - low) < 0.0005 else f"{low:.3f} to {high:.3f}"


def table(rows, headings):
    widths = [max(len(str(row[column])) for row in rows + [headings]) for column in range(len(headings))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(text).ljust(width) for text, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder with fwdmod.MODE.CORNER.lib and .sdc")
    parser.add_argument("--source", required=True, help="database the views were written from")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    views = Path(arguments.views)

    models = {}
    loads = {}
    slack = {}
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            models[mode, corner] = read_model(views / f"fwdmod.{mode}.{corner}.lib")
            loads[mode, corner] = read_loads(views / f"fwdmod.{mode}.{corner}.sdc")
            slack[mode, corner] = read_slack(views / f"fwdmod.{mode}.{corner}.slack.csv")
    names = set(models["func", "slow"])
    for key, pins in models.items():
        if set(pins) != names:
            raise LibertyError(f"the {key[0]} {key[1]} model has other pins than the func slow one")

    lines = [f"Figures of the hand-off views written from {arguments.source}", ""]

    # port slack in the block's own constraints
    lines += ["Worst port slack against the SDC budgets, extracted parasitics and OCV derates (ns)", ""]
    rows = []
    for mode in ("func", "shift"):
        found = {}
        for corner in ("slow", "fast"):
            for name, (setup, hold) in slack[mode, corner].items():
                group = group_of(name) or name
                direction = models[mode, corner][name]["direction"]
                entry = found.setdefault((group, direction), {})
                entry.setdefault(("setup", corner), []).append(setup)
                entry.setdefault(("hold", corner), []).append(hold)
        for (group, direction), checks in sorted(found.items()):
            worst = [min(checks[key]) for key in (("setup", "slow"), ("setup", "fast"), ("hold", "slow"), ("hold", "fast"))]
            if all(value == float("inf") for value in worst):
                continue
            label = group + "_*" if group in GROUPS else group
            rows.append([mode, label, direction] + [f"{value:.3f}" if value != float("inf") else "none" for value in worst])
    lines += table(rows, ["mode", "ports", "direction", "setup slow", "setup fast", "hold slow", "hold fast"]) + [""]

    # input checks by group and clock
    lines += ["Input setup and hold at the block pins (ns, worst pin and edge of the group)", ""]
    rows = []
    for mode in ("func", "shift"):
        found = {}
        for corner in ("slow", "fast"):
            for name, pin in models[mode, corner].items():
                group = group_of(name)
                if pin["direction"] != "input" or group is None:
                    continue
                for arc in pin["arcs"]:
                    check = {"setup_rising": "setup", "hold_rising": "hold"}.get(arc["type"])
                    if check is None:
                        continue
                    numbers = [number for key in ("rise_constraint", "fall_constraint") if key in arc["tables"]
                               for number in arc["tables"][key][1]]
                    found.setdefault((group, arc["clock"]), {}).setdefault((check, corner), []).extend(numbers)
        for (group, clock), checks in sorted(found.items()):
            rows.append([mode, group + "_*", clock] +
                        [f"{max(checks[key]):.3f}" if key in checks else "none"
                         for key in (("setup", "slow"), ("setup", "fast"), ("hold", "slow"), ("hold", "fast"))])
    lines += table(rows, ["mode", "group", "clock", "setup slow", "setup fast", "hold slow", "hold fast"]) + [""]

    # clock to output at the constraint's load
    # the table's axis is the whole net load, so the pin's own wire is added to the SDC's load, as OpenSTA adds it
    lines += ["Clock to output with the SDC's port load, propagated clocks (ns, slowest at slow, fastest at fast)", ""]
    rows = []
    for mode in ("func", "shift"):
        found = {}
        for corner in ("slow", "fast"):
            for name, pin in models[mode, corner].items():
                group = group_of(name)
                if pin["direction"] != "output" or group is None:
                    continue
                if name not in loads[mode, corner]:
                    raise LibertyError(f"the {mode} {corner} SDC sets no load on {name}")
                load = loads[mode, corner][name]
                net_load = load + pin["capacitance"]
                for arc in pin["arcs"]:
                    if arc["type"] != "rising_edge":
                        continue
                    for key in ("cell_rise", "cell_fall"):
                        if key in arc["tables"]:
                            points, numbers = arc["tables"][key]
                            delay = interpolate(points, numbers, net_load) if points else numbers[0]
                            found.setdefault((group, arc["clock"]), {}).setdefault(corner, []).append((delay, load))
        for (group, clock), corners in sorted(found.items()):
            slow = max(corners["slow"])[0] if "slow" in corners else None
            fast = min(corners["fast"])[0] if "fast" in corners else None
            pin_loads = sorted({load for values in corners.values() for _, load in values})
            rows.append([mode, group + "_*", clock, " ".join(f"{1000 * load:.0f}" for load in pin_loads),
                         f"{slow:.3f}" if slow is not None else "none", f"{fast:.3f}" if fast is not None else "none"])
    lines += table(rows, ["mode", "group", "clock", "load (fF)", "slowest pin at slow", "fastest pin at fast"]) + [""]

    # insertion delay
    lines += ["Clock insertion delay in the func model, rising edge, without OCV derates (ns)", ""]
    rows = []
    for clock in ("clk_core", "clk_ring"):
        row = [clock]
        for corner in ("slow", "fast"):
            arcs = {arc["type"]: arc["tables"]["cell_rise"][1][0] for arc in models["func", corner][clock]["arcs"]
                    if arc["type"] in ("min_clock_tree_path", "max_clock_tree_path") and "cell_rise" in arc["tables"]}
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if kind not in arcs:
                    raise LibertyError(f"the func {corner} model has no {kind} on {clock}")
                row.append(f"{arcs[kind]:.3f}")
        rows.append(row)
    lines += table(rows, ["clock", "min at slow", "max at slow", "min at fast", "max at fast"]) + [""]

    # pin capacitance
    lines += ["Pin capacitance with the block's own wire, func model (fF)", ""]
    rows = []
    by_group = {}
    for name, pin in models["func", "slow"].items():
        group = group_of(name) or name
        if name in ("VDD", "VSS"):
            continue
        by_group.setdefault((group, pin["direction"]), []).append(name)
    for (group, direction), members in sorted(by_group.items()):
        slow = [1000 * models["func", "slow"][name]["capacitance"] for name in members]
        fast = [1000 * models["func", "fast"][name]["capacitance"] for name in members]
        label = group + "_*" if group in GROUPS else group
        rows.append([label, direction, len(members), span(slow), span(fast)])
    lines += table(rows, ["pins", "direction", "count", "at slow", "at fast"]) + [""]

    # pins without arcs
    lines += ["Pins without a timing arc in a model", ""]
    rows = []
    for (mode, corner), pins in sorted(models.items()):
        bare = sorted(name for name, pin in pins.items() if not pin["arcs"] and name not in ("VDD", "VSS"))
        rows.append([mode, corner, ", ".join(compress(bare)) or "none"])
    lines += table(rows, ["mode", "corner", "pins"])

    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def compress(names):
    buses = {}
    single = []
    for name in names:
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            single.append(name)
    words = [f"{bus}[{min(bits)}:{max(bits)}]" if len(bits) == max(bits) - min(bits) + 1 else
             " ".join(f"{bus}[{bit}]" for bit in sorted(bits)) for bus, bits in sorted(buses.items())]
    return sorted(words + single)


if __name__ == "__main__":
    try:
        main()
    except (LibertyError, OSError, ValueError, IndexError, KeyError, TypeError) as error:
        print(f"figures: FAIL: {error}", file=sys.stderr)
        sys.exit(1)

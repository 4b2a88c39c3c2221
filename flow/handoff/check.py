#!/usr/bin/env python3
"""Read-back figures of the hand-off views, one results line each."""

import argparse
import csv
import bisect
import hashlib
import json
import re
import sys


def result(view, figure, passed):
    print(f"{view:<44} {figure} {'pass' if passed else 'FAIL'}")
    return 0 if passed else 1


def read_text(path):
    try:
        return open(path, errors="replace").read()
    except OSError:
        return ""


# Sign-off's worst setup and hold of one mode and corner

SETUP_KINDS = ("setup", "output_setup", "recovery")
HOLD_KINDS = ("hold", "output_hold", "removal")


def signoff_slacks(report, mode, corner):
    found = {}
    for item in report["checks"]["slack"]["items"]:
        kind, item_mode, item_corner = item["name"].split("/")
        if item_mode != mode or not item_corner.startswith(corner + "_"):
            continue
        match = re.match(r"\s*(-?[0-9.eE+-]+) ns", item["text"])
        if match:
            found[kind] = float(match.group(1))
    setup = [found[kind] for kind in SETUP_KINDS if kind in found]
    hold = [found[kind] for kind in HOLD_KINDS if kind in found]
    if not setup or not hold:
        return None

    # The items give five digits. Where the worst is the register check, the
    # figure of the same name gives it in full.
    worst = []
    for name, values in (("setup", setup), ("hold", hold)):
        value = min(values)
        figure = report.get("figures", {}).get(f"{name}_slack_{mode}_{full_corner(report, corner)}_ns")
        if figure is not None and value == found.get(name) and abs(figure - value) <= 5e-5 * max(1.0, abs(value)):
            value = figure
        worst.append(value)
    return tuple(worst)


def full_corner(report, corner):
    for item in report["checks"]["slack"]["items"]:
        item_corner = item["name"].split("/")[2]
        if item_corner.startswith(corner + "_"):
            return item_corner
    return corner


def timing(args):
    view = f"{args.level} {args.mode} {args.corner} timing"
    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        return result(view, f"no sign-off report ({error})", False)
    for path, digest in report.get("inputs", {}).items():
        if path == args.layout:
            try:
                actual = hashlib.sha256(open(path, "rb").read()).hexdigest()
            except OSError as error:
                return result(view, f"can't read the layout ({error})", False)
            if actual != digest:
                return result(view, f"sign-off judged another {path}", False)
            break
    else:
        return result(view, f"sign-off report names no {args.layout}", False)
    text = read_text(args.log)
    match = re.search(r"^slack setup (\S+) hold (\S+) unannotated (\d+)", text, re.M)
    if not match:
        failure = re.search(r"^FAIL (.*)", text, re.M)
        reason = failure.group(1) if failure else f"no figures in {args.log}"
        return result(view, f"can't be read back: {reason}", False)
    setup, hold, unannotated = float(match.group(1)), float(match.group(2)), int(match.group(3))
    reference = signoff_slacks(report, args.mode, args.corner)
    if reference is None:
        return result(view, "sign-off report has no slack of this mode and corner", False)
    setup_gap = (setup - reference[0]) * 1000
    hold_gap = (hold - reference[1]) * 1000
    figure = (f"setup {setup:.4f} ns (sign-off {reference[0]:.4f}, {setup_gap:+.1f} ps), "
              f"hold {hold:.4f} ns (sign-off {reference[1]:.4f}, {hold_gap:+.1f} ps), "
              f"{unannotated} nets unannotated")
    passed = abs(setup_gap) <= args.tolerance and abs(hold_gap) <= args.tolerance and unannotated == 0
    return result(view, figure, passed)


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_group(tokens, position):
    """Statements up to the closing brace: (name, args, body or None, value)."""
    statements = []
    while position < len(tokens) and tokens[position] != "}":
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1].strip('"')
            position += 2
            if tokens[position] == ";":
                position += 1
            statements.append((name, [], None, value))
            continue
        arguments = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            body, position = parse_group(tokens, position + 1)
            position += 1
            statements.append((name, arguments, body, None))
        else:
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            statements.append((name, arguments, None, None))
    return statements, position


def numbers(arguments):
    return [[float(value) for value in argument.split(",")] for argument in arguments]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


def lookup(templates, table, point):
    if table["template"] == "scalar":
        return table["values"][0][0]
    variables, template_indexes = templates[table["template"]]
    indexes = dict(template_indexes, **table["overrides"])
    rows = table["values"]
    first = indexes.get("index_1", [0.0])
    if len(rows) == 1 and len(first) == len(rows[0]):
        return interpolate(first, rows[0], point[variables[0]])
    second = indexes["index_2"]
    column = [interpolate(second, row, point[variables[1]]) for row in rows]
    return interpolate(first, column, point[variables[0]])


def liberty_pins(path):
    statements, _ = parse_group(liberty_tokens(open(path).read()), 0)
    library = statements[0][2]
    templates = {}
    pins = {}

    def visit(body):
        for name, arguments, inner, value in body:
            if name == "lu_table_template":
                variables = {}
                indexes = {}
                for key, key_arguments, _, key_value in inner:
                    if key.startswith("variable_"):
                        variables[int(key[-1]) - 1] = key_value
                    elif key.startswith("index_"):
                        indexes[key] = numbers(key_arguments)[0]
                templates[arguments[0]] = ([variables[i] for i in sorted(variables)], indexes)
            elif name == "pin" and inner is not None:
                pin = {"timing": []}
                for key, key_arguments, group, key_value in inner:
                    if key_value is not None:
                        pin[key] = key_value
                    elif key == "timing":
                        arc = {"tables": {}}
                        for item, item_arguments, table, item_value in group:
                            if item_value is not None:
                                arc[item] = item_value
                            elif table is not None:
                                values = []
                                overrides = {}
                                for entry, entry_arguments, _, _ in table:
                                    if entry == "values":
                                        values = numbers(entry_arguments)
                                    elif entry.startswith("index_"):
                                        overrides[entry] = numbers(entry_arguments)[0]
                                arc["tables"][item] = {"template": item_arguments[0],
                                                       "values": values, "overrides": overrides}
                        pin["timing"].append(arc)
                pins[arguments[0]] = pin
            elif inner is not None:
                visit(inner)

    visit(library)
    return templates, pins


ARC_KINDS = ("setup_rising", "hold_rising", "rising_edge")


def read_arcs(path, clock):
    """Routed figures by port and clock, from lines of port, direction, an
    optional clock and two figures, or of port, direction and none."""
    measured = {}
    for line in read_text(path).splitlines():
        port, direction, *figures = line.split()
        if figures == ["none"]:
            continue
        related = figures.pop(0) if len(figures) == 3 else clock
        measured[port, related] = (direction, figures)
    return measured


def arcs(args):
    view = f"{args.cell} {args.corner} Liberty arcs"
    try:
        templates, pins = liberty_pins(args.liberty)
    except (OSError, IndexError, KeyError, ValueError) as error:
        return result(view, f"can't be read back: {error}", False)
    try:
        measured = read_arcs(args.arcs, args.clock)
    except ValueError as error:
        return result(view, f"can't read {args.arcs}: {error}", False)
    if not measured:
        return result(view, f"no routed arcs in {args.arcs}", False)
    worst = (0.0, "", "")
    worst_optimistic = 0.0
    missing = []
    compared = 0

    # A later clock-to-output or a larger setup or hold constraint than the
    # layout's is pessimistic, and so is an earlier earliest output.
    def note(gap, port, what, pessimistic):
        nonlocal worst, worst_optimistic
        if abs(gap) >= abs(worst[0]):
            worst = (gap, port, what)
        if not pessimistic:
            worst_optimistic = max(worst_optimistic, abs(gap))

    # Liberty arcs that no routed path reaches
    for port, pin in pins.items():
        related = {arc.get("related_pin") for arc in pin["timing"] if arc.get("timing_type") in ARC_KINDS}
        for clock in sorted(related - {None}):
            if (port, clock) not in measured:
                missing.append(f"{port} has arcs to {clock} but no routed path")

    for (port, clock), (direction, fields) in measured.items():
        pin = pins.get(port)
        arcs_found = [arc for arc in pin["timing"] if arc.get("related_pin") == clock] if pin else []
        if not arcs_found:
            missing.append(f"{port} has no arc to {clock}")
            continue
        if direction == "input":
            point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
            for kind, field in zip(("setup_rising", "hold_rising"), fields):
                chosen = [arc for arc in arcs_found if arc.get("timing_type") == kind]
                if field == "none":
                    if chosen:
                        missing.append(f"{port} has a {kind} arc to {clock} but no routed path")
                    continue
                if not chosen:
                    missing.append(f"{port} has no {kind} arc to {clock}")
                    continue
                model = max(lookup(templates, table, point)
                            for arc in chosen for name, table in arc["tables"].items()
                            if name.endswith("_constraint"))
                compared += 1
                gap = (model - float(field)) * 1000
                note(gap, port, f"{kind.split('_')[0]}, {clock}", gap >= 0)
        else:
            chosen = [arc for arc in arcs_found if arc.get("timing_type") == "rising_edge"]
            late = [arc for arc in chosen if "sdf_cond" not in arc]
            early = [arc for arc in chosen if "sdf_cond" in arc] or late
            if not late:
                missing.append(f"{port} has no rising_edge arc to {clock}")
                continue
            figures = {}
            for label, group, pick in (("latest", late, max), ("earliest", early, min)):
                values = []
                for arc in group:
                    for edge in ("rise", "fall"):
                        table = arc["tables"].get(f"cell_{edge}")
                        if table is None:
                            continue
                        load = args.load + float(pin.get(f"{edge}_capacitance", pin.get("capacitance", 0.0)))
                        values.append(lookup(templates, table, {"input_net_transition": 0.0,
                                                                "total_output_net_capacitance": load}))
                figures[label] = pick(values)
            for label, field in zip(("latest", "earliest"), fields):
                compared += 1
                gap = (figures[label] - float(field)) * 1000
                note(gap, port, f"clock to output, {label}, {clock}", (gap >= 0) == (label == "latest"))
    pessimism = args.tolerance if args.pessimism is None else args.pessimism
    figure = f"largest difference {worst[0]:+.1f} ps at {worst[1]} ({worst[2]}), {compared} arcs"
    if pessimism != args.tolerance:
        figure += f", largest optimistic {worst_optimistic:.1f} ps"
    if missing:
        figure += f", {len(missing)} missing: {'; '.join(missing[:3])}"
    passed = (compared > 0 and not missing and worst_optimistic <= args.tolerance
              and abs(worst[0]) <= max(args.tolerance, pessimism))
    return result(view, figure, passed)


def def_pins(path):
    """Die size in microns and the layers of every pin, from a DEF."""
    pins = {}
    units = 1000.0
    size = None
    current = None
    inside = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers_found = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                size = ((numbers_found[2] - numbers_found[0]) / units, (numbers_found[3] - numbers_found[1]) / units)
            elif words[0] == "PINS":
                inside = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif inside and words[0] == "-":
                current = words[1].replace("\\", "")
                pins[current] = []
            if inside and current and "LAYER" in words:
                pins[current].append(words[words.index("LAYER") + 1])
    return size, pins


def lef_pins(path, macro):
    size = None
    pins = {}
    current = None
    inside = False
    with open(path) as lines:
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                current = words[1]
                pins[current] = []
            elif words[0] == "OBS" or words[:2] == ["END", macro]:
                current = None
            elif current and words[0] == "LAYER":
                pins[current].append(words[1])
    return size, pins


def lef(args):
    view = f"{args.macro} LEF"
    try:
        lef_size, lef_found = lef_pins(args.lef, args.macro)
        def_size, def_found = def_pins(args.layout)
    except (OSError, ValueError, IndexError) as error:
        return result(view, f"can't be read back: {error}", False)
    missing = sorted(set(def_found) - set(lef_found))
    extra = sorted(set(lef_found) - set(def_found))
    supplies = []
    for net in args.supplies:
        layers = lef_found.get(net, [])
        supplies.append(f"{net} {len(layers)} on {'/'.join(sorted(set(layers))) or 'nothing'}")
    same_size = lef_size is not None and def_size is not None and \
        all(abs(a - b) < 0.001 for a, b in zip(lef_size, def_size))
    figure = (f"{len(lef_found)} pins of {len(def_found)} in the layout, size {lef_size} "
              f"({'as' if same_size else 'not as'} the layout), {', '.join(supplies)}")
    if missing or extra:
        figure += f", missing {missing[:3]}, extra {extra[:3]}"
    supplied = all(lef_found.get(net) for net in args.supplies)
    return result(view, figure, same_size and not missing and not extra and supplied)


def supply(args):
    view = f"{args.level} netlist with supplies"
    text = read_text(args.log)
    match = re.search(r"^supply instances (\d+) unconnected (\d+)", text, re.M)
    if not match:
        failure = re.search(r"^FAIL (.*)", text, re.M)
        reason = failure.group(1) if failure else f"no figures in {args.log}"
        return result(view, f"can't be read back: {reason}", False)
    linked, unconnected = int(match.group(1)), int(match.group(2))
    found = re.search(r"^COMPONENTS (\d+)", read_text(args.layout), re.M)
    placed = int(found.group(1)) if found else None
    figure = f"{linked} cells linked ({placed} in the layout), {unconnected} supply pins unconnected"
    return result(view, figure, linked == placed and unconnected == 0)


def liberty(args):
    view = f"{args.cell} {args.corner} Liberty"
    try:
        _, pins = liberty_pins(args.liberty)
    except (OSError, IndexError, KeyError, ValueError) as error:
        return result(view, f"can't be read back: {error}", False)
    timed = [name for name, pin in pins.items() if pin["timing"]]
    arcs_found = sum(len(pin["timing"]) for pin in pins.values())
    return result(view, f"{len(pins)} pins, {len(timed)} with {arcs_found} timing groups", arcs_found > 0)


def signed(args):
    view = f"{args.view}"
    try:
        report = json.load(open(args.report))
        digest = hashlib.sha256(open(args.file, "rb").read()).hexdigest()
    except (OSError, ValueError) as error:
        return result(view, f"can't be read back: {error}", False)
    judged = report.get("inputs", {}).get(args.source)
    if judged is None:
        return result(view, f"sign-off report names no {args.source}", False)
    passed = judged == digest
    verdict = report.get("verdict", "no verdict")
    figure = f"{args.file} {'is' if passed else 'is not'} the {args.source} of sign-off's run ({verdict})"
    return result(view, figure, passed)


def picture(args):
    view = args.view
    try:
        head = open(args.file, "rb").read(24)
    except OSError as error:
        return result(view, f"can't be read back: {error}", False)
    if head[:8] != b"\x89PNG\r\n\x1a\n":
        return result(view, f"{args.file} is not a PNG", False)
    width = int.from_bytes(head[16:20], "big")
    height = int.from_bytes(head[20:24], "big")
    return result(view, f"PNG of {width} x {height} pixels", width > 0 and height > 0)


def same(args):
    try:
        first = open(args.first, "rb").read()
        second = open(args.second, "rb").read()
    except OSError as error:
        return result(args.view, f"can't be read: {error}", False)
    return result(args.view, f"{args.first} {'equals' if first == second else 'differs from'} {args.second}",
                  first == second)


# Change of a level's routed timing from one extraction to another: its port
# arcs, as the arcs scripts measure them, and its clock arrivals, as
# clock_latency.tcl prints them

def clock_arrivals(path):
    found = {}
    for match in re.finditer(r"^clock (\S+) \S+ (\S+): (\d+) pins, arrival (\S+) to (\S+) ns", read_text(path), re.M):
        clock, group, _, earliest, latest = match.groups()
        found[clock, group] = (float(earliest), float(latest))
    return found


def change(args):
    before = read_arcs(args.before_arcs, args.clock)
    after = read_arcs(args.after_arcs, args.clock)
    if not before or not after:
        print(f"{args.level} {args.corner}: no arcs in {args.before_arcs if not before else args.after_arcs}")
        return 1
    kinds = {"input": ("setup", "hold"), "output": ("latest clock to output", "earliest clock to output")}
    gaps = {}
    for key, (direction, figures) in after.items():
        if key not in before:
            continue
        for kind, old, new in zip(kinds[direction], before[key][1], figures):
            if "none" in (old, new):
                continue
            gaps.setdefault(kind, []).append(((float(new) - float(old)) * 1000, key[0]))
    for kind, values in gaps.items():
        low, high = min(values), max(values)
        mean = sum(value for value, _ in values) / len(values)
        print(f"{args.level} {args.corner} {kind}: {len(values)} arcs, {low[0]:+.1f} to {high[0]:+.1f} ps "
              f"(mean {mean:+.1f}), largest at {max(values, key=lambda item: abs(item[0]))[1]}")
    old_clocks = clock_arrivals(args.before_clocks)
    new_clocks = clock_arrivals(args.after_clocks)
    if not old_clocks or not new_clocks:
        print(f"{args.level} {args.corner}: no clock arrivals in {args.before_clocks if not old_clocks else args.after_clocks}")
        return 1
    for key, (earliest, latest) in new_clocks.items():
        if key not in old_clocks:
            continue
        old_earliest, old_latest = old_clocks[key]
        print(f"{args.level} {args.corner} clock {key[0]} {key[1]}: {old_earliest:.3f} to {old_latest:.3f} ns before, "
              f"{earliest:.3f} to {latest:.3f} ns after ({(earliest - old_earliest) * 1000:+.1f} and "
              f"{(latest - old_latest) * 1000:+.1f} ps)")
    return 0


def alike(args):
    """Two text files equal but for numbers that differ by at most --within."""
    try:
        first = re.split(r"([-+]?\d+\.?\d*(?:[eE][-+]?\d+)?)", open(args.first).read())
        second = re.split(r"([-+]?\d+\.?\d*(?:[eE][-+]?\d+)?)", open(args.second).read())
    except OSError as error:
        return result(args.view, f"can't be read: {error}", False)
    if len(first) != len(second) or first[0::2] != second[0::2]:
        return result(args.view, f"{args.first} and {args.second} differ in more than numbers", False)
    gaps = [abs(float(a) - float(b)) for a, b in zip(first[1::2], second[1::2]) if a != b]
    largest = max(gaps, default=0.0)
    figure = f"{len(gaps)} of {len(first) // 2} numbers differ, the largest by {largest:g}"
    return result(args.view, figure, largest <= args.within)


# Fill datatype on each layer that carries fill, and TopMetal2, which never does
FILL_DATATYPE = 22
FILL_LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50,
               "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}


def fill_shapes(path, cell_name):
    """Fill of each layer in the cell itself, as a region, and its shape count."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(cell_name)
    if cell is None:
        raise ValueError(f"no cell {cell_name} in {path}")
    found = {}
    for name, number in FILL_LAYERS.items():
        index = layout.find_layer(number, FILL_DATATYPE)
        shapes = db.Region() if index is None else db.Region(cell.shapes(index))
        found[name] = (shapes, shapes.count())
    return found


def fill(args):
    view = args.view
    try:
        found = fill_shapes(args.gds, args.cell)
        made = fill_shapes(args.fill, args.cell)
    except (OSError, RuntimeError, ValueError) as error:
        return result(view, f"can't be read back: {error}", False)
    layers = [name for name, (_, count) in made.items() if count]
    problems = []
    for name in layers:
        differ = (found[name][0] ^ made[name][0]).count()
        if differ:
            problems.append(f"{name} {found[name][1]} shapes against {made[name][1]}, {differ} differ")
    if found["TopMetal2"][1] or made["TopMetal2"][1]:
        problems.append(f"TopMetal2 {found['TopMetal2'][1]}")
    figure = "fill shapes " + (", ".join(f"{name} {found[name][1]}" for name in layers) or "none made")
    if problems:
        figure += f", against the fill stage: {'; '.join(problems)}"
    else:
        figure += ", as the fill stage made them"
    return result(view, figure, bool(layers) and not problems)


# The kit's Liberty limits every net to this fanout
FANOUT_LIMIT = 8


def def_components(path):
    """Placed cells and the pins of every net, from a DEF."""
    units = 1000.0
    cells = {}
    nets = {}
    section = None
    statement = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section not in ("COMPONENTS", "NETS"):
                continue
            statement += words
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                name, master = statement[1].replace("\\", ""), statement[2]
                place = next((i for i, word in enumerate(statement) if word in ("PLACED", "FIXED")), None)
                if place is not None:
                    x, y = (float(statement[place + 2]) / units, float(statement[place + 3]) / units)
                    cells[name] = (master, x, y, statement[place + 5])
            else:
                pins = []
                connections = statement[:statement.index("+")] if "+" in statement else statement
                for i, word in enumerate(connections):
                    if word == "(" and i + 3 < len(connections) and connections[i + 3] == ")":
                        pins.append((statement[i + 1].replace("\\", ""), statement[i + 2]))
                nets[statement[1].replace("\\", "")] = pins
            statement = []
    return cells, nets


def spares(args):
    view = f"{args.level} spare cells"
    try:
        cells, nets = def_components(args.layout)
        with open(args.spares) as source:
            rows = list(csv.DictReader(source))
    except (OSError, ValueError, IndexError, KeyError) as error:
        return result(view, f"can't be read back: {error}", False)
    problems = []
    listed = {}
    for row in rows:
        listed[row["instance"]] = row
        place = cells.get(row["instance"])
        if row["level"] != args.level:
            problems.append(f"{row['instance']} is listed for {row['level']}")
        if place is None:
            problems.append(f"{row['instance']} is not in the layout")
        elif (place[0] != row["type"] or abs(place[1] - float(row["x_um"])) > 0.001
              or abs(place[2] - float(row["y_um"])) > 0.001 or place[3] != row["orientation"]):
            problems.append(f"{row['instance']} is {place} in the layout")
    unlisted = sorted(name for name in cells if name.startswith("spare_") and name not in listed)
    problems += [f"{name} is not listed" for name in unlisted]

    # A spare is free while each of its functional inputs sits on a tie net,
    # and used once one of them has left the ties. A spare flop's reset is on
    # a leaf of the synchronized reset as built, so only its D counts.
    tied_inputs = 0
    untied = set()
    leaves = {}
    for net, pins in nets.items():
        ties = [instance for instance, pin in pins if cells.get(instance, ("",))[0].startswith("sg13g2_tie")]
        for instance, pin in pins:
            if instance in listed and pin in ("A", "B", "A0", "A1", "A2", "B1", "S", "D"):
                if ties:
                    tied_inputs += 1
                else:
                    untied.add(instance)
            if instance in listed and pin in ("CLK", "RESET_B"):
                leaves[(instance, pin)] = (net, len(pins) - 1, bool(ties))
    for name, row in listed.items():
        state = row.get("state")
        expected = "tie" if row["type"].startswith("sg13g2_tie") else "used" if name in untied else "free"
        if state != expected:
            problems.append(f"{name} is listed {state}, and is {expected} in the layout")

    # Every free spare flop has room for one more load on its clock leaf and
    # on its reset net, under the kit's fanout limit
    flops = 0
    for name, row in listed.items():
        if ((name, "CLK") not in leaves and (name, "RESET_B") not in leaves) or row.get("state") != "free":
            continue
        flops += 1
        for pin in ("CLK", "RESET_B"):
            if (name, pin) not in leaves:
                problems.append(f"{name}/{pin} is open")
                continue
            net, loads, tied = leaves[(name, pin)]
            if tied:
                problems.append(f"{name}/{pin} is still on a tie net")
            elif loads > FANOUT_LIMIT - 1:
                problems.append(f"{name}/{pin} is on {net} with {loads} loads")
    kinds = {}
    for row in rows:
        kinds[row["type"]] = kinds.get(row["type"], 0) + 1
    used = sum(1 for row in rows if row.get("state") == "used")
    figure = (f"{len(rows)} spares ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
              f"{used} used, {tied_inputs} gate inputs on tie nets, "
              f"{flops} free flops checked for room on their clock and reset nets")
    if problems:
        figure += f", {len(problems)} problems: {'; '.join(problems[:3])}"
    return result(view, figure, bool(rows) and not problems)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("timing", help="read-back slack against sign-off's")
    command.add_argument("--level", required=True)
    command.add_argument("--mode", required=True)
    command.add_argument("--corner", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("--layout", required=True, help="the layout file that sign-off must have judged")
    command.add_argument("--tolerance", type=float, required=True, help="ps")
    command.set_defaults(run=timing)

    command = commands.add_parser("arcs", help="Liberty arcs against the routed level")
    command.add_argument("--cell", default="ec_partition")
    command.add_argument("--corner", required=True)
    command.add_argument("--liberty", required=True)
    command.add_argument("--arcs", required=True)
    command.add_argument("--clock", default="core_clk", help="where the routed figures name no clock")
    command.add_argument("--load", type=float, default=0.020, help="pF on every output")
    command.add_argument("--tolerance", type=float, required=True, help="ps")
    command.add_argument("--pessimism", type=float, help="ps that a pessimistic arc may differ by; default the tolerance")
    command.set_defaults(run=arcs)

    command = commands.add_parser("lef", help="LEF pins and size against the layout")
    command.add_argument("--lef", required=True)
    command.add_argument("--macro", required=True)
    command.add_argument("--layout", required=True, help="the DEF that the LEF abstracts")
    command.add_argument("--supplies", nargs="*", default=["VDD", "VSS"])
    command.set_defaults(run=lef)

    command = commands.add_parser("supply", help="netlist with supply pins against the layout")
    command.add_argument("--level", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--layout", required=True)
    command.set_defaults(run=supply)

    command = commands.add_parser("liberty", help="a Liberty view parses and has arcs")
    command.add_argument("--cell", required=True)
    command.add_argument("--corner", required=True)
    command.add_argument("--liberty", required=True)
    command.set_defaults(run=liberty)

    command = commands.add_parser("signed", help="a file is the one that sign-off judged")
    command.add_argument("--view", required=True)
    command.add_argument("--file", required=True)
    command.add_argument("--source", required=True, help="the path as sign-off's report names it")
    command.add_argument("--report", required=True)
    command.set_defaults(run=signed)

    command = commands.add_parser("picture", help="a PNG that can be read")
    command.add_argument("--view", required=True)
    command.add_argument("--file", required=True)
    command.set_defaults(run=picture)

    command = commands.add_parser("spares", help="spare-cell view against the layout")
    command.add_argument("--level", required=True)
    command.add_argument("--spares", required=True)
    command.add_argument("--layout", required=True)
    command.set_defaults(run=spares)

    command = commands.add_parser("fill", help="a GDS holds the fill that its level's fill stage made")
    command.add_argument("--view", required=True)
    command.add_argument("--gds", required=True)
    command.add_argument("--cell", required=True)
    command.add_argument("--fill", required=True, help="the fill stage's GDS of fill shapes alone")
    command.set_defaults(run=fill)

    command = commands.add_parser("change", help="a level's port arcs and clock arrivals before and after")
    command.add_argument("--level", required=True)
    command.add_argument("--corner", required=True)
    command.add_argument("--before-arcs", required=True)
    command.add_argument("--after-arcs", required=True)
    command.add_argument("--before-clocks", required=True)
    command.add_argument("--after-clocks", required=True)
    command.add_argument("--clock", default="core_clk", help="where the routed figures name no clock")
    command.set_defaults(run=change)

    command = commands.add_parser("alike", help="two files equal but for small differences in their numbers")
    command.add_argument("--view", required=True)
    command.add_argument("--within", type=float, required=True)
    command.add_argument("first")
    command.add_argument("second")
    command.set_defaults(run=alike)

    command = commands.add_parser("same", help="two files byte for byte")
    command.add_argument("--view", required=True)
    command.add_argument("first")
    command.add_argument("second")
    command.set_defaults(run=same)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())

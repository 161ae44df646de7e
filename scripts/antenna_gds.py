#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tempfile
import time
import traceback
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
TECH_LEF = f"{PDK}/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef"
LAYER_PROPERTIES = f"{PDK}/sky130A/libs.tech/klayout/tech/sky130A.lyp"

# Each routing layer with the cut that lands on it from below.
STACK = [("li1", "licon1"), ("met1", "mcon"), ("met2", "via"), ("met3", "via2"), ("met4", "via3"),
         ("met5", "via4")]
ROUTING = [metal for metal, _ in STACK]
GRID = 50.0  # um, bucket of the placement index


class InputError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    with open(path) as stream:
        return stream.read()


def words_of(line):
    return line.split("#")[0].replace(";", " ; ").split()


def floats(words, path, line):
    try:
        return [float(word) for word in words]
    except ValueError:
        raise InputError(f"{path}: unparsed line '{line.strip()}'")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def def_section(text, name, path):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if match is None:
        raise InputError(f"{path}: no {name} section")
    return match.group(1)


def read_def(path):
    text = read_text(path)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if design is None or units is None:
        raise InputError(f"{path}: no DESIGN or UNITS")
    scale = int(units.group(1))

    components = {}
    placement = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for statement in def_section(text, "COMPONENTS", path).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"{path}: unparsed component '{statement.strip()[:80]}'")
        match = placement.search(statement)
        if match is not None:
            components[unescape(words[1])] = {"master": words[2], "x": int(match.group(1)) / scale,
                                              "y": int(match.group(2)) / scale, "orient": match.group(3)}

    nets = {}
    for statement in def_section(text, "NETS", path).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise InputError(f"{path}: unparsed net '{statement.strip()[:80]}'")
        connections = " ".join(words[2:words.index("+")] if "+" in words else words[2:])
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            nets[(unescape(instance), unescape(pin))] = unescape(words[1])
    return design.group(1), components, nets


# The table is extended past its last point along its last segment.
def limit_at(pwl, area):
    for (area0, ratio0), (area1, ratio1) in zip(pwl, pwl[1:]):
        if area <= area1:
            break
    if area <= area0:
        return ratio0
    return ratio0 + (ratio1 - ratio0) * (area - area0) / (area1 - area0)


# The extractor reports faults in an expression or a connection as warnings on stderr and
# goes on, so they are caught here and fail the check.
def checked(action, *arguments):
    with tempfile.TemporaryFile() as capture:
        sys.stderr.flush()
        saved = os.dup(2)
        os.dup2(capture.fileno(), 2)
        try:
            result = action(*arguments)
        finally:
            os.dup2(saved, 2)
            os.close(saved)
            capture.seek(0)
            messages = capture.read().decode(errors="replace").strip()
            if messages:
                print(messages, file=sys.stderr, flush=True)
    if messages:
        raise InputError(f"extractor: {messages.splitlines()[0]}")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="defs", action="append", required=True,
                        help="the top's DEF, and that of any macro whose gates are to be named")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--tech-lef", default=TECH_LEF)
    parser.add_argument("--layers", default=LAYER_PROPERTIES, help="KLayout layer properties of the kit")
    parser.add_argument("--pin-purpose", action="store_true",
                        help="merge the pin purpose of each metal into its drawing")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()
    started = time.time()
    if os.path.exists(options.out):
        os.remove(options.out)
    folder = os.path.dirname(os.path.abspath(options.out))
    if not os.path.isdir(folder):
        raise InputError(f"{folder}: no such folder for the report")

    # TECHNOLOGY
    technology = {}
    name = None
    for line in read_text(options.tech_lef).splitlines():
        words = words_of(line)
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            name = words[1]
            technology[name] = {}
        elif words[0] == "END" and words[1:] == [name]:
            name = None
        elif name in ROUTING and words[0] == "THICKNESS":
            technology[name]["thickness"] = floats(words[1:2], options.tech_lef, line)[0]
        elif name in ROUTING and words[0] == "ANTENNADIFFSIDEAREARATIO":
            pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line)
            if words[1] != "PWL" or len(pairs) < 2 or line.count("(") != len(pairs) + 1:
                raise InputError(f"{options.tech_lef}: unparsed line '{line.strip()}'")
            pwl = [tuple(floats(pair, options.tech_lef, line)) for pair in pairs]
            if [area for area, _ in pwl] != sorted(area for area, _ in pwl):
                raise InputError(f"{options.tech_lef}: diffusion areas out of order in '{line.strip()}'")
            technology[name]["pwl"] = pwl
    for metal in ROUTING:
        if set(technology.get(metal, {})) != {"thickness", "pwl"}:
            raise InputError(f"{options.tech_lef}: no THICKNESS or ANTENNADIFFSIDEAREARATIO PWL for {metal}")

    # LAYER NUMBERS
    if not os.path.isfile(options.layers):
        raise InputError(f"{options.layers}: no such file")
    layer_numbers = {}
    for properties in ElementTree.parse(options.layers).getroot().iter("properties"):
        name = (properties.findtext("name") or "").split(" - ")[0].strip()
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", properties.findtext("source") or "")
        if source and name:
            layer_numbers[name] = (int(source.group(1)), int(source.group(2)))
    needed = ["diff.drawing", "poly.drawing"] + [f"{cut}.drawing" for _, cut in STACK]
    needed += [f"{metal}.{purpose}" for metal in ROUTING for purpose in ("drawing", "pin")]
    unknown = [name for name in needed if name not in layer_numbers]
    if unknown:
        raise InputError(f"{options.layers}: no layer {', '.join(unknown)}")

    # CELL AND MACRO PINS
    # Only pin shapes on routing layers are kept. Pins drawn in a way that is not read
    # would leave gates unnamed, so they fail the run.
    macros = {}
    for path in options.lef:
        macro = pin = layer = section = None
        pending = []
        for line in read_text(path).splitlines():
            words = pending + words_of(line)
            pending = []
            if not words:
                continue
            key = words[0]
            if key in ("RECT", "POLYGON") and words[-1] != ";":
                pending = words
            elif section == "skip":
                section = None if words == ["END", skip_end] else section
            elif macro is None and key in ("PROPERTYDEFINITIONS", "UNITS", "SITE"):
                section, skip_end = "skip", words[1] if key == "SITE" else key
            elif key == "MACRO":
                macro = {"name": words[1], "size": None, "origin": (0.0, 0.0), "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif key == "SIZE":
                macro["size"] = tuple(floats([words[1], words[3]], path, line))
            elif key == "ORIGIN":
                macro["origin"] = tuple(floats(words[1:3], path, line))
            elif key == "PIN" and section is None:
                pin = words[1]
                macro["pins"][pin] = []
            elif key in ("PORT", "OBS"):
                section, layer = key, None
            elif key == "END" and len(words) == 1:
                section = None
            elif key == "END" and words[1] == pin:
                pin = None
            elif key == "END" and words[1] == macro["name"]:
                if macro["size"] is None:
                    raise InputError(f"{path}: macro {macro['name']} has no SIZE")
                macro = None
            elif section == "PORT" and key == "LAYER":
                layer = words[1]
                if layer not in technology:
                    raise InputError(f"{path}: layer {layer} is not in {options.tech_lef}")
            elif section == "PORT" and key in ("RECT", "POLYGON"):
                values = words[1:-1]
                if values[0] == "MASK":
                    values = values[2:]
                values = floats(values, path, line)
                if len(values) < 4 or len(values) % 2 or (key == "RECT" and len(values) != 4):
                    raise InputError(f"{path}: unparsed line '{line.strip()}'")
                if layer in ROUTING:
                    points = [db.DPoint(values[i], values[i + 1]) for i in range(0, len(values), 2)]
                    shape = db.DBox(points[0], points[1]) if key == "RECT" else db.DPolygon(points)
                    macro["pins"][pin].append((layer, shape))
            elif section == "PORT" and key in ("VIA", "PATH"):
                raise InputError(f"{path}: pin geometry that is not read '{line.strip()}'")

    # PLACEMENT AND CONNECTIONS
    designs = {}
    for path in options.defs:
        design, components, nets = read_def(path)
        if design != options.top and design not in macros:
            raise InputError(f"{path}: design {design} is neither {options.top} nor a LEF macro")
        missing = sorted({component["master"] for component in components.values()} - set(macros))
        if missing:
            raise InputError(f"{path}: no LEF for {', '.join(missing[:5])}")
        designs[design] = {"components": components, "nets": nets, "corners": {}, "grid": {}}
    if options.top not in designs:
        raise InputError(f"no DEF of {options.top}")

    # A subcircuit is matched to its component by master and lower left corner, which is
    # where DEF places the cell whatever its orientation.
    def footprint(component):
        width, height = macros[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.DBox(component["x"], component["y"], component["x"] + width, component["y"] + height)

    for design in designs.values():
        for instance, component in design["components"].items():
            box = footprint(component)
            design["corners"][(component["master"], round(box.left * 1000), round(box.bottom * 1000))] = instance
            for column in range(int(box.left // GRID), int(box.right // GRID) + 1):
                for row in range(int(box.bottom // GRID), int(box.top // GRID) + 1):
                    design["grid"].setdefault((column, row), []).append(instance)

    def instance_of(design, master, trans):
        width, height = macros[master]["size"]
        left, bottom = -macros[master]["origin"][0], -macros[master]["origin"][1]
        box = trans * db.DBox(left, bottom, left + width, bottom + height)
        key = (master, round(box.left * 1000), round(box.bottom * 1000))
        return design["corners"].get(key, f"{master}@{box.left:.3f},{box.bottom:.3f}")

    def instances_at(design, point):
        for instance in design["grid"].get((int(point.x // GRID), int(point.y // GRID)), []):
            if footprint(design["components"][instance]).contains(point):
                yield instance

    # LAYOUT
    if not os.path.isfile(options.gds):
        raise InputError(f"{options.gds}: no such file")
    layout = db.Layout()
    layout.read(options.gds)
    top = layout.cell(options.top)
    if top is None:
        raise InputError(f"{options.gds}: no cell {options.top}")
    dbu = layout.dbu
    print(f"inputs read in {time.time() - started:.0f} s", flush=True)

    rows = []
    layers_checked = 0
    for depth, (metal, _) in enumerate(STACK):
        layer_started = time.time()
        thickness = technology[metal]["thickness"]
        pwl = technology[metal]["pwl"]

        # CONNECTIVITY UP TO THIS METAL
        extractor = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
        extractor.threads = options.threads

        def region(name):
            index = layout.find_layer(*layer_numbers[name])
            if index is None:
                index = layout.layer(*layer_numbers[name])
            return extractor.make_layer(index, name.replace(".", "_"))

        diffusion = region("diff.drawing")
        poly = region("poly.drawing")
        gate = diffusion & poly
        source_drain = diffusion - poly
        extractor.register(gate, "gate")
        extractor.register(source_drain, "source_drain")
        levels = []
        for level_metal, cut in STACK[:depth + 1]:
            shapes = region(f"{level_metal}.drawing")

            # The pin purpose is not a mask layer, and block pins streamed from DEF reach past
            # the drawn metal, so it is added only on request.
            if options.pin_purpose:
                shapes = shapes + region(f"{level_metal}.pin")
                extractor.register(shapes, f"{level_metal}_with_pins")
            levels.append((region(f"{cut}.drawing"), shapes))
        if levels[-1][1].is_empty():
            print(f"{metal}: no shapes, not checked", flush=True)
            continue
        if gate.is_empty():
            raise InputError(f"{options.gds}: no gate shapes in {options.top}")

        # A metal without the cut below it stops the check, because a stream that lost its vias
        # would leave the upper metals floating and pass.
        if levels[-1][0].is_empty():
            raise InputError(f"{options.gds}: {metal} shapes but no {STACK[depth][1]} in {options.top}")

        for conductor in [gate, poly, source_drain] + [layer for pair in levels for layer in pair]:
            extractor.connect(conductor)
        extractor.connect(gate, poly)
        extractor.connect(poly, levels[0][0])
        extractor.connect(source_drain, levels[0][0])
        below = None
        for cut, shapes in levels:
            if below is not None:
                extractor.connect(below, cut)
            extractor.connect(cut, shapes)
            below = shapes
        checked(extractor.extract_netlist)
        extractor.check_extraction_errors()
        netlist = extractor.netlist()

        # CLUSTER FIGURES
        # Clusters within the lowest limit of the table are dropped inside the extractor,
        # which keeps the output small on the full top.
        lowest = min(ratio for _, ratio in pwl)
        expression = ("var side = perimeter(metal) * thickness; skip(side <= area * lowest); "
                      "put('gate', area); put('side', side); put('diff', area(diff)); "
                      "put('net', net.qname); put('cluster', net.cluster_id)")
        flagged = checked(extractor.evaluate_nets, gate, {"metal": levels[-1][1], "diff": source_drain},
                          expression, {"thickness": thickness, "lowest": lowest})
        clusters = {}
        for polygon in flagged.each():
            values = polygon.properties()
            cluster = clusters.setdefault((values["net"].split(":", 1)[0], values["cluster"]),
                                          dict(values, points=[]))
            cluster["points"].append(polygon.bbox().center().to_dtype(dbu))
        layers_checked += 1

        # GATE PINS AND NET NAMES
        touching = {}

        def pins_touching(master, net):
            key = (master, net.cluster_id)
            if key in touching:
                return touching[key]
            found = []
            for pin, shapes in macros[master]["pins"].items():
                for layer_name, shape in shapes:
                    if layer_name in ROUTING[:depth + 1]:
                        net_shapes = extractor.shapes_of_net(net, levels[ROUTING.index(layer_name)][1], True)
                        if not net_shapes.interacting(db.Region(shape.to_itype(dbu))).is_empty():
                            found.append(pin)
                            break
            touching[key] = found
            return found

        # Gates inside a macro whose DEF was given are named through that DEF.
        def describe(net, design, prefix):
            net_names = []
            gates = []
            for reference in net.each_subcircuit_pin():
                subcircuit = reference.subcircuit()
                master = subcircuit.circuit_ref().name
                if master not in macros:
                    continue
                inner = subcircuit.circuit_ref().net_for_pin(reference.pin().id())
                instance = instance_of(design, master, subcircuit.trans)
                pins = pins_touching(master, inner)
                net_names += [design["nets"][(instance, pin)] for pin in pins if (instance, pin) in design["nets"]]
                gate_shapes = extractor.shapes_of_net(inner, gate, True)
                if gate_shapes.is_empty():
                    continue
                if master in designs:
                    _, inner_gates = describe(inner, designs[master], f"{prefix}{instance}/")
                    gates += [(area, pin, subcircuit.trans * point) for area, pin, point in inner_gates]
                    continue
                point = subcircuit.trans * gate_shapes.bbox().center().to_dtype(dbu)
                for pin in pins or [inner.expanded_name()]:
                    gates.append((gate_shapes.area() * dbu * dbu, f"{prefix}{instance}/{pin}", point))
            return [prefix + name for name in net_names], sorted(gates, key=lambda entry: entry[:2])

        # The cluster nearest its limit among those that meet it is named as well, since
        # another measure of the same rule may read a few percent higher.
        over = 0
        nearest = None
        for (circuit_name, cluster_id), cluster in clusters.items():
            ratio = cluster["side"] / cluster["gate"]
            limit = limit_at(pwl, cluster["diff"])
            if ratio <= limit:
                if nearest is None or ratio / limit > nearest[0]:
                    nearest = (ratio / limit, circuit_name, cluster_id)
                continue
            over += 1
            net = netlist.circuit_by_name(circuit_name).net_by_cluster_id(cluster_id)
            if circuit_name == options.top:
                net_names, gates = describe(net, designs[options.top], "")
                name = net_names[0] if net_names else net.expanded_name()
                rows.append((metal, ratio, limit, cluster, name, gates or [(0, "-", cluster["points"][0])]))
                continue

            # A cluster that closes inside a macro or cell is reported once for every placed
            # instance that contains one of its gates.
            seen = set()
            for point in cluster["points"]:
                for instance in set(instances_at(designs[options.top], point)) - seen:
                    seen.add(instance)
                    master = designs[options.top]["components"][instance]["master"]
                    net_names, gates = [], []
                    if master == circuit_name and master in designs:
                        net_names, gates = describe(net, designs[master], f"{instance}/")
                    name = net_names[0] if net_names else f"{instance}/{circuit_name}:{net.expanded_name()}"
                    gates = [(area, pin, point) for area, pin, _ in gates] or [(0, name, point)]
                    rows.append((metal, ratio, limit, cluster, name, gates))
        worst = max((row for row in rows if row[0] == metal), key=lambda row: row[1] / row[2], default=None)
        worst = f" (worst {worst[1] / worst[2]:.3f} of the limit on {worst[4]})" if worst else ""
        if nearest is not None:
            share, circuit_name, cluster_id = nearest
            net = netlist.circuit_by_name(circuit_name).net_by_cluster_id(cluster_id)
            if circuit_name == options.top:
                net_names, _ = describe(net, designs[options.top], "")
                name = net_names[0] if net_names else net.expanded_name()
            else:
                name = f"{circuit_name}:{net.expanded_name()}"
            worst += f", nearest within it {share:.3f} of the limit on {name}"
        print(f"{metal}: {len(clusters)} clusters over a ratio of {lowest:g}, {over} over their limit{worst}, "
              f"{time.time() - layer_started:.0f} s", flush=True)

    if layers_checked == 0:
        raise InputError(f"{options.gds}: no layer could be checked")

    # REPORT
    rows.sort(key=lambda row: (-row[1] / row[2], row[4]))
    with open(options.out + ".new", "w") as stream:
        stream.write("layer\tratio\tlimit\tgate_area\tdiff_area\tside_area\tnet\tpin\tx\ty\tother_pins\n")
        for metal, ratio, limit, cluster, name, gates in rows:
            _, pin, point = gates[0]
            others = ",".join(entry[1] for entry in gates[1:])
            stream.write(f"{metal}\t{ratio:.1f}\t{limit:.1f}\t{cluster['gate']:.4f}\t{cluster['diff']:.4f}\t"
                         f"{cluster['side']:.2f}\t{name}\t{pin}\t{point.x:.3f}\t{point.y:.3f}\t{others}\n")
    os.replace(options.out + ".new", options.out)
    print(f"{len(rows)} violations on {len({row[4] for row in rows})} nets, "
          f"{time.time() - started:.0f} s, written to {options.out}")
    return 1 if rows else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(2)
    except Exception as error:
        traceback.print_exc()
        print(f"ERROR: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(2)

#!/usr/bin/env python3
import argparse
import collections
import glob
import json
import os
import re
import subprocess
import sys
import tempfile

# Static test inputs, held constant in functional mode, and the hit pins, which are launched
# on clk outside the chip and held to their input budget, so the gating check times them
ALLOWED_PORTS = {
    "scan_en": "held low by case analysis in functional mode, and every gate takes it on SCE anyway",
    "hit_valid": "synchronous to clk within its input budget, timed by the gating check at the strip gate",
}

SYNC_NAME = re.compile(r"sync_stage|(^|[./])u_\w*sync[./]")
PHYSICAL_CELLS = "t:*__fill_* t:*__tapvpwrvgnd_* t:*__decap_*"


class CannotRun(Exception):
    pass


def read_liberty(path, cells):
    group_re = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
    attr_re = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
    stack = []
    with open(path) as handle:
        for line in handle:
            opens = line.count("{")
            match = group_re.match(line)
            if match:
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append((kind, name))
                opens -= 1
                if kind == "cell":
                    cell = cells[name] = {"dir": {}, "clock": set(), "related": {}, "seq": {},
                                          "icg": {}, "memory": False}
                elif kind in ("ff", "latch"):
                    cell["seq"]["group"] = kind
                elif kind == "memory":
                    cell["memory"] = True
            elif ":" in line and stack:
                match = attr_re.match(line)
                if match:
                    key, value = match.groups()
                    kinds = [k for k, _ in stack]
                    pin = next((n for k, n in reversed(stack) if k in ("bus", "pin")
                                and "[" not in n), None)
                    if kinds[-1] in ("ff", "latch"):
                        cell["seq"][key] = value
                    elif key == "direction" and pin:
                        cell["dir"][pin] = value
                    elif key == "clock" and value == "true" and pin:
                        cell["clock"].add(pin)
                    elif key.startswith("clock_gate_") and pin:
                        cell["icg"][pin] = key
                    elif key == "related_pin" and kinds[-1] == "timing" and pin:
                        cell["related"][pin] = value
            stack.extend([("", "")] * opens)
            del stack[len(stack) - line.count("}"):]


def classify(cells):
    # Sequential pins come from the ff and latch groups, gate pins from the ICG attributes
    for name, cell in cells.items():
        pins = set(cell["dir"])
        seq = cell["seq"]
        words = lambda key: set(re.findall(r"[A-Za-z_]\w*", seq.get(key, ""))) & pins
        if seq:
            cell["kind"] = "seq"
            cell["clocks"] = words("clocked_on") | words("enable")
            cell["async"] = words("clear") | words("preset")
            cell["data"] = words("next_state") | words("data_in")
        elif cell["icg"]:
            cell["kind"] = "icg"
            cell["clocks"] = {p for p, k in cell["icg"].items() if k == "clock_gate_clock_pin"}
            cell["enables"] = {p for p, k in cell["icg"].items() if k == "clock_gate_enable_pin"}
        elif cell["memory"]:
            cell["kind"] = "macro"
        else:
            cell["kind"] = "comb"
        cell["inputs"] = [p for p, d in cell["dir"].items() if d == "input"]
        cell["outputs"] = {p for p, d in cell["dir"].items() if d == "output"}


def netlist_json(netlist, work, tag):
    if not os.path.isfile(netlist):
        raise CannotRun(f"missing netlist {netlist}")
    out = os.path.join(work, f"{tag}.json")
    log = os.path.join(work, f"{tag}.yosys.log")
    script = f"read_verilog -noautowire {netlist}; delete {PHYSICAL_CELLS}; write_json {out}"
    with open(log, "w") as handle:
        return subprocess.Popen(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT), out, log


class Design:
    def __init__(self, modules, top, cells):
        self.cells = cells
        self.parent = {}
        self.instances = {}
        self.ports = {}
        self.driver = {}
        self.const = set()
        self.next_bit = 0
        top_module = modules[top]
        bits = {}
        for port, info in top_module["ports"].items():
            for index, bit in enumerate(info["bits"]):
                net = self.map_bit(bits, bit)
                if info["direction"] == "input":
                    label = port if len(info["bits"]) == 1 else f"{port}[{index}]"
                    self.ports[net] = (port, label)
        self.flatten(modules, top_module, "", bits)
        self.resolve()

    def map_bit(self, bits, bit):
        if isinstance(bit, str):
            return bit
        if bit not in bits:
            bits[bit] = self.next_bit
            self.parent[self.next_bit] = self.next_bit
            self.next_bit += 1
        return bits[bit]

    def find(self, net):
        if isinstance(net, str):
            return net
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def union(self, a, b):
        if isinstance(a, str) or isinstance(b, str):
            if not isinstance(b, str):
                self.const.add(b)
            if not isinstance(a, str):
                self.const.add(a)
            return
        self.parent[self.find(a)] = self.find(b)

    def flatten(self, modules, module, prefix, bits):
        for name, instance in module["cells"].items():
            path = prefix + name.lstrip("\\")
            kind = instance["type"]
            if kind in modules:
                child = modules[kind]
                child_bits = {}
                for port, info in child["ports"].items():
                    outer = instance["connections"].get(port, [])
                    for index, bit in enumerate(info["bits"]):
                        inner = self.map_bit(child_bits, bit)
                        if index < len(outer):
                            self.union(inner, self.map_bit(bits, outer[index]))
                self.flatten(modules, child, path + "/", child_bits)
                continue
            cell = self.cells.get(kind)
            if cell is None:
                raise CannotRun(f"unknown cell {kind} ({path}); give the netlist of that module")
            pins = {}
            for pin, connected in instance["connections"].items():
                if pin not in cell["dir"]:
                    raise CannotRun(f"{kind} has no pin {pin} ({path})")
                pins[pin] = [self.map_bit(bits, bit) for bit in connected]
            self.instances[path] = (kind, pins)

    def resolve(self):
        tied = {self.find(net) for net in self.const}
        for path, (kind, pins) in self.instances.items():
            for pin, nets in pins.items():
                pins[pin] = ["0" if self.find(n) in tied else self.find(n) for n in nets]
                if pin in self.cells[kind]["outputs"]:
                    for net in pins[pin]:
                        if not isinstance(net, str):
                            if net in self.driver:
                                raise CannotRun(f"net driven by both {self.driver[net][0]} and {path}")
                            self.driver[net] = (path, pin)
        self.ports = {self.find(net): label for net, label in self.ports.items()}
        for net, (port, label) in self.ports.items():
            if net in self.driver:
                raise CannotRun(f"input port {label} is also driven by {self.driver[net][0]}")

    def pin_nets(self, path, pins):
        return [n for p in pins for n in self.instances[path][1].get(p, [])]

    def cell(self, path):
        return self.cells[self.instances[path][0]]

    def tied(self, net):
        if isinstance(net, str):
            return True
        source = self.driver.get(net)
        return source is not None and not self.cell(source[0])["inputs"]

    def is_buffer(self, path):
        cell = self.cell(path)
        return cell["kind"] == "comb" and len(cell["inputs"]) == 1 and len(cell["outputs"]) == 1


class Checker:
    def __init__(self, design):
        self.design = design
        self.roots = {}
        self.async_memo = {}

    # CLOCK ROOTS
    def root(self, net):
        if net in self.roots:
            return self.roots[net]
        self.roots[net] = "loop"
        design = self.design
        source = design.driver.get(net)
        if design.tied(net):
            result = "tied"
        elif net in design.ports:
            result = design.ports[net][1]
        elif source is None:
            result = "undriven"
        else:
            path, pin = source
            cell = design.cell(path)
            if cell["kind"] == "icg":
                result = self.clock_of(path)
            elif cell["kind"] == "comb":
                found = {self.root(n) for n in design.pin_nets(path, cell["inputs"])} - {"tied"}
                result = "+".join(sorted(found)) or "tied"
            else:
                result = f"register {path}"
        self.roots[net] = result
        return result

    def clock_of(self, path, pin=None):
        cell = self.design.cell(path)
        if cell["kind"] == "macro":
            clocks = {cell["related"].get(pin)} if pin in cell["related"] else cell["clock"]
        else:
            clocks = cell["clocks"]
        found = {self.root(n) for n in self.design.pin_nets(path, sorted(clocks))}
        return "+".join(sorted(found)) or "none"

    def clock_ports(self):
        ports = set()
        for path in self.design.instances:
            cell = self.design.cell(path)
            if cell["kind"] in ("seq", "icg"):
                ports.add(self.clock_of(path))
            elif cell["kind"] == "macro":
                ports.update(self.clock_of(path, pin) for pin in cell["related"])
        return ports & {label for _, label in self.design.ports.values()}

    # SYNCHRONIZERS
    def sync_last_stage(self, path):
        # Synthesis names a last stage after the net it drives (u_config.req_seen_reg), so it
        # is found from its first stage: a flop named sync_stage, or inside a u_*sync instance,
        # that feeds its data pin through buffers only and shares its clock root.
        design = self.design
        cell = design.cell(path)
        if cell["kind"] != "seq":
            return False
        for net in design.pin_nets(path, sorted(cell["data"])):
            source = design.driver.get(net)
            while source and design.is_buffer(source[0]):
                source = design.driver.get(design.pin_nets(source[0], design.cell(source[0])["inputs"])[0])
            if not source or not SYNC_NAME.search(source[0]) or design.cell(source[0])["kind"] != "seq":
                continue
            if self.clock_of(source[0]) == self.clock_of(path):
                return True
        return False

    # ASYNCHRONOUS PINS
    def async_nets(self, path):
        cell = self.design.cell(path)
        if cell["kind"] != "seq":
            return []
        return [n for n in self.design.pin_nets(path, sorted(cell["async"])) if not self.design.tied(n)]

    def async_sources(self, path):
        # Ultimate sources behind a register's clear and set, through further async pins
        if path in self.async_memo:
            return self.async_memo[path]
        design = self.design
        sources, via, allowed = set(), [], set()
        queue = collections.deque(self.async_nets(path))
        seen = set(queue)
        while queue:
            net = queue.popleft()
            source = design.driver.get(net)
            if design.tied(net):
                continue
            if net in design.ports:
                label = design.ports[net][1]
                if design.ports[net][0] in ALLOWED_PORTS:
                    allowed.add(label)
                else:
                    sources.add((label, None))
                continue
            if source is None:
                sources.add((f"undriven net {net}", None))
                continue
            upstream = design.cell(source[0])
            if upstream["kind"] == "comb":
                following = design.pin_nets(source[0], upstream["inputs"])
            elif self.async_nets(source[0]):
                via.append(source[0])
                following = self.async_nets(source[0])
            else:
                sources.add((source[0], self.clock_of(source[0], source[1])))
                following = []
            for nxt in following:
                if nxt not in seen:
                    seen.add(nxt)
                    queue.append(nxt)
        self.async_memo[path] = (sources, via, allowed)
        return self.async_memo[path]

    # ENABLE CONES
    def trace(self, gate, clock_ports):
        design = self.design
        cell = design.cell(gate)
        gate_root = self.clock_of(gate)
        start = design.pin_nets(gate, sorted(cell["enables"]))
        parent = {net: None for net in start}
        queue = collections.deque(start)
        findings, allowed = [], []

        def chain(net, first):
            names = [first]
            while parent[net] is not None:
                net, path = parent[net]
                if not design.is_buffer(path):
                    names.append(path)
            names.append(gate)
            if len(names) > 6:
                names = names[:2] + ["..."] + names[-3:]
            return " > ".join(names)

        while queue:
            net = queue.popleft()
            if design.tied(net):
                continue
            if net in design.ports:
                port, label = design.ports[net]
                if port in ALLOWED_PORTS:
                    allowed.append((label, ALLOWED_PORTS[port], chain(net, label)))
                else:
                    kind = "clock-port" if label in clock_ports else "port"
                    findings.append((kind, label, "", chain(net, label)))
                continue
            source = design.driver.get(net)
            if source is None:
                findings.append(("undriven", f"net {net}", "", chain(net, "undriven")))
                continue
            path, pin = source
            upstream = design.cell(path)
            if upstream["kind"] == "comb":
                for nxt in design.pin_nets(path, upstream["inputs"]):
                    if nxt not in parent:
                        parent[nxt] = (net, path)
                        queue.append(nxt)
                continue
            if upstream["kind"] == "icg":
                findings.append(("gated-clock", path, "", chain(net, path)))
                continue
            root = self.clock_of(path, pin)
            if root != gate_root:
                if self.sync_last_stage(path):
                    allowed.append((path, "last stage of a two-flop synchronizer", chain(net, path)))
                else:
                    findings.append(("domain", path, root, chain(net, path)))
            if self.async_nets(path):
                # Even a clear from a register of the gate's own clock is a finding: the timer
                # does not time paths through clear and set arcs, so nothing holds its change
                # to just after an edge.
                sources, via, async_allowed = self.async_sources(path)
                if sources:
                    text = "from " + ", ".join(f"{name} ({root})" if root else name for name, root in sorted(sources))
                    if via:
                        text += " via " + ", ".join(via)
                    findings.append(("async", path, text, chain(net, path)))
                for label in sorted(async_allowed):
                    allowed.append((label, ALLOWED_PORTS[label.split("[")[0]], f"{label} > clear of {path}"))
        return gate_root, findings, allowed


def group_name(path):
    # Register bits of one RTL signal share a line
    match = re.match(r"(.*?)(_reg)?\[(\d+)\](_reg)?$", path)
    if match:
        return match.group(1), match.group(3)
    return re.sub(r"_reg$", "", path), None


def report(checker, gates, clock_ports):
    counts = collections.Counter()
    flagged = 0
    for gate in gates:
        gate_root, findings, allowed = checker.trace(gate, clock_ports)
        grouped = collections.OrderedDict()
        for kind, source, detail, path_text in findings:
            signal, bit = group_name(source)
            entry = grouped.setdefault((kind, signal, detail), [[], path_text])
            if bit is not None:
                entry[0].append(int(bit))
        for (kind, signal, detail), (bits, path_text) in grouped.items():
            name = signal + (f"[{','.join(str(b) for b in sorted(set(bits)))}]" if bits else "")
            print(f"FINDING {gate} ({gate_root}) {kind} {name} {detail} : {path_text}".replace("  ", " "))
            counts[kind] += 1
        flagged += bool(grouped)
        paths = collections.OrderedDict()
        for source, reason, path_text in allowed:
            paths.setdefault((source, reason), []).append(path_text)
        for (source, reason), texts in paths.items():
            more = f" and {len(set(texts)) - 1} more paths" if len(set(texts)) > 1 else ""
            print(f"allowed {gate} {source} : {texts[0]}{more} ({reason})")
    total = sum(counts.values())
    kinds = ", ".join(f"{k} {n}" for k, n in sorted(counts.items())) or "none"
    print(f"SUMMARY gates {len(gates)}, gates with findings {flagged}, findings {total} ({kinds})")
    return 1 if total else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="gate-level netlist of the top")
    parser.add_argument("--bank", action="append", default=[], help="netlist of a hardened module")
    parser.add_argument("--top-module", help="default: the module that no other instantiates")
    parser.add_argument("--work", help="folder for the JSON netlists and yosys logs")
    pdk = os.environ.get("PDK_ROOT", "")
    parser.add_argument("--liberty", default=f"{pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib")
    parser.add_argument("--sram-liberty", default=f"{pdk}/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*_TT_1p8V_25C.lib")
    args = parser.parse_args()

    work = args.work or tempfile.mkdtemp(prefix="gate_enable_")
    os.makedirs(work, exist_ok=True)
    jobs = [netlist_json(args.top, work, "top")]
    jobs += [netlist_json(n, work, f"module{i}") for i, n in enumerate(args.bank)]

    cells = {}
    libraries = [args.liberty] + sorted(glob.glob(args.sram_liberty))
    if not os.path.isfile(args.liberty) or len(libraries) < 2:
        raise CannotRun(f"missing Liberty {args.liberty} or {args.sram_liberty}")
    for library in libraries:
        read_liberty(library, cells)
    classify(cells)

    modules = {}
    for process, out, log in jobs:
        if process.wait() != 0:
            raise CannotRun(f"yosys failed, see {log}")
        with open(out) as handle:
            loaded = json.load(handle)["modules"]
        for name, module in loaded.items():
            if "blackbox" in module.get("attributes", {}):
                continue
            modules.setdefault(name, module)
    used = {c["type"] for m in modules.values() for c in m["cells"].values()}
    tops = [args.top_module] if args.top_module else [m for m in modules if m not in used]
    if len(tops) != 1 or tops[0] not in modules:
        raise CannotRun(f"cannot tell the top module among {sorted(modules)}")

    design = Design(modules, tops[0], cells)
    checker = Checker(design)
    gates = sorted(p for p in design.instances if design.cell(p)["kind"] == "icg")
    if not gates:
        raise CannotRun("no clock gate found")
    clock_ports = checker.clock_ports()
    print(f"netlist {' '.join([args.top] + args.bank)}: {len(design.instances)} cells, "
          f"clock roots {', '.join(sorted(clock_ports))}")
    return report(checker, gates, clock_ports)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"ERROR gate-enable check cannot run: {type(error).__name__}: {error}")
        sys.exit(2)

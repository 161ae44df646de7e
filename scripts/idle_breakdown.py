#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SCOPE = "power_activity/bench/dut"
ROOT_SEGMENTS = ["pin buffer", "bank star balance", "bank star root", "register root"]


def read_rows(path):
    rows = []
    header = None
    for line in path.read_text().splitlines():
        if line.startswith("# "):
            header = line[2:].split("\t")
            continue
        rows.append(dict(zip(header, line.split("\t"))))
    if not rows:
        sys.exit(f"FAIL  {path}: no rows")
    return rows


def mw(value):
    return f"{1000 * value:7.3f}"


def segment_order(segment):
    ring = segment.startswith("ring")
    order = ["pin buffer", "bank star balance", "bank star root", "register root", "builder padding",
             "gate tree", "register tree", "branch stages", "long-net buffers", "ECO long-net buffers",
             "ECO leaf buffers", "ECO port balance", "clock gates", "below gates", "builder level"]
    name = segment.removeprefix("ring ")
    rank = next((index for index, prefix in enumerate(order) if name.startswith(prefix)), len(order))
    level = re.search(r"(\d+)$", name)
    return (ring, rank, int(level.group(1)) if level else 0)


def segment_table(cells):
    sums = {}
    for cell in cells:
        row = sums.setdefault(cell["segment"], [0, 0.0, 0.0, 0, 0, set()])
        row[0] += 1
        row[1] += float(cell["internal_w"])
        row[2] += float(cell["switching_w"])
        row[3] += int(cell["flop_loads"])
        row[4] += int(cell["sram_loads"])
        row[5].add(int(cell["depth"]))
    lines = [f"{'segment':26} {'cells':>5} {'depth':>5} {'internal':>8} {'switch.':>8} {'sum':>8} {'flops':>6}"
             f" {'sram':>5}"]
    total = [0, 0.0, 0.0]
    for segment in sorted(sums, key=segment_order):
        count, internal, switching, flops, srams, depths = sums[segment]
        depth = f"{min(depths)}" if len(depths) == 1 else f"{min(depths)}-{max(depths)}"
        lines.append(f"{segment:26} {count:5} {depth:>5} {mw(internal)}  {mw(switching)}  {mw(internal + switching)}"
                     f" {flops:6} {srams:5}")
        total = [total[0] + count, total[1] + internal, total[2] + switching]
    lines.append(f"{'all':26} {total[0]:5} {'':5} {mw(total[1])}  {mw(total[2])}  {mw(total[1] + total[2])}")
    return lines, sums


# Nets that drive a flop or an SRAM clock pin directly, with the switching of the net and the
# internal power of its driver.
def net_table(cells):
    groups = {}
    for cell in cells:
        flops = int(cell["flop_loads"])
        srams = int(cell["sram_loads"])
        if not flops and not srams:
            continue
        kinds = []
        if flops:
            tree = "ring_clk" if cell["clock"] == "ring_clk" else ("clk below gates" if cell["gate"] else "clk free")
            kinds.append(f"leaf nets, {tree}")
        if srams:
            kinds.append("SRAM clock nets")
        for kind in kinds:
            row = groups.setdefault(kind, [0, 0, 0, 0.0, 0.0])
            row[0] += 1
            row[1] += flops
            row[2] += srams
            row[3] += float(cell["switching_w"])
            row[4] += float(cell["internal_w"])
    lines = [f"{'nets':26} {'count':>5} {'flops':>6} {'sram':>5} {'switch.':>8} {'driver int.':>11}"]
    for kind in sorted(groups):
        count, flops, srams, switching, internal = groups[kind]
        lines.append(f"{kind:26} {count:5} {flops:6} {srams:5} {mw(switching)}  {mw(internal):>11}")
    return lines


def flop_table(flops):
    groups = {}
    for flop in flops:
        kind = "ring_clk" if flop["clock"] == "ring_clk" else ("clk gated" if flop["gate"] else "clk free")
        row = groups.setdefault(kind, [0, 0.0, 0.0, 0.0, 0.0])
        row[0] += 1
        row[1] += float(flop["internal_w"])
        row[2] += float(flop["switching_w"])
        row[3] += float(flop["clock_toggles"])
        row[4] += float(flop["q_toggles"])
    lines = [f"{'flops':12} {'count':>5} {'internal':>8} {'switch.':>8} {'sum':>8} {'clock tog.':>10} {'Q tog.':>7}"]
    for kind in ("clk free", "clk gated", "ring_clk"):
        count, internal, switching, clock, data = groups[kind]
        lines.append(f"{kind:12} {count:5} {mw(internal)}  {mw(switching)}  {mw(internal + switching)}"
                     f" {clock / count:10.3f} {data / count:7.4f}")
    return lines, groups


def bank_table(nets, count):
    ranked = sorted(nets, key=lambda net: -(float(net["internal_w"]) + float(net["switching_w"])))
    total = sum(float(net["internal_w"]) + float(net["switching_w"]) + float(net["leakage_w"]) for net in nets)
    lines = [f"{'net':22} {'driver':26} {'fanout':>6} {'toggles':>7} {'duty':>5} {'uW':>6}"]
    for net in ranked[:count]:
        name = net["net"].split("/", 1)[1]
        driver = f"{net['master'].removeprefix('sky130_fd_sc_hd__')} {net['driver'].split('/', 1)[1]}"
        power = 1e6 * (float(net["internal_w"]) + float(net["switching_w"]))
        lines.append(f"{name:22} {driver:26} {net['fanout']:>6} {float(net['toggles']):7.3f}"
                     f" {float(net['duty']):5.3f} {power:6.1f}")
    top = sum(float(net["internal_w"]) + float(net["switching_w"]) for net in ranked[:count])
    lines.append(f"first {count}: {mw(top)} mW of {mw(total)} mW in the group")
    every_cycle = [net for net in nets if float(net["toggles"]) >= 0.99]
    every_cycle_power = sum(float(net["internal_w"]) + float(net["switching_w"]) for net in every_cycle)
    lines.append(f"toggling once a cycle or more: {len(every_cycle)} nets, {mw(every_cycle_power)} mW")
    return lines


def measure(options, out):
    environment = dict(os.environ, CORNER="tt_025C_1v80", OUT=str(out), RUN="idle", BANK=options.bank,
                       ACTIVITY=options.activity, SCOPE=SCOPE, TOP_NETLIST=options.top_netlist,
                       BANK_NETLIST=options.bank_netlist, TOP_SPEF=options.spef.format(level="kempten_am"),
                       BANK_SPEF=options.spef.format(level="am_bank"))
    script = Path(__file__).resolve().parent / "idle_breakdown.tcl"
    with open(out / "idle_breakdown.log", "w") as stream:
        result = subprocess.run(["sta", "-no_splash", "-threads", str(options.threads), "-exit", str(script)],
                                stdout=stream, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0:
        sys.exit(f"FAIL  sta session failed, see {out}/idle_breakdown.log")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--activity", required=True, help="SAIF of the idle window")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--bank-netlist", required=True)
    parser.add_argument("--spef", required=True, help="pattern with {level}")
    parser.add_argument("--bank", default="u_bank0")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    measure(options, out)

    cells = read_rows(out / "clock_cells_idle.tsv")
    flops = read_rows(out / "flops_idle.tsv")
    lines, segments = segment_table(cells)
    print("Top clock cells by segment, idle (mW, tt)\n")
    print("\n".join(lines))
    print("\nClock nets that reach a flop or SRAM clock pin (mW)\n")
    print("\n".join(net_table(cells)))
    flop_lines, flop_groups = flop_table(flops)
    print("\nTop flops by clock (mW)\n")
    print("\n".join(flop_lines))

    # The most that a gate at the register root can take away: every clk cell below the root and
    # the internal power of the clk flops, as if the gate stayed closed for the whole window.
    below_root = sum(float(cell["internal_w"]) + float(cell["switching_w"]) for cell in cells
                     if cell["clock"] == "clk" and cell["segment"] not in ROOT_SEGMENTS)
    flop_internal = sum(flop_groups[kind][1] for kind in ("clk free", "clk gated"))
    print(f"\nBelow the register root: clock cells {mw(below_root)} mW, clk flops' internal {mw(flop_internal)} mW,"
          f" together {mw(below_root + flop_internal)} mW")

    print(f"\n{options.bank} combinational nets by idle power\n")
    print("\n".join(bank_table(read_rows(out / "bank_nets_idle.tsv"), 20)))
    print("\nWhere they come from and what they reach\n")
    for cone in read_rows(out / "bank_cones_idle.tsv"):
        print(f"{cone['driver']}: from {cone['sources']}\n    to {cone['endpoints']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

RUNS = ["idle", "workload"]
LIMIT = 0.15
STANDARD_CELL_GROUPS = ["Sequential", "Combinational", "Clock"]
SCOPE = "power_activity/bench/dut"
LEVELS = ["top", "u_bank0", "u_bank1", "u_bank2", "u_bank3"]
SEGMENTS = ["trunk", "padding", "gate", "below_gate"]
SIMULATED = {"saif", "constant"}

# A gate's output may toggle this share of the clock's cycles more than its enable allows, for
# the pulses cut by the ends of the window.
RATE_TOLERANCE = 0.01

# report_power prints its groups to three digits, so the sum of the cells is held to 1%.
SUM_TOLERANCE = 0.01


class CheckError(Exception):
    pass


def window(log, run):
    text = log.read_text()
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL$", text, re.M):
        raise CheckError(f"{log} does not end in BENCH PASS, so its window is not trusted")
    times = {}
    for edge in ("start", "end"):
        found = re.findall(rf"^FIGURE {run}_{edge}_ns (\S+)$", text, re.M)
        if len(found) != 1:
            raise CheckError(f"{log}: expected one FIGURE {run}_{edge}_ns")
        times[edge] = float(found[0])
    return times["start"], times["end"]


# Verilator counts toggles from $dumpvars on, but gives the whole run from time zero as the
# duration and as time spent at 0. The duration is set to the window, or every activity would
# be diluted by the run's lead-in, by a different factor in each run. The bench's packages
# come out as top-level instances beside the wrapper, which read_saif refuses (error 169), so
# only the wrapper's instance is kept.
def restrict_to_window(path, start_ns, end_ns):
    lines = path.read_text().split("\n")
    kept = []
    skipping = False
    root = SCOPE.split("/")[0]
    for line in lines:
        match = re.match(r"^ \(INSTANCE (\S+)$", line)
        if match:
            skipping = match.group(1) != root
        if not skipping:
            kept.append(line)
        elif line == " )":
            skipping = False
    text = "\n".join(kept)
    per_ns, duration = saif_duration(path, text)
    if abs(int(duration.group(1)) - end_ns * per_ns) > per_ns:
        raise CheckError(f"{path}: duration {duration.group(1)} does not end at {end_ns} ns")
    window = round((end_ns - start_ns) * per_ns)
    path.write_text(text[:duration.start(1)] + str(window) + text[duration.end(1):])


def saif_duration(path, text):
    scale = {"1ps": 1e3, "1ns": 1.0, "1fs": 1e6}
    unit = re.search(r"^\(TIMESCALE (\S+)\)$", text, re.M)
    duration = re.search(r"^\(DURATION (\d+)\)$", text, re.M)
    if not unit or unit.group(1) not in scale or not duration:
        raise CheckError(f"{path}: no TIMESCALE or DURATION that this script knows")
    return scale[unit.group(1)], duration


# A SAIF file from an earlier run must already be cut to the bench's window.
def check_window(path, start_ns, end_ns):
    with open(path) as stream:
        head = "".join(stream.readline() for _ in range(20))
    per_ns, duration = saif_duration(path, head)
    if abs(int(duration.group(1)) - (end_ns - start_ns) * per_ns) > per_ns:
        raise CheckError(f"{path}: duration {duration.group(1)} is not the window of {end_ns - start_ns} ns")


def annotated_share(path):
    counts = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^\s*(\w+)\s+(\d+)\s*$", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    if "saif" not in counts:
        raise CheckError(f"{path}: no pin took its activity from the simulation")
    total = sum(counts.values())
    return counts["saif"] / total


def report_groups(path):
    groups = json.loads(path.read_text())
    missing = [group for group in STANDARD_CELL_GROUPS + ["Macro"] if group not in groups]
    if missing:
        raise CheckError(f"{path}: no group {', '.join(missing)}")
    return {group.lower(): groups[group]["total"] for group in STANDARD_CELL_GROUPS + ["Macro"]}


def read_rows(path, width):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != width:
            raise CheckError(f"{path}:{number}: unparsed line")
        rows.append(fields)
    if not rows:
        raise CheckError(f"{path}: no rows")
    return rows


# {(level, group, segment): (cells, watts)}
def read_breakdown(path):
    cells = {}
    for level, group, segment, count, *watts in read_rows(path, 8):
        cells[(level, group, segment)] = (int(count), float(watts[3]))
    return cells


def check_breakdown(run, cells, groups, failures):
    for group, reported in groups.items():
        summed = sum(watts for (_, kind, _), (_, watts) in cells.items() if kind == group)
        if abs(summed - reported) > SUM_TOLERANCE * abs(reported) + 1e-6:
            failures.append(f"the cells of group {group} add up to {1000 * summed:.3f} mW in the {run} run,"
                            f" report_power gives {1000 * reported:.3f} mW")


# Each gate's output must toggle no faster than its enables allow, no faster than its input clock,
# and no clock net below it faster than the gate. Rates count against the root clock's full rate
# (two edges a period): a gate behind another gate, such as a bank's local gate behind its core
# gate, sees its input clock only while the gate above is open, and its enable's duty counts over
# the whole run. A gate whose activity did not all come from the simulation fails, since its rate
# can't be judged.
def check_gates(run, path, failures):
    gates = []
    for (gate, level, clock, gated, _, gated_origin, enable, enable_origin, below, below_origin,
         root) in read_rows(path, 11):
        if not clock or float(clock) <= 0 or not root or float(root) <= 0:
            failures.append(f"{gate} has no clock activity in the {run} run")
            continue
        rate = float(gated) / float(root)
        below_rate = float(below) / float(root)
        allowed = min(1.0, float(enable))
        if float(gated) > float(clock) * (1 + RATE_TOLERANCE):
            failures.append(f"{gate} toggles faster than its input clock in the {run} run")
        origins = set(enable_origin.split(",")) | set(filter(None, below_origin.split(",")))
        if gated_origin != "saif" or not origins <= SIMULATED:
            failures.append(f"{gate}: activity from {', '.join(sorted({gated_origin} | origins))}"
                            f" in the {run} run, not all from the simulation")
        elif rate > allowed + RATE_TOLERANCE:
            failures.append(f"{gate} is annotated at {rate:.3f} of the root clock's rate in the {run} run,"
                            f" while its enables were high {allowed:.3f} of the time")
        elif below_rate > rate + RATE_TOLERANCE:
            failures.append(f"a clock net below {gate} toggles at {below_rate:.4f} of the root clock's rate in the"
                            f" {run} run, faster than the gate's {rate:.4f}")
        gates.append((level, gate, rate, float(enable), below_rate))
    if not gates:
        failures.append(f"{path}: no clock gate on the clock network")
    return gates


# Gates of one kind in a bank differ only in their index, so they are listed as one row.
def gate_rows(gates, level):
    grouped = {}
    for gate_level, gate, rate, enable, below in gates:
        if gate_level != level:
            continue
        name = re.sub(r"\[\d+\]", "[*]", gate[len(level) + 1:] if level != "top" else gate)
        grouped.setdefault(name, []).append((rate, enable, below))
    rows = []
    for name, members in sorted(grouped.items()):
        rates = [member[0] for member in members]
        enables = [member[1] for member in members]
        rows.append(f"{level:8} {name:46} {len(members):3} {min(rates):8.5f} {max(rates):8.5f}"
                    f" {min(enables):8.3f} {max(enables):8.3f} {max(member[2] for member in members):8.5f}")
    return rows


def mw(value):
    return f"{1000 * value:8.3f}"


def tables(breakdowns, gates, power):
    lines = ["Standard-cell power by level and group (mW, tt corner)", "",
             f"{'level':8} {'run':9} {'clock':>8} {'sequential':>10} {'combinational':>13} {'total':>8}"]
    for level in LEVELS + ["all"]:
        for run in RUNS:
            sums = {group: sum(watts for (cell_level, kind, _), (_, watts) in breakdowns[run].items()
                               if kind == group and level in (cell_level, "all"))
                    for group in ("clock", "sequential", "combinational")}
            lines.append(f"{level:8} {run:9} {mw(sums['clock'])} {mw(sums['sequential']):>10}"
                         f" {mw(sums['combinational']):>13} {mw(sum(sums.values()))}")
    lines += ["", f"Idle over workload: {power['idle'] / power['workload']:.3f}", "",
              "Clock network by segment (mW, cells)", "",
              f"{'level':8} {'segment':11} {'cells':>6} {'idle':>8} {'workload':>8}"]
    for level in LEVELS:
        for segment in SEGMENTS:
            found = {run: [value for (cell_level, _, cell_segment), value in breakdowns[run].items()
                           if cell_level == level and cell_segment == segment] for run in RUNS}
            count = sum(value[0] for value in found["idle"])
            if not count:
                continue
            lines.append(f"{level:8} {segment:11} {count:6} {mw(sum(value[1] for value in found['idle']))}"
                         f" {mw(sum(value[1] for value in found['workload']))}")
    lines += ["", "Gated clock nets in the idle window: the output's toggle rate as a share of the clock's,",
              "the share of the window in which the enables were high (the tool gives three digits), and",
              "the fastest clock net below the gate", "",
              f"{'level':8} {'gate':46} {'n':>3} {'rate min':>8} {'rate max':>8} {'en. min':>8} {'en. max':>8}"
              f" {'below':>8}"]
    for level in ("top", "u_bank0"):
        lines += gate_rows(gates["idle"], level)
    return "\n".join(lines) + "\n"


def simulate_and_measure(options, scripts, out):
    top_spef = options.spef.format(level="kempten_am")
    bank_spef = options.spef.format(level="am_bank")

    # INPUTS
    # Without the final netlist there is no gate-level activity, and the ratio is never estimated.
    needed = [options.top_netlist, options.bank_netlist, top_spef, bank_spef]
    needed += [Path(options.activity) / f"{run}.saif" for run in RUNS] if options.activity else [options.simulator]
    for path in needed:
        if not Path(path).is_file():
            raise CheckError(f"{path} is missing, so there is no gate-level activity from the final netlist")

    for run in RUNS:
        start, end = window(Path(options.bench_logs) / f"{run}.log", run)

        # ACTIVITY
        if options.activity:
            dump = Path(options.activity) / f"{run}.saif"
            check_window(dump, start, end)
        else:
            dump = out / f"{run}.saif"
            log = out / f"gates_{run}.log"
            command = [options.simulator, f"+test={run}", f"+dump={dump}", f"+from_ns={start}", f"+to_ns={end}"]
            with open(log, "w") as stream:
                result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
            if result.returncode != 0 or not dump.is_file():
                raise CheckError(f"gate-level {run} run failed, see {log}")
            if re.search(r"^ERROR ", log.read_text(), re.M):
                raise CheckError(f"gate-level {run} run reports errors inside its window, see {log}")
            restrict_to_window(dump, start, end)

        # POWER
        environment = dict(os.environ, CORNER="tt_025C_1v80", OUT=str(out), RUN=run, ACTIVITY=str(dump),
                           SCOPE=SCOPE, TOP_NETLIST=options.top_netlist, BANK_NETLIST=options.bank_netlist,
                           TOP_SPEF=top_spef, BANK_SPEF=bank_spef)
        with open(out / f"power_{run}.log", "w") as stream:
            result = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", str(scripts / "power_ratio.tcl")],
                                    stdout=stream, stderr=subprocess.STDOUT, env=environment)
        if result.returncode != 0:
            raise CheckError(f"power of the {run} run failed, see {out}/power_{run}.log")
    return 0


def judge(out):
    failures = []
    power = {}
    breakdowns = {}
    gates = {}
    for run in RUNS:
        share = annotated_share(out / f"annotation_{run}.txt")
        print(f"FIGURE power_{run}_annotated_pct {100 * share:.1f}")
        if share < 0.95:
            failures.append(f"only {100 * share:.1f}% of the pins have activity from the {run} run")
        groups = report_groups(out / f"power_{run}.json")
        power[run] = sum(groups[group.lower()] for group in STANDARD_CELL_GROUPS)
        print(f"FIGURE power_{run}_cells_mw {1000 * power[run]:.3f}")

        # BREAKDOWN
        breakdowns[run] = read_breakdown(out / f"breakdown_{run}.tsv")
        check_breakdown(run, breakdowns[run], groups, failures)
        for level in LEVELS:
            level_power = sum(watts for (cell_level, group, _), (_, watts) in breakdowns[run].items()
                              if cell_level == level and group != "macro")
            print(f"FIGURE power_{run}_{level}_mw {1000 * level_power:.3f}")
        for segment in SEGMENTS:
            segment_power = sum(watts for (_, _, cell_segment), (_, watts) in breakdowns[run].items()
                                if cell_segment == segment)
            print(f"FIGURE power_{run}_clock_{segment}_mw {1000 * segment_power:.3f}")

        # GATED CLOCK NETS
        gates[run] = check_gates(run, out / f"gated_{run}.tsv", failures)
        for level in LEVELS:
            rates = [rate for gate_level, _, rate, _, _ in gates[run] if gate_level == level]
            if rates:
                print(f"FIGURE gated_clock_rate_{run}_{level}_max {max(rates):.5f}")

    table = tables(breakdowns, gates, power)
    (out / "power_breakdown.txt").write_text(table)
    print(table, end="")

    ratio = power["idle"] / power["workload"]
    print(f"FIGURE idle_power_ratio {ratio:.3f}")
    if ratio > LIMIT:
        failures.append(f"idle over workload {ratio:.3f}, limit {LIMIT}")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        return 1
    print("power_ratio: passed")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", help="gate-level bench built with scripts/power_activity.sv")
    parser.add_argument("--activity", help="folder with idle.saif and workload.saif of an earlier run, cut to"
                                           " their windows, in place of the simulator")
    parser.add_argument("--bench-logs", required=True, help="folder with the RTL bench's idle.log and workload.log")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--bank-netlist", required=True)
    parser.add_argument("--spef", required=True, help="pattern with {level}")
    parser.add_argument("--out", required=True)
    parser.add_argument("step", choices=["run", "judge"],
                        help="simulate and run the power sessions, or judge the sessions already run")
    options = parser.parse_args()
    if not options.simulator and not options.activity:
        parser.error("--simulator or --activity is needed")
    scripts = Path(__file__).resolve().parent
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    if options.step == "run":
        return simulate_and_measure(options, scripts, out)
    return judge(out)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)

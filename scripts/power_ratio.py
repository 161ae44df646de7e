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
    scale = {"1ps": 1e3, "1ns": 1.0, "1fs": 1e6}
    unit = re.search(r"^\(TIMESCALE (\S+)\)$", text, re.M)
    duration = re.search(r"^\(DURATION (\d+)\)$", text, re.M)
    if not unit or unit.group(1) not in scale or not duration:
        raise CheckError(f"{path}: no TIMESCALE or DURATION that this script knows")
    per_ns = scale[unit.group(1)]
    if abs(int(duration.group(1)) - end_ns * per_ns) > per_ns:
        raise CheckError(f"{path}: duration {duration.group(1)} does not end at {end_ns} ns")
    window = round((end_ns - start_ns) * per_ns)
    path.write_text(text[:duration.start(1)] + str(window) + text[duration.end(1):])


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


def standard_cell_power(path):
    groups = json.loads(path.read_text())
    missing = [group for group in STANDARD_CELL_GROUPS + ["Macro"] if group not in groups]
    if missing:
        raise CheckError(f"{path}: no group {', '.join(missing)}")
    return sum(groups[group]["total"] for group in STANDARD_CELL_GROUPS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="gate-level bench built with scripts/power_activity.sv")
    parser.add_argument("--bench-logs", required=True, help="folder with the RTL bench's idle.log and workload.log")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--bank-netlist", required=True)
    parser.add_argument("--spef", required=True, help="pattern with {level}")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    scripts = Path(__file__).resolve().parent
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    top_spef = options.spef.format(level="kempten_am")
    bank_spef = options.spef.format(level="am_bank")

    # INPUTS
    # Without the final netlist there is no gate-level activity, and the ratio is never estimated.
    for path in (options.top_netlist, options.bank_netlist, top_spef, bank_spef, options.simulator):
        if not Path(path).is_file():
            raise CheckError(f"{path} is missing, so there is no gate-level activity from the final netlist")
    power = {}
    for run in RUNS:
        start, end = window(Path(options.bench_logs) / f"{run}.log", run)

        # ACTIVITY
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
        share = annotated_share(out / f"annotation_{run}.txt")
        print(f"FIGURE power_{run}_annotated_pct {100 * share:.1f}")
        if share < 0.95:
            raise CheckError(f"only {100 * share:.1f}% of the pins have activity from the {run} run")
        power[run] = standard_cell_power(out / f"power_{run}.json")
        print(f"FIGURE power_{run}_cells_mw {1000 * power[run]:.3f}")

    ratio = power["idle"] / power["workload"]
    print(f"FIGURE idle_power_ratio {ratio:.3f}")
    if ratio > LIMIT:
        raise CheckError(f"idle over workload {ratio:.3f}, limit {LIMIT}")
    print("power_ratio: passed")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)

#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ["ss_100C_1v60", "ff_n40C_1v95"]
MACROS = {"sky130_sram_1kbyte_1rw1r_8x1024_8": 6, "sky130_sram_2kbyte_1rw1r_32x512_8": 1,
          "sky130_sram_1kbyte_1rw1r_32x256_8": 1}
UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


class Unparsed(Exception):
    pass


def run_session(corner, options, out):
    spef = {level: options.spef.format(level=level, corner=corner) for level in ("kempten_am", "am_bank")}
    environment = dict(os.environ, CORNER=corner, MODE="func", OUT=str(out), TOP_NETLIST=options.top_netlist,
                       BANK_NETLIST=options.bank_netlist, TOP_SPEF=spef["kempten_am"], BANK_SPEF=spef["am_bank"])
    command = ["sta", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts/sram_window.tcl")]
    with open(out / f"sram_window_{corner}.log", "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment, cwd=ROOT).returncode


# MODEL FIGURES
# The kit's model has no timescale of its own, so its delays take the bench's unit.
def time_unit_ns(text, fallback):
    match = re.search(r"`timescale\s+(\d+)\s*(\w+)\s*/", text)
    if match is None:
        match = re.fullmatch(r"\s*(\d+)\s*(\w+)\s*/.*", fallback)
    if match is None or match.group(2) not in UNITS:
        raise Unparsed(f"no time unit for the SRAM model (bench timescale '{fallback}')")
    return int(match.group(1)) * UNITS[match.group(2)]


def model_hold_ns(models, bench_timescale):
    figures = {}
    for kind in MACROS:
        path = models / f"{kind}.v"
        text = path.read_text()
        match = re.search(r"parameter\s+T_HOLD\s*=\s*([0-9.]+)\s*;", text)
        if match is None:
            raise Unparsed(f"{path}: no T_HOLD")
        for port in (0, 1):
            if not re.search(rf"always\s*@\s*\(\s*posedge\s+clk{port}\s*\).*?#\(T_HOLD\)\s*dout{port}\s*=", text, re.S):
                raise Unparsed(f"{path}: dout{port} is not made unknown after the rising edge of clk{port}")
        figures[kind] = float(match.group(1)) * time_unit_ns(text, bench_timescale)
    return figures


def hold_uncertainty_ns(sdc):
    match = re.search(r"^set_clock_uncertainty\s+-hold\s+([0-9.]+)", sdc.read_text(), re.M)
    if match is None:
        raise Unparsed(f"{sdc}: no hold uncertainty")
    return float(match.group(1))


# SESSION TABLES
def read_table(path):
    lines = path.read_text().splitlines()
    if "# parasitics extracted" not in lines:
        raise Unparsed(f"{path}: not timed with extracted parasitics")
    if not lines or lines[-1] != "# end":
        raise Unparsed(f"{path}: cut off before its end")
    counts = [line.split()[-1] for line in lines if line.startswith("# macros ")]
    ports = {}
    captures = []
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            if fields[0] == "port" and len(fields) == 8:
                instance, kind, pin = fields[1:4]
                ports[(instance, pin)] = {"kind": kind, "douts": int(fields[4]), "captures": int(fields[5]),
                                          "early": float(fields[6]), "late": float(fields[7])}
            elif fields[0] == "capture" and len(fields) == 15:
                row = {"instance": fields[1], "pin": fields[2], "register": fields[3], "data": fields[4],
                       "cell": fields[5], "common": fields[12] or None, "credit": None}
                for key, text in zip(("early", "late", "hold", "hold_slack", "setup", "setup_slack"), fields[6:12]):
                    row[key] = float(text)
                if row["common"] is not None:
                    common_early, common_late = float(fields[13]), float(fields[14])
                    if common_late < common_early:
                        raise ValueError
                    row["credit"] = common_late - common_early
                captures.append(row)
            else:
                raise ValueError
        except ValueError:
            raise Unparsed(f"{path}:{number}: unparsed line '{line}'")
    if not counts or int(counts[0]) != len({instance for instance, _ in ports}):
        raise Unparsed(f"{path}: the count of macros does not match its ports")
    return ports, captures


def judge_corner(corner, table, hold_ns, uncertainty, guard):
    failures = []
    ports, captures = read_table(table)

    found = {}
    for (instance, pin), port in ports.items():
        found.setdefault(instance, port["kind"])
    for kind, count in MACROS.items():
        have = sorted(instance for instance, other in found.items() if other == kind)
        if len(have) != count:
            failures.append(f"{corner}: {len(have)} instances of {kind}, {count} expected")

    by_port = {}
    for row in captures:
        by_port.setdefault((row["instance"], row["pin"]), []).append(row)

    worst = None
    for instance in sorted(found):
        kind = found[instance]
        print(f"\n{instance} ({kind}) at {corner}")
        print(f"{'pin':5} {'edge':4} {'regs':>4} {'sram':>6} {'reg':>6} {'skew':>7} {'credit':>6} {'bound':>7} "
              f"{'margin':>7}  register  common pin")
        for pin in ("clk0", "clk1"):
            port = ports.get((instance, pin))
            rows = by_port.get((instance, pin), [])
            if port is None:
                failures.append(f"{corner}: {instance}/{pin} is not in the table")
                continue
            if not rows or port["captures"] != len(rows):
                failures.append(f"{corner}: {instance}/{pin} has {len(rows)} capture registers listed "
                                f"against {port['captures']} found")
                if not rows:
                    continue

            # A register without a common clock pin gets no credit and fails on its own.
            low_rows = []
            high_rows = []
            for row in rows:
                credit = row["credit"]
                if credit is None:
                    failures.append(f"{corner}: {instance}/{pin} and {row['register']} share no clock pin")
                    credit = 0.0
                skew_early = port["early"] - row["late"]
                low = row["hold"] + uncertainty - hold_ns[kind]
                low_rows.append((skew_early + credit - low - guard, port["early"], row["late"], skew_early,
                                 credit, low, row["register"], row["common"]))

                # The timer's setup slack already carries its own common-path credit.
                skew_late = port["late"] - row["early"]
                high = skew_late - credit + row["setup_slack"]
                high_rows.append((row["setup_slack"] - guard, port["late"], row["early"], skew_late,
                                  credit, high, row["register"], row["common"]))

            for edge, (margin, sram, register_time, skew, credit, bound, register, common) in (
                    ("low", min(low_rows)), ("high", min(high_rows))):
                print(f"{pin:5} {edge:4} {len(rows):4d} {sram:6.3f} {register_time:6.3f} {skew:7.3f} {credit:6.3f} "
                      f"{bound:7.3f} {margin:7.3f}  {register}  {common or '-'}")
                if margin < 0:
                    failures.append(f"{corner}: {instance}/{pin} is {-margin:.3f} ns too "
                                    f"{'early' if edge == 'low' else 'late'} for {register}")
                if worst is None or margin < worst[0]:
                    worst = (margin, f"{instance}/{pin}", register)
    if worst is not None:
        print(f"\nFIGURE sram_window_margin_{corner}_ns {worst[0]:.3f}")
        print(f"worst at {corner}: {worst[1]} against {worst[2]}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--bank-netlist", required=True)
    parser.add_argument("--spef", required=True, help="pattern with {level} and {corner}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--models", default=os.path.expandvars("$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog"))
    parser.add_argument("--sdc", default=str(ROOT / "constraints/kempten_am.func.sdc"))
    parser.add_argument("--guard", type=float, default=0.0,
                        help="margin in ns that each edge of the window must keep besides its own")
    parser.add_argument("step", choices=["run", "judge"])
    options = parser.parse_args()
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    # INPUTS
    inputs = [options.top_netlist, options.bank_netlist]
    inputs += [options.spef.format(level=level, corner=corner) for level in ("kempten_am", "am_bank")
               for corner in CORNERS]
    missing = [path for path in inputs if not Path(path).is_file()]
    if missing:
        for path in missing:
            print(f"FAIL  {path} is missing")
        return 1

    if options.step == "run":
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
            results = dict(zip(CORNERS, pool.map(lambda corner: run_session(corner, options, out), CORNERS)))
        crashed = [corner for corner, code in results.items() if code != 0]
        for corner in crashed:
            print(f"FAIL  {out}/sram_window_{corner}.log ended with an error")
        return 1 if crashed else 0

    # WINDOW
    failures = []
    try:
        bench = json.loads((ROOT / "design.json").read_text())["bench"]["timescale"]
        hold_ns = model_hold_ns(Path(options.models), bench)
        uncertainty = hold_uncertainty_ns(Path(options.sdc))
    except (OSError, KeyError, Unparsed) as error:
        print(f"FAIL  {error}")
        return 1
    for kind, figure in hold_ns.items():
        print(f"{kind}: dout unknown {figure:.3f} ns after the rising edge")
    print(f"hold uncertainty {uncertainty:.3f} ns, guard {options.guard:.3f} ns")

    for corner in CORNERS:
        try:
            failures += judge_corner(corner, out / f"sram_window_{corner}.tsv", hold_ns, uncertainty, options.guard)
        except (OSError, Unparsed) as error:
            failures.append(str(error))

    print()
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"sram_window: {len(failures)} failures")
        return 1
    print("sram_window: every SRAM clock pin lies within its window")
    return 0


if __name__ == "__main__":
    sys.exit(main())

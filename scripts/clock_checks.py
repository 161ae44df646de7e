#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

CORNERS = ["ss_100C_1v60", "ff_n40C_1v95"]
MODES = ["func", "shift"]
SLOW = "ss_100C_1v60"
INSERTION_LIMIT_NS = 6.0

# Port registers stay this close to their level's mean arrival, which the port budgets count
# from. The top has SRAMs on its tree and gets the wider bar.
PORT_LIMIT_NS = {"top": 0.5, "u_bank0": 0.3, "u_bank1": 0.3, "u_bank2": 0.3, "u_bank3": 0.3}


def header(lines, key, path):
    for line in lines:
        if line.startswith(f"# {key} "):
            return line.split()[2]
    raise ValueError(f"{path}: no '{key}' line")


def read_clocks(path):
    lines = path.read_text().splitlines()
    extracted = header(lines, "parasitics", path) == "extracted"
    rows = []
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            raise ValueError(f"{path}:{number}: unparsed line")
        pin, level, kind, on_port, clocks = fields[:5]
        if not fields[5] or not fields[6]:
            raise ValueError(f"{path}:{number}: {pin} has no clock arrival")
        rows.append((pin, level, kind, on_port == "1", clocks.split(","), float(fields[5]), float(fields[6])))
    if not rows:
        raise ValueError(f"{path}: no clock pins")
    return extracted, rows


def read_slews(path):
    lines = path.read_text().splitlines()
    extracted = header(lines, "parasitics", path) == "extracted"
    limit = header(lines, "limit_ns", path)
    slews = []
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2:
            raise ValueError(f"{path}:{number}: unparsed line")
        slews.append((float(fields[1]), fields[0]))
    if limit != "none" and not slews:
        raise ValueError(f"{path}: a limit but no clock pins")
    return extracted, None if limit == "none" else float(limit), slews


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="folder of the flat timing run")
    options = parser.parse_args()
    flat_dir = Path(options.flat)
    failures = []
    extracted = True

    # INSERTION DELAY
    for mode in MODES:
        for corner in CORNERS:
            path = flat_dir / f"clocks_{mode}_{corner}.tsv"
            try:
                session_extracted, rows = read_clocks(path)
            except (OSError, ValueError) as error:
                failures.append(str(error))
                continue
            extracted = extracted and session_extracted
            core = [row for row in rows if "clk" in row[4]]
            if not core:
                failures.append(f"{path}: no pin on clk")
                continue
            for level in ("top", "u_bank0", "u_bank1", "u_bank2", "u_bank3"):
                for kind in ("register", "sram"):
                    late = [row[6] for row in core if row[1] == level and row[2] == kind]
                    early = [row[5] for row in core if row[1] == level and row[2] == kind]
                    if late:
                        print(f"{mode:5} {corner:14} {level:8} {kind:8} {len(late):5} pins"
                              f"  insertion {min(early):6.3f} to {max(late):6.3f} ns")
            latest = max(core, key=lambda row: row[6])
            print(f"FIGURE clock_insertion_{mode}_{corner}_ns {latest[6]:.3f}")
            if mode == "func" and corner == SLOW:
                print(f"FIGURE clock_insertion_ns {latest[6]:.3f}")
                if latest[6] > INSERTION_LIMIT_NS:
                    failures.append(f"insertion delay {latest[6]:.3f} ns at {latest[0]}, limit {INSERTION_LIMIT_NS}")

            # PORT REGISTERS
            if mode != "func":
                continue
            for level, limit in PORT_LIMIT_NS.items():
                for clock in ("clk", "ring_clk"):
                    members = [row for row in rows if row[1] == level and row[2] == "register" and clock in row[4]]
                    ports = [row for row in members if row[3]]
                    if not ports:
                        if level == "top" or clock == "clk":
                            failures.append(f"{path}: no port register of {level} on {clock}")
                        continue
                    mean = sum((row[5] + row[6]) / 2 for row in members) / len(members)
                    worst = max(ports, key=lambda row: abs((row[5] + row[6]) / 2 - mean))
                    offset = abs((worst[5] + worst[6]) / 2 - mean)
                    print(f"FIGURE port_register_skew_{level}_{clock}_{corner}_ns {offset:.3f}")
                    if offset > limit:
                        failures.append(f"{worst[0]} is {offset:.3f} ns from the {level} mean on {clock} at {corner},"
                                        f" limit {limit}")

    # CLOCK-PATH SLEW
    for mode in MODES:
        for corner in CORNERS:
            path = flat_dir / f"clock_slew_{mode}_{corner}.tsv"
            try:
                session_extracted, limit, slews = read_slews(path)
            except (OSError, ValueError) as error:
                failures.append(str(error))
                continue
            extracted = extracted and session_extracted
            if limit is None:
                print(f"clock-path slew: the {mode} SDC sets no set_max_transition -clock_path, not measured at {corner}")
                continue
            slew, pin = max(slews)
            print(f"FIGURE clock_slew_{mode}_{corner}_ns {slew:.3f}")
            over = [item for item in slews if item[0] > limit]
            if over:
                failures.append(f"{len(over)} clock pins over {limit} ns in {mode} at {corner}, worst {pin} {slew:.3f} ns")

    if not extracted:
        failures.append("timed without extracted parasitics: trial figures only")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        return 1
    print("clock_checks: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

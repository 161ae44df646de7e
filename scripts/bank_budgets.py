#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

CORNERS = ["ss_100C_1v60", "ff_n40C_1v95"]
BANKS = ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]


def read_table(path):
    rows = {}
    mean = None
    extracted = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("# parasitics "):
            extracted = line.split()[2] == "extracted"
            continue
        if line.startswith("# mean_arrival_ns "):
            mean = float(line.split()[2])
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            raise ValueError(f"{path}:{number}: unparsed line")
        port, direction, leaf = fields[:3]
        times = [float(field) if field else None for field in fields[3:]]
        rows[(port, leaf)] = (direction, *times)
    if mean is None or extracted is None or not rows:
        raise ValueError(f"{path}: no mean clock arrival, parasitics line or ports")
    return mean, rows, extracted


# Both sides are taken from the mean clock arrival at the bank's own registers, so the bank
# alone and each instance compare directly. A positive margin means the instance's surroundings
# are no worse than the budgets that the bank was closed against.
def margins(alone_mean, alone, flat_mean, flat):
    found = {"setup": [], "hold": []}
    unused = 0
    for key, (direction, arrival_max, required_max, arrival_min, required_min) in flat.items():
        if key not in alone:
            raise ValueError(f"{key[1]} at {key[0]} is not in the bank alone")
        _, alone_arrival_max, alone_required_max, alone_arrival_min, alone_required_min = alone[key]
        if direction == "input":
            if arrival_max is None:
                unused += 1
                continue
            if None in (alone_arrival_max, alone_arrival_min, arrival_min):
                raise ValueError(f"{key[0]}: no arrival in the bank alone")
            setup = (alone_arrival_max - alone_mean) - (arrival_max - flat_mean)
            hold = (arrival_min - flat_mean) - (alone_arrival_min - alone_mean)
        else:
            if required_max is None:
                unused += 1
                continue
            if None in (alone_required_max, alone_required_min, required_min):
                raise ValueError(f"{key[0]}: no required time in the bank alone")
            setup = (required_max - flat_mean) - (alone_required_max - alone_mean)
            hold = (alone_required_min - alone_mean) - (required_min - flat_mean)
        found["setup"].append((setup, key[0]))
        found["hold"].append((hold, key[0]))
    return found, unused


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="folder of the flat timing run")
    options = parser.parse_args()
    flat_dir = Path(options.flat)
    failures = []
    worst = {bank: None for bank in BANKS}
    extracted = True

    print(f"{'corner':14} {'instance':8} {'setup_ns':>9} {'worst port':16} {'hold_ns':>8} {'worst port':16} unused")
    for corner in CORNERS:
        try:
            alone_mean, alone, extracted = read_table(flat_dir / f"bank_alone_func_{corner}.tsv")
        except (OSError, ValueError) as error:
            failures.append(str(error))
            continue
        for bank in BANKS:
            try:
                flat_mean, flat, flat_extracted = read_table(flat_dir / f"flat_func_{corner}_{bank}.tsv")
                extracted = extracted and flat_extracted
                found, unused = margins(alone_mean, alone, flat_mean, flat)
            except (OSError, ValueError) as error:
                failures.append(f"{bank} at {corner}: {error}")
                continue
            if not found["setup"]:
                failures.append(f"{bank} at {corner}: no port in use")
                continue
            setup = min(found["setup"])
            hold = min(found["hold"])
            print(f"{corner:14} {bank:8} {setup[0]:9.3f} {setup[1]:16} {hold[0]:8.3f} {hold[1]:16} {unused}")
            for margin, port in (setup, hold):
                if margin < 0:
                    failures.append(f"{bank} at {corner}: {port} misses its budget by {-margin:.3f} ns")
            lowest = min(setup[0], hold[0])
            worst[bank] = lowest if worst[bank] is None else min(worst[bank], lowest)

    if not extracted:
        failures.append("timed without extracted parasitics: trial figures only")
    for bank in BANKS:
        if worst[bank] is None:
            failures.append(f"{bank}: no margin measured")
        else:
            print(f"FIGURE bank_budget_margin_{bank}_ns {worst[bank]:.3f}")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        return 1
    print("bank_budgets: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

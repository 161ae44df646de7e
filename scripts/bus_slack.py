#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

BANKS = ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]
BUSES = [
    ("hit bus", ["hit_in*", "hit_first_in", "hit_out*", "hit_first_out"], BANKS),
    ("write bus", ["wr_in*", "wr_out*"], BANKS),
    ("returns of u_bank1 and u_bank3", ["road_out*"], ["u_bank1", "u_bank3"]),
    ("returns of u_bank0 and u_bank2", ["road_out*", "thru_in*", "thru_out*"], BANKS),
    ("reset and threshold", ["rst_n", "threshold*"], BANKS),
]

# Buses that stay inside the top, by the SRAM pins or top ports that they end on, and the mode
# in which they are timed. Pins are matched by regular expression on the name without escapes.
MAPS = r"g_map\[\d\]\.u_map\.u_macro"
PORT0 = r"/(?:(?:addr0|din0|wmask0|dout0)\[\d+\]|csb0|web0)$"
PORT1 = r"/(?:(?:addr1|dout1)\[\d+\]|csb1)$"
INSIDE_BUSES = [
    ("map lookups", "func", [MAPS + PORT1]),
    ("candidate read", "func", [r"u_cand_table\.u_macro" + PORT1]),
    ("configuration port 0, maps", "func", [MAPS + PORT0]),
    ("configuration port 0, golden and candidate", "func",
     [r"u_golden\.u_macro" + PORT0, r"u_cand_table\.u_macro" + PORT0]),
    ("ring, pins to node", "func", [r"^ring_din\[\d\]$", r"^ring_dout\[\d\]$"]),
    ("scan, shift mode", "shift", [r"^scan_in\[\d+\]$", r"^scan_out\[\d+\]$", r"^scan_en$"]),
]


# A flat run's table: per line a name, further text fields and times in ns (empty where a side
# is unconstrained). Gives the name without escapes and the times.
def read_table(path, width, texts):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != width:
            raise ValueError(f"{path}:{number}: unparsed line")
        rows.append((fields[0].replace("\\", ""), *[float(field) if field else None for field in fields[texts:]]))
    return rows


# Worst setup slack at ss and worst hold slack at ff through the bank pins of each bus, from the
# flat run's boundary tables; a bus with no timed pin fails.
def read(path):
    return read_table(path, 7, 3)


# Worst setup and hold slack per top pin from the flat run's bus pin table: name, setup, hold.
def read_pins(path):
    return read_table(path, 3, 1)


def inside_slack(flat, mode, patterns):
    setup = []
    hold = []
    for corner, kind, index in (("ss_100C_1v60", setup, 1), ("ff_n40C_1v95", hold, 2)):
        for row in read_pins(flat / f"bus_pins_{mode}_{corner}.tsv"):
            if row[index] is not None and any(re.search(pattern, row[0]) for pattern in patterns):
                kind.append(row[index])
    return setup, hold


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True)
    flat = Path(parser.parse_args().flat)
    failed = False
    print(f"{'bus':34} {'setup ss':>9} {'hold ff':>8}")
    for name, patterns, banks in BUSES:
        setup = []
        hold = []
        for bank in banks:
            for corner, kind in (("ss_100C_1v60", setup), ("ff_n40C_1v95", hold)):
                for port, arrival_max, required_max, arrival_min, required_min in read(
                        flat / f"flat_func_{corner}_{bank}.tsv"):
                    if name.startswith("returns of u_bank0") and bank in ("u_bank1", "u_bank3") \
                            and port.startswith("road_out"):
                        continue
                    if not any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
                        continue
                    if kind is setup and None not in (arrival_max, required_max):
                        setup.append(required_max - arrival_max)
                    if kind is hold and None not in (arrival_min, required_min):
                        hold.append(arrival_min - required_min)
        if not setup or not hold:
            print(f"FAIL  {name}: no timed pin")
            failed = True
            continue
        print(f"{name:34} {min(setup):+9.3f} {min(hold):+8.3f}")
    print()
    print("inside the top")
    for name, mode, patterns in INSIDE_BUSES:
        try:
            setup, hold = inside_slack(flat, mode, patterns)
        except (OSError, ValueError) as error:
            print(f"FAIL  {name}: {error}")
            failed = True
            continue
        if not setup or not hold:
            print(f"FAIL  {name}: no timed pin")
            failed = True
            continue
        print(f"{name:42} {min(setup):+9.3f} {min(hold):+8.3f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

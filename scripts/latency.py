#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LATENCY_LIMIT = 13
SPREAD_LIMIT = 0
BANKS = 4


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="log of the bench's workload run")
    options = parser.parse_args()
    failures = []
    try:
        text = Path(options.log).read_text()
    except OSError as error:
        print(f"FAIL  {error}")
        return 1

    # PER-BANK TABLE
    banks = {}
    for bank, shortest, longest in re.findall(r"^bank (\d+) latency (\d+) to (\d+) cycles$", text, re.M):
        if bank in banks:
            failures.append(f"bank {bank} reported twice")
        banks[bank] = (int(shortest), int(longest))
    rule = "======== ================"
    print(rule)
    print("Instance Latency (cycles)")
    print(rule)
    for bank in sorted(banks):
        shortest, longest = banks[bank]
        span = f"{shortest}" if shortest == longest else f"{shortest} to {longest}"
        print(f"u_bank{bank:<2} {span}")
    print(rule)
    if sorted(banks) != [str(bank) for bank in range(BANKS)]:
        failures.append(f"latency lines for banks {sorted(banks)}, expected 0 to {BANKS - 1}")

    # FIGURES
    figures = dict(re.findall(r"^FIGURE (latency_cycles|latency_spread_cycles) (\S+)$", text, re.M))
    for name in ("latency_cycles", "latency_spread_cycles"):
        if name not in figures:
            failures.append(f"no FIGURE {name}")
    if not failures:
        latency = int(figures["latency_cycles"])
        spread = int(figures["latency_spread_cycles"])
        largest = max(longest for _, longest in banks.values())
        smallest = min(shortest for shortest, _ in banks.values())
        print(f"FIGURE latency_cycles {latency}")
        print(f"FIGURE latency_spread_cycles {spread}")
        if (latency, spread) != (largest, largest - smallest):
            failures.append(f"figures {latency} and {spread} disagree with the bank lines ({largest}, {largest - smallest})")
        if latency > LATENCY_LIMIT:
            failures.append(f"latency {latency} cycles, limit {LATENCY_LIMIT}")
        if spread > SPREAD_LIMIT:
            failures.append(f"spread {spread} cycles, limit {SPREAD_LIMIT}")
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL$", text, re.M):
        failures.append("the run does not pass, so its latency is not trusted")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        return 1
    print("latency: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

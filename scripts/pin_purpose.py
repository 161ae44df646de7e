#!/usr/bin/env python3
"""Pin purposes on drawn metal: the kit's KLayout deck on one streamed layout.

The pin purpose of a metal is not a mask layer, so a pin shape that no drawn shape of its metal
covers is not made. The kit's deck (pin_label_purposes_overlapping_drawing.rb.drc) flags the part
of every pin and label shape outside its layer's drawing purpose. This runs it on one GDS and
reads its summary line. Exit 0 when the deck ran and flagged nothing, 1 when it flagged shapes,
2 when it could not run or its output could not be read.
"""
import argparse
import os
import re
import subprocess
import sys

TOTAL = re.compile(r"^\s*(\d+) total error\(s\) among (\d+) error type\(s\), (\d+) checks, cell: (\S+)\s*$")
RULE = re.compile(r"^\s*(\d+) (\d+/\d+: .*)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--deck", required=True, help="the kit's pin_label_purposes_overlapping_drawing.rb.drc")
    parser.add_argument("--report", required=True, help="marker database to write")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    for path in (options.gds, options.deck):
        if not os.path.isfile(path):
            print(f"ERROR: {path}: no such file")
            return 2
    os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
    command = ["klayout", "-b", "-r", options.deck, "-rd", f"input={os.path.abspath(options.gds)}",
               "-rd", f"top_cell_name={options.top}", "-rd", f"report={os.path.abspath(options.report)}",
               "-rd", f"threads={options.threads}"]
    result = subprocess.run(command, capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    output = result.stdout + result.stderr
    sys.stdout.write(output)

    totals = [TOTAL.match(line) for line in output.splitlines()]
    totals = [match for match in totals if match]
    if len(totals) != 1:
        print(f"ERROR: the deck printed {len(totals)} summary lines (exit {result.returncode})")
        return 2
    errors, types, checks, cell = int(totals[0][1]), int(totals[0][2]), int(totals[0][3]), totals[0][4]
    if cell != options.top or checks == 0:
        print(f"ERROR: the deck checked cell {cell} with {checks} checks")
        return 2
    flagged = [RULE.match(line) for line in output.splitlines()]
    flagged = [match for match in flagged if match]
    if sum(int(match[1]) for match in flagged) != errors or len(flagged) != types:
        print(f"ERROR: the deck's rule lines do not add up to its total of {errors} in {types} types")
        return 2
    # The deck exits with the number of rule types that flagged shapes plus one, or 0.
    expected_code = 0 if types == 0 else min(types + 1, 127)
    if result.returncode != expected_code:
        print(f"ERROR: the deck exited {result.returncode} with {types} error types")
        return 2
    if not os.path.isfile(options.report):
        print(f"ERROR: {options.report}: the deck wrote no report")
        return 2
    for match in flagged:
        print(f"flagged: {match[1]} shapes, {match[2]}")
    print(f"{options.top}: {errors} pin or label shapes off drawn metal, {checks} checks")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())

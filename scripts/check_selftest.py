#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
ROOT = SCRIPTS.parent


def clock_table(path, late_ns):
    rows = ["# parasitics extracted"]
    for level in ("top", "u_bank0", "u_bank1", "u_bank2", "u_bank3"):
        prefix = "" if level == "top" else f"{level}/"
        rows.append(f"{prefix}port_reg/CLK\t{level}\tregister\t1\tclk\t4.0000\t4.1000")
        rows.append(f"{prefix}inner_reg/CLK\t{level}\tregister\t0\tclk\t4.0000\t{late_ns:.4f}")
    rows.append("ring_port_reg/CLK\ttop\tregister\t1\tring_clk\t2.0000\t2.1000")
    path.write_text("\n".join(rows) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    out = Path(options.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    cases = []

    # LATENCY
    # One bank a cycle late: the spread is 1 against a limit of 0.
    log = out / "workload.log"
    log.write_text("".join(f"bank {bank} latency {10 + (bank == 3)} to {10 + (bank == 3)} cycles\n" for bank in range(4))
                   + "FIGURE latency_cycles 11\nFIGURE latency_spread_cycles 1\nBENCH PASS\n")
    cases.append(("latency spread", ["python3", SCRIPTS / "latency.py", log], "spread 1 cycles"))

    # CLOCK CHECKS
    # Every table is well formed, and one register is clocked 6.5 ns after the edge at the slow corner.
    clocks = out / "clocks"
    clocks.mkdir()
    for mode in ("func", "shift"):
        for corner in ("ss_100C_1v60", "ff_n40C_1v95"):
            clock_table(clocks / f"clocks_{mode}_{corner}.tsv", 6.5 if corner == "ss_100C_1v60" else 4.1)
            (clocks / f"clock_slew_{mode}_{corner}.tsv").write_text("# parasitics extracted\n# limit_ns none\n")
    cases.append(("insertion delay", ["python3", SCRIPTS / "clock_checks.py", "--flat", clocks], "insertion delay 6.500"))

    # BANK BUDGETS
    # A table cut off in the middle of a line must not be read as a shorter table.
    budgets = out / "budgets"
    budgets.mkdir()
    for corner in ("ss_100C_1v60", "ff_n40C_1v95"):
        header = "# parasitics extracted\n# mean_arrival_ns 3.0000\n"
        row = "hit_in[0]\tinput\tinput1/A\t9.5000\t14.0000\t3.0000\t3.0500\n"
        (budgets / f"bank_alone_func_{corner}.tsv").write_text(header + row)
        for bank in range(4):
            (budgets / f"flat_func_{corner}_u_bank{bank}.tsv").write_text(header + row + "hit_in[1]\tinput\tinp")
    cases.append(("truncated table", ["python3", SCRIPTS / "bank_budgets.py", "--flat", budgets], "unparsed line"))

    # FLAT TIMING
    cases.append(("missing views", ["python3", SCRIPTS / "flat_timing.py", "--top-netlist", out / "none.v",
                                    "--bank-netlist", out / "none.v", "--spef", str(out / "{level}_{corner}.spef"),
                                    "--out", out / "flat", "judge"], "is missing"))

    # POWER
    cases.append(("no final netlist", ["python3", SCRIPTS / "power_ratio.py", "--simulator", out / "none",
                                       "--bench-logs", out, "--top-netlist", out / "none.v", "--bank-netlist",
                                       out / "none.v", "--spef", str(out / "{level}.spef"), "--out", out / "power"],
                  "no gate-level activity"))

    # FLOORPLAN
    # The bank's database given for the top. CI places only the bank, so its database stands for both.
    bank_odb = ROOT / "build/am_bank/3_1_global_place.odb"
    environment = dict(os.environ, TOP_ODB=str(bank_odb), BANK_ODB=str(bank_odb))
    cases.append(("bank for top", ["openroad", "-no_init", "-no_splash", "-exit",
                                   SCRIPTS / "floorplan_figures.tcl"], "not kempten_am", environment))

    # VERDICT
    failures = 0
    for name, command, expected, *extra in cases:
        environment = extra[0] if extra else None
        result = subprocess.run([str(part) for part in command], capture_output=True, text=True,
                                cwd=ROOT, env=environment)
        text = result.stdout + result.stderr
        caught = result.returncode != 0 and "FAIL" in text and expected in text
        print(f"{'ok  ' if caught else 'FAIL'}  {name}: exit {result.returncode}, "
              f"{'reports' if expected in text else 'does not report'} '{expected}'")
        failures += not caught
    if failures:
        print(f"check_selftest: {failures} checks passed a bad input")
        return 1
    print("check_selftest: every check failed on its bad input")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
ROOT = SCRIPTS.parent


CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
BANKS = ("u_bank0", "u_bank1", "u_bank2", "u_bank3")


# One port register and one inner register per level, each bank's port register met by the top's.
def clock_tables(folder, inner_late_ns=4.1, top_late_ns=4.1, bank3_late_ns=4.1):
    folder.mkdir()
    for mode in ("func", "shift"):
        for corner in CORNERS:
            slow = corner == "ss_100C_1v60"
            rows = ["# parasitics extracted", f"top_port_reg/CLK\ttop\tregister\t1\tclk\t4.0000\t"
                    f"{top_late_ns if slow else 4.1:.4f}"]
            for bank in BANKS:
                late = bank3_late_ns if slow and bank == "u_bank3" else 4.1
                rows.append(f"{bank}/port_reg/CLK\t{bank}\tregister\t1\tclk\t4.0000\t{late:.4f}")
                rows.append(f"{bank}/inner_reg/CLK\t{bank}\tregister\t0\tclk\t4.0000\t"
                            f"{inner_late_ns if slow else 4.1:.4f}")
            rows.append("ring_port_reg/CLK\ttop\tregister\t0\tring_clk\t2.0000\t2.1000")
            (folder / f"clocks_{mode}_{corner}.tsv").write_text("\n".join(rows) + "\n")
            (folder / f"clock_slew_{mode}_{corner}.tsv").write_text("# parasitics extracted\n# limit_ns none\n")
    pairs = ["# parasitics extracted"] + [f"top_port_reg/CLK\t{bank}/port_reg/CLK\t{bank}/hit_in[0]" for bank in BANKS]
    for corner in CORNERS:
        (folder / f"port_pairs_func_{corner}.tsv").write_text("\n".join(pairs) + "\n")
    return folder


# A flat run whose sessions all ended and met timing, with the reference given and taken.
def flat_run(folder, reference, taken):
    folder.mkdir()
    for corner in CORNERS:
        (folder / f"bank_alone_func_{corner}.log").write_text("")
        for mode in ("func", "shift"):
            (folder / f"flat_reference_{mode}_{corner}.log").write_text("")
            fields = {"top_registers": "1", "top_mean_ns": "5.0000", "top_reference": reference,
                      "top_reference_ns": "5.0000", "every_mean_ns": "4.5000", "every_reference": "u_bank0/inner_reg/CLK"}
            (folder / f"reference_{mode}_{corner}.tsv").write_text(
                "# parasitics extracted\n" + "".join(f"{key}\t{value}\n" for key, value in fields.items()))
            (folder / f"flat_timing_{mode}_{corner}.log").write_text(
                f"port reference clk {taken}\nFIGURE flat_setup_slack_{mode}_{corner}_ns 0.100\n"
                f"FIGURE flat_hold_slack_{mode}_{corner}_ns 0.010\n")
            (folder / f"unannotated_{mode}_{corner}.txt").write_text("# listed 0\n")
    for level in ("kempten_am", "am_bank"):
        (folder / f"{level}.v").write_text("")
        for corner in CORNERS:
            (folder / f"{level}_{corner}.spef").write_text("")
    return ["python3", SCRIPTS / "flat_timing.py", "--top-netlist", folder / "kempten_am.v",
            "--bank-netlist", folder / "am_bank.v", "--spef", str(folder / "{level}_{corner}.spef"),
            "--out", folder, "judge"]


# Power sessions of both runs whose groups agree, with one gate per level under 1% of its clock.
def power_run(folder, gated_rate=0.001, clock_sum_mw=1.0):
    folder.mkdir()
    groups = {"Sequential": 1.0e-3, "Combinational": 1.0e-3, "Clock": 1.0e-3, "Macro": 5.0e-3, "Pad": 0.0}
    for run, scale in (("idle", 1.0), ("workload", 10.0)):
        (folder / f"annotation_{run}.txt").write_text("saif        1000\nunannotated     0\n")
        (folder / f"power_{run}.json").write_text(json.dumps(
            {group: {"total": value * scale} for group, value in groups.items()}))
        clock = clock_sum_mw * 1e-3 if run == "idle" else groups["Clock"] * scale
        rows = ["# level\tgroup\tsegment\tcells\tinternal_w\tswitching_w\tleakage_w\ttotal_w",
                f"top\tsequential\t-\t10\t0\t0\t0\t{groups['Sequential'] * scale:.6e}",
                f"top\tcombinational\t-\t10\t0\t0\t0\t{groups['Combinational'] * scale:.6e}",
                f"top\tclock\ttrunk\t2\t0\t0\t0\t{clock / 2:.6e}",
                f"u_bank0\tclock\tgate\t1\t0\t0\t0\t{clock / 2:.6e}",
                f"top\tmacro\t-\t8\t0\t0\t0\t{groups['Macro'] * scale:.6e}"]
        (folder / f"breakdown_{run}.tsv").write_text("\n".join(rows) + "\n")
        full = 1.60321e8
        gates = ["# gate\tlevel\tclock_density\tgated_density\tgated_duty\tgated_origin\tenable_duty"
                 "\tenable_origin\tbelow_density\tbelow_origin\troot_density",
                 f"u_hit.u_strip_gate.u_cell\ttop\t{full:.5e}\t{gated_rate * full:.5e}\t0.000\tsaif"
                 f"\t0.000\tsaif\t{gated_rate * full:.5e}\tsaif\t{full:.5e}",
                 f"u_bank0/u_hit_gate.u_cell\tu_bank0\t{full:.5e}\t{0.001 * full:.5e}\t0.000\tsaif"
                 f"\t0.001\tsaif\t{0.001 * full:.5e}\tsaif\t{full:.5e}",
                 # behind a gate open 6% of the time, passing half of that: its enable's duty is 3%
                 f"u_bank0/u_local_gate.u_cell\tu_bank0\t{0.06 * full:.5e}\t{0.03 * full:.5e}\t0.015\tsaif"
                 f"\t0.030\tsaif\t{0.03 * full:.5e}\tsaif\t{full:.5e}"]
        (folder / f"gated_{run}.tsv").write_text("\n".join(gates) + "\n")
    return ["python3", SCRIPTS / "power_ratio.py", "--activity", folder, "--bench-logs", folder,
            "--top-netlist", folder / "none.v", "--bank-netlist", folder / "none.v",
            "--spef", str(folder / "{level}.spef"), "--out", folder, "judge"]


# SRAM read windows of all eight macros, one capture register per port, with the golden copy's port-0
# register clocked late by the given figure at the slow corner. Every register shares the SRAM's clock
# path down to one pin, where early and late arrivals are 0.05 ns apart.
def sram_tables(folder, golden_late_ns=3.3):
    folder.mkdir()
    macros = [(f"g_map[{layer}].u_map.u_macro", "sky130_sram_1kbyte_1rw1r_8x1024_8", 8) for layer in range(6)]
    macros += [("u_golden.u_macro", "sky130_sram_2kbyte_1rw1r_32x512_8", 32),
               ("u_cand_table.u_macro", "sky130_sram_1kbyte_1rw1r_32x256_8", 32)]
    for corner in CORNERS:
        rows = ["# parasitics extracted", f"# macros {len(macros)}"]
        for instance, kind, width in macros:
            for port in (0, 1):
                late = golden_late_ns if corner == "ss_100C_1v60" and instance == "u_golden.u_macro" and port == 0 else 3.3
                rows.append(f"port\t{instance}\t{kind}\tclk{port}\t{width}\t1\t3.0000\t3.3000")
                rows.append(f"capture\t{instance}\tclk{port}\tread{port}_reg/CLK\tread{port}_reg/D\t"
                            f"sky130_fd_sc_hd__sdfxtp_1\t3.0000\t{late:.4f}\t-0.1000\t3.0000\t0.4000\t3.0000\t"
                            f"clock_root/X\t1.0000\t1.0500")
        rows.append("# end")
        (folder / f"sram_window_{corner}.tsv").write_text("\n".join(rows) + "\n")
    for level in ("kempten_am", "am_bank"):
        (folder / f"{level}.v").write_text("")
        for corner in CORNERS:
            (folder / f"{level}_{corner}.spef").write_text("")
    return ["python3", SCRIPTS / "sram_window.py", "--top-netlist", folder / "kempten_am.v",
            "--bank-netlist", folder / "am_bank.v", "--spef", str(folder / "{level}_{corner}.spef"),
            "--out", folder, "judge"]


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
    # Every table is well formed, and in each case one clock pin is late at the slow corner: an inner
    # register past the insertion limit, the top's port register, or one bank's port register.
    command = ["python3", SCRIPTS / "clock_checks.py", "--flat"]
    cases.append(("insertion delay", command + [clock_tables(out / "insertion", inner_late_ns=6.5)],
                  "insertion delay 6.500"))
    cases.append(("top and bank skew", command + [clock_tables(out / "top_skew", top_late_ns=4.6)],
                  "top_port_reg/CLK and u_bank0/port_reg/CLK are 0.250 ns apart"))
    cases.append(("bank and bank skew", command + [clock_tables(out / "bank_skew", top_late_ns=4.35, bank3_late_ns=4.6)],
                  "u_bank3/port_reg/CLK and u_bank2/port_reg/CLK are 0.250 ns apart"))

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
    # Views missing, a bank register given as the top's reference, and a session timed against
    # another pin than the reference.
    cases.append(("missing views", ["python3", SCRIPTS / "flat_timing.py", "--top-netlist", out / "none.v",
                                    "--bank-netlist", out / "none.v", "--spef", str(out / "{level}_{corner}.spef"),
                                    "--out", out / "flat", "judge"], "is missing"))
    cases.append(("bank reference", flat_run(out / "bank_reference", "u_bank0/port_reg/CLK", "u_bank0/port_reg/CLK"),
                  "is a bank register"))
    cases.append(("reference not taken", flat_run(out / "not_taken", "top_reg/CLK", "u_bank0/inner_reg/CLK"),
                  "was not timed against top_reg/CLK"))

    # POWER
    # No final netlist, a gated clock annotated at the full rate with its enable low, and cells that
    # do not add up to the tool's groups.
    cases.append(("no final netlist", ["python3", SCRIPTS / "power_ratio.py", "--simulator", out / "none",
                                       "--bench-logs", out, "--top-netlist", out / "none.v", "--bank-netlist",
                                       out / "none.v", "--spef", str(out / "{level}.spef"), "--out", out / "power",
                                       "run"], "no gate-level activity"))
    cases.append(("gate at full rate", power_run(out / "full_rate", gated_rate=1.0),
                  "u_hit.u_strip_gate.u_cell is annotated at 1.000 of the root clock's rate"))
    cases.append(("groups apart", power_run(out / "groups_apart", clock_sum_mw=0.5),
                  "the cells of group clock add up to 0.500 mW"))

    # SRAM READ WINDOW
    # The golden copy's port-0 register clocked 1.1 ns after the others: the macro's dout turns unknown
    # 1 ns after its own edge, before that register has sampled, and the common-path credit does not
    # close the gap.
    cases.append(("sram clock early", sram_tables(out / "sram_window", golden_late_ns=4.4),
                  "u_golden.u_macro/clk0 is 0.300 ns too early for read0_reg/CLK"))

    # One register whose clock path shares no pin with its SRAM's gets no credit and fails.
    no_common = sram_tables(out / "sram_window_no_common")
    table = out / "sram_window_no_common" / "sram_window_ff_n40C_1v95.tsv"
    table.write_text(table.read_text().replace("\tclock_root/X\t1.0000\t1.0500", "\t\t\t", 1))
    cases.append(("sram no common pin", no_common, "share no clock pin"))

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

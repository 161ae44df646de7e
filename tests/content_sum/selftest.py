#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import shutil
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[2]
CONTENT_SUM = ROOT / "scripts/content_sum.py"

# The left edge of this box, in dbu, reads 00 1C 05 02 in the XY record, which is the header of a
# BGNSTR record. A search for the header bytes instead of a walk over the records would clear the
# 24 bytes that follow it.
DECOY_X = 0x001C0502


def write_gds(path, leaf_x=0, decoy_top=700):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    leaf = layout.create_cell("LEAF")
    met1 = layout.layer(68, 20)
    leaf.shapes(met1).insert(db.Box(leaf_x, 0, leaf_x + 100, 200))
    top.insert(db.CellInstArray(leaf.cell_index(), db.Trans(db.Vector(1000, 0))))
    top.shapes(met1).insert(db.Box(DECOY_X, 0, DECOY_X + 500, decoy_top))
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = True
    layout.write(str(path), options)


# The writer stamps whole seconds from a clock that can trail time.time(), so the second copy is
# rewritten until its stamp has moved.
def write_later(path, earlier):
    deadline = time.time() + 5
    write_gds(path)
    while path.read_bytes() == earlier.read_bytes() and time.time() < deadline:
        time.sleep(0.2)
        write_gds(path)


def gzip_copy(source, target, mtime):
    with open(target, "wb") as raw, gzip.GzipFile(filename="", fileobj=raw, mode="wb", mtime=mtime) as packed:
        packed.write(source.read_bytes())


def content_sum(*paths):
    result = subprocess.run(["python3", str(CONTENT_SUM), *map(str, paths)], capture_output=True)
    return result.returncode, result.stdout.decode(), result.stderr.decode()


# A stream that fails to sum gives its error text, which matches no sum.
def sum_of(path):
    status, text, error = content_sum(path)
    if status != 0:
        return f"{path.name}: {error.strip()}"
    return text.split()[0]


def plain_sum(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    out = Path(parser.parse_args().out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)

    # STREAMS
    first = out / "first.gds"
    second = out / "second.gds"
    moved = out / "moved.gds"
    decoy = out / "decoy.gds"
    write_gds(first)
    write_later(second, first)
    write_gds(moved, leaf_x=10)
    write_gds(decoy, decoy_top=710)

    truncated = out / "truncated.gds"
    truncated.write_bytes(first.read_bytes()[:first.stat().st_size // 2])
    not_gds = out / "notes.gds"
    not_gds.write_text("MAGIC cell list\n")
    gzip_copy(first, out / "first.gds.gz", mtime=1)
    gzip_copy(second, out / "second.gds.gz", mtime=2)
    truncated_gz = out / "truncated.gds.gz"
    truncated_gz.write_bytes((out / "first.gds.gz").read_bytes()[:-20])

    # OTHER FILES
    renamed = out / "first.bin"
    shutil.copy(first, renamed)
    others = [renamed, out / "empty.odb", out / "script.tcl", out / "back\\slash.v", ROOT / "Makefile"]
    others[1].write_bytes(b"")
    others[2].write_text("global_placement -density 0.6\n")
    others[3].write_text("module slash; endmodule\n")

    cases = []

    def check(name, passed, detail=""):
        cases.append(passed)
        print(f"{'ok  ' if passed else 'FAIL'}  {name}{': ' + detail if detail and not passed else ''}")

    # SAME SHAPES
    check("dates differ in the plain sums", plain_sum(first) != plain_sum(second)
          and first.stat().st_size == second.stat().st_size)
    check("decoy header present", first.read_bytes().count(bytes.fromhex("001c0502")) > 2)
    check("same shapes, same sum", sum_of(first) == sum_of(second))
    check("gzip, same sum as the stream", sum_of(out / "first.gds.gz") == sum_of(first)
          and sum_of(out / "second.gds.gz") == sum_of(first))

    # CHANGED SHAPES
    check("moved shape, other sum", sum_of(moved) != sum_of(first))
    check("edge after decoy header, other sum", sum_of(decoy) != sum_of(first))

    # BROKEN STREAMS
    for path in (truncated, not_gds, truncated_gz, out / "missing.gds"):
        status, text, _ = content_sum(path)
        check(f"{path.name} fails", status != 0 and text == "", f"exit {status}, output {text!r}")
    status, text, _ = content_sum(first, truncated)
    check("failure among good files", status != 0 and text.count("\n") == 1 and str(first) in text
          and str(truncated) not in text, f"exit {status}, output {text!r}")

    # PLAIN FILES
    expected = subprocess.run(["sha256sum", *map(str, others)], capture_output=True).stdout.decode()
    status, text, _ = content_sum(*others)
    check("other files as sha256sum", status == 0 and text == expected, f"{text!r} against {expected!r}")

    failed = cases.count(False)
    print(f"{len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

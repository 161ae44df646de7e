#!/usr/bin/env python3
"""Small layouts for the pin purpose check's self-test, written at run time.

good: a met3 wire on 70/20 with its pin on 70/16 and label on 70/5 inside it, and a met2 pin
      drawn on both purposes in a child cell;
bad:  the same, but the child's met2 pin exists on 69/16 alone, as the bank's pins did when the
      bank was streamed without the kit's layer map.
"""
import argparse
import os

import klayout.db as db


def write(path, child_drawn):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("pin_case")
    child = layout.create_cell("pin_block")
    met3 = layout.layer(70, 20)
    met3_pin = layout.layer(70, 16)
    met3_label = layout.layer(70, 5)
    met2 = layout.layer(69, 20)
    met2_pin = layout.layer(69, 16)
    top.shapes(met3).insert(db.Box(0, 0, 20000, 300))
    top.shapes(met3_pin).insert(db.Box(0, 0, 300, 300))
    top.shapes(met3_label).insert(db.Text("wire", db.Trans(150, 150)))
    child.shapes(met2_pin).insert(db.Box(0, 0, 140, 330))
    if child_drawn:
        child.shapes(met2).insert(db.Box(0, 0, 140, 330))
    # A top wire ends on the child's pin.
    top.shapes(met2).insert(db.Box(5000, 5000, 5140, 5300))
    top.insert(db.CellInstArray(child.cell_index(), db.Trans(5000, 5300)))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    write(os.path.join(options.out, "good.gds"), True)
    write(os.path.join(options.out, "bad.gds"), False)


if __name__ == "__main__":
    main()

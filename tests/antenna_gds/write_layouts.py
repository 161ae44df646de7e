#!/usr/bin/env python3
import argparse
import os
import shutil

import klayout.db as db

DESIGN = "long_wire"
ROW_Y = 5440  # dbu, second row
PIN_Y = 6640
HOP = 5000  # length of the met4 jumper

# Cell origins, and pin points on li1 from the kit's cell LEF
DRIVER_ORIGIN = 10120
GATE_ORIGIN = 299920
DIODE_ORIGIN = 299000  # two sites left of the gate's cell
DRIVER_X = DRIVER_ORIGIN + 1205  # drv, buf_1 X
GATE_X = GATE_ORIGIN + 485  # rcv, inv_1 A
DIODE_X = DIODE_ORIGIN + 460  # ant, diode_2 DIODE

STACK = [("li1", "L1M1_PR"), ("met1", "M1M2_PR"), ("met2", "M2M3_PR"), ("met3", "M3M4_PR")]


def stack(x, top):
    return [f"{layer} ( {x} {PIN_Y} ) {via}" for layer, via in STACK[:top]]


def wire(layer, start, end):
    return f"{layer} ( {start} {PIN_Y} ) ( {end} * )"


def write_def(path, routes, diode):
    components = [("drv", "buf_1", DRIVER_ORIGIN), ("rcv", "inv_1", GATE_ORIGIN)]
    components += [("ant", "diode_2", DIODE_ORIGIN)] if diode else []
    pins = "( drv X ) ( rcv A )" + (" ( ant DIODE )" if diode else "")
    with open(path, "w") as stream:
        stream.write(f'VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN {DESIGN} ;\n'
                     "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 320000 16320 ) ;\n")
        stream.write(f"COMPONENTS {len(components)} ;\n")
        for name, cell, x in components:
            stream.write(f"- {name} sky130_fd_sc_hd__{cell} + PLACED ( {x} {ROW_Y} ) N ;\n")
        stream.write("END COMPONENTS\nNETS 1 ;\n")
        stream.write(f"- long {pins} + USE SIGNAL\n  + ROUTED " + "\n  NEW ".join(routes) + " ;\n")
        stream.write("END NETS\nEND DESIGN\n")


# The cells are cleared after the DEF is read and filled from the kit's GDS, as in the top's stream.
def write_gds(def_path, gds_path, platform, layer_map):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = layer_map
    config.lef_files = [f"{platform}/techlef/sky130_fd_sc_hd__nom.tlef", f"{platform}/lef/sky130_fd_sc_hd.lef"]
    config.read_lef_with_def = False
    config.produce_fills = False
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.cell(DESIGN)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    layout.read(f"{platform}/gds/sky130_fd_sc_hd.gds")

    final = db.Layout()
    final.dbu = layout.dbu
    final.create_cell(DESIGN).copy_tree(top)
    empty = [cell.name for cell in final.each_cell() if cell.is_empty()]
    if empty:
        raise SystemExit(f"ERROR: no layout for {', '.join(empty)}")
    final.write(gds_path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, help="the kit's sky130_fd_sc_hd folder")
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    shutil.rmtree(options.out, ignore_errors=True)
    os.makedirs(options.out)

    # LAYOUTS
    # The gate sees 284 um of met3 before the driver joins on met4, which is far over the
    # limit without diffusion. A hop to met4 near the gate or a diode on met1 repairs it.
    near_driver = DRIVER_X + HOP
    near_gate = GATE_X - HOP
    bad = (stack(DRIVER_X, 4) + [wire("met4", DRIVER_X, near_driver), f"met3 ( {near_driver} {PIN_Y} ) M3M4_PR",
                                 wire("met3", near_driver, GATE_X)] + stack(GATE_X, 3))
    hop = (stack(DRIVER_X, 3) + [wire("met3", DRIVER_X, near_gate), f"met3 ( {near_gate} {PIN_Y} ) M3M4_PR",
                                 wire("met4", near_gate, GATE_X)] + stack(GATE_X, 4))
    diode = bad + stack(DIODE_X, 1) + [wire("met1", DIODE_X, GATE_X)]
    for name, routes, with_diode in (("bad", bad, False), ("hop", hop, False), ("diode", diode, True)):
        def_path = os.path.join(options.out, f"{name}.def")
        write_def(def_path, routes, with_diode)
        write_gds(def_path, os.path.join(options.out, f"{name}.gds"), options.platform, options.layer_map)
        print(f"wrote {name}.def and {name}.gds")


if __name__ == "__main__":
    main()

import argparse
import re
import sys

import klayout.db as kdb

SLICE = "tse_slice"
SLICE_COUNT = 4
SRAM_MACRO = re.compile(r"RM_IHPSG13_1P_\d+x\d+_c\d_bm_bist$")   # the macros, not their leaf cells
DEVICE_LAYERS = ["Activ", "GatPoly", "Cont"]
METAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

failures = []


def report(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures.append(item)


# KIT LAYERS
def drawn_layers(path, names):
    """Layer and datatype of each name's drawing purpose, from the kit's layer properties."""
    text = open(path).read()
    found = {}
    for name, source in re.findall(r"<name>(\w+)\.drawing</name>\s*<source>(\d+/\d+)", text):
        if name in names:
            layer, datatype = source.split("/")
            found[name] = (int(layer), int(datatype))
    missing = [name for name in names if name not in found]
    if missing:
        sys.exit(f"gds-readback: no drawing layer for {missing} in {path}")
    return found


def lef_size(path, macro):
    text = open(path).read()
    match = re.search(rf"MACRO {macro}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        sys.exit(f"gds-readback: no SIZE for {macro} in {path}")
    return float(match.group(1)), float(match.group(2))


# SHAPES
def has_shapes(cell, layer_index):
    """Whether the cell or anything below it draws on the layer."""
    return layer_index is not None and not cell.begin_shapes_rec(layer_index).at_end()


def instance_count(cell, child_name):
    count = 0
    for inst in cell.each_inst():
        if inst.cell.name == child_name:
            count += inst.size() if inst.is_regular_array() else 1
    return count


def check_size(cell, expected, dbu, item):
    box = cell.bbox()
    if box.empty():
        report(False, item, f"{cell.name} is empty, LEF gives {expected[0]:.3f} x {expected[1]:.3f} um")
        return
    width, height = box.width() * dbu, box.height() * dbu
    ok = abs(width - expected[0]) < 0.01 and abs(height - expected[1]) < 0.01
    report(ok, item, f"{width:.3f} x {height:.3f} um, LEF gives {expected[0]:.3f} x {expected[1]:.3f} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--layers", required=True, help="the kit's .lyp layer properties")
    parser.add_argument("--top", default="tse_top")
    parser.add_argument("--top-lef", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--sram", action="append", required=True, help="an SRAM macro that must be present")
    args = parser.parse_args()

    layers = drawn_layers(args.layers, DEVICE_LAYERS + METAL_LAYERS)
    layout = kdb.Layout()
    layout.read(args.gds)
    dbu = layout.dbu
    index = {name: layout.find_layer(*pair) for name, pair in layers.items()}
    print(f"GDS readback of {args.gds}, database unit {dbu} um")

    # TOP CELL
    tops = [cell.name for cell in layout.top_cells()]
    report(tops == [args.top], "top/cell", f"top cells {tops}")
    top = layout.cell(args.top)
    if top is None:
        print("gds-readback: FAIL")
        return 1
    check_size(top, lef_size(args.top_lef, args.top), dbu, "top/size")

    # SLICES
    slice_cell = layout.cell(SLICE)
    placed = instance_count(top, SLICE) if slice_cell is not None else 0
    report(placed == SLICE_COUNT, "slice/instances", f"{placed} instances of {SLICE} in {args.top}")
    if slice_cell is not None:
        check_size(slice_cell, lef_size(args.slice_lef, SLICE), dbu, "slice/size")
        for group, names in (("devices", DEVICE_LAYERS), ("metals", METAL_LAYERS)):
            empty = [name for name in names if not has_shapes(slice_cell, index[name])]
            report(not empty, f"slice/{group}", f"{SLICE} draws on {len(names) - len(empty)} of {names}"
                   + (f", none on {empty}" if empty else ""))
        children = sum(1 for _ in slice_cell.each_inst())
        report(children > 0, "slice/cells", f"{children} instances inside {SLICE}")

    # SRAMS
    srams = [cell for cell in layout.each_cell() if SRAM_MACRO.match(cell.name)]
    missing = sorted(set(args.sram) - {cell.name for cell in srams})
    report(not missing, "sram/cells", f"SRAM macros {sorted(cell.name for cell in srams)}"
           + (f", missing {missing}" if missing else ""))
    for sram in srams:
        parents = {layout.cell(index_of).name: instance_count(layout.cell(index_of), sram.name)
                   for index_of in sram.each_parent_cell()}
        empty = [name for name in DEVICE_LAYERS if not has_shapes(sram, index[name])]
        report(not empty, f"sram/{sram.name}", f"placed in {parents}, "
               + (f"nothing on {empty}" if empty else f"draws on {DEVICE_LAYERS}"))

    print(f"gds-readback: {'PASS' if not failures else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

# ----------------------------------------------------------------
# compare_masks.py    GDS of a change against its start, by layer
# ----------------------------------------------------------------

# Usage: $PYTHON_EXE scripts/compare_masks.py START.gds CHANGED.gds
# Layers are compared flat by XOR. The metal and via layers from M1 up may
# differ; any other layer that differs fails the check.

import sys

import klayout.db as db

METAL_LAYERS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9",
                21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8", 95: "V9"}
NAMES = {1: "well", 2: "fin", 7: "gate", 8: "dummy", 10: "gate cut", 11: "active", 12: "nselect", 13: "pselect",
         16: "LIG", 17: "LISD", 18: "V0", 88: "SLVT", 97: "LVT", 98: "SRAM", 100: "boundary", 101: "comp", 235: "die area"}


def layer_name(layer, datatype):
    name = METAL_LAYERS.get(layer) or NAMES.get(layer, "layer")
    return f"{name} {layer}/{datatype}"


def main():
    if len(sys.argv) != 3:
        print("FAIL masks: usage compare_masks.py START.gds CHANGED.gds")
        return 2
    layouts = []
    for path in sys.argv[1:]:
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"FAIL masks: cannot read {path}: {error}")
            return 2
        if len(layout.top_cells()) != 1:
            print(f"FAIL masks: {path} has {len(layout.top_cells())} top cells")
            return 2
        layouts.append(layout)

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    if not keys:
        print("FAIL masks: no layers")
        return 2

    failures = 0
    changed = []
    print(f"{'layer':<22} {'start shapes':>14} {'changed shapes':>14} {'XOR area (um2)':>16}  result")
    for layer, datatype in sorted(keys):
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            top = layout.top_cells()[0]
            regions.append(db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        area = difference.area() * layouts[0].dbu ** 2
        if difference.is_empty():
            result = "same"
        elif layer in METAL_LAYERS:
            result = "differs"
            changed.append(METAL_LAYERS[layer] if datatype == 0 else f"{METAL_LAYERS[layer]} {layer}/{datatype}")
        else:
            result = "FAIL, below the first metal"
            failures += 1
        print(f"{layer_name(layer, datatype):<22} {regions[0].count():>14} {regions[1].count():>14} {area:>16.4f}  {result}")

    print(f"masks that differ: {', '.join(changed) if changed else 'none'}")
    if failures:
        print(f"FAIL masks: {failures} layers below the first metal differ")
        return 1
    print("PASS masks: no layer below the first metal differs")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Check that a hand-off GDS draws on M1 to M7 and nothing above.

Usage: gds_layers.py GDS TOP

Reads the merged GDS with KLayout's Python module and, through the whole
hierarchy under TOP, looks for shapes on each metal and via layer of the kit
(GDS layer numbers of the ASAP7 layer map, datatype 0). It passes when M1 to
M7 each hold shapes and V7, M8, V8 and M9 hold none. A file that cannot be
read, a missing top cell or an empty M1 to M7 layer fails too.
"""

import sys

try:
    import klayout.db as db
except ImportError:
    try:
        import pya as db
    except ImportError:
        print("gds layers: FAIL the klayout module is not installed for this python")
        sys.exit(1)

USED = {"M1": 19, "V1": 21, "M2": 20, "V2": 25, "M3": 30, "V3": 35, "M4": 40,
        "V4": 45, "M5": 50, "V5": 55, "M6": 60, "V6": 65, "M7": 70}
BARRED = {"V7": 75, "M8": 80, "V8": 85, "M9": 90}


def fail(message):
    print(f"gds layers: FAIL {message}")
    sys.exit(1)


def first_shape(layout, top, number):
    """True when a shape lies on layer NUMBER/0 anywhere under TOP."""
    index = layout.find_layer(number, 0)
    if index is None:
        return False
    shapes = top.begin_shapes_rec(index)
    return not shapes.at_end()


def main():
    if len(sys.argv) != 3:
        fail("usage: gds_layers.py GDS TOP")
    path, name = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:  # KLayout raises its own error types
        fail(f"cannot read {path}: {error}")
    top = layout.cell(name)
    if top is None:
        fail(f"{path} has no cell {name}")
    failed = False
    for layer, number in USED.items():
        if not first_shape(layout, top, number):
            print(f"gds layers: FAIL {layer} ({number}/0) holds no shape")
            failed = True
    for layer, number in BARRED.items():
        if first_shape(layout, top, number):
            print(f"gds layers: FAIL {layer} ({number}/0) holds shapes")
            failed = True
    if failed:
        sys.exit(1)
    print(f"gds layers: PASS {name} draws on M1 to M7 with their vias, "
          f"and holds no shape on V7, M8, V8 or M9")


if __name__ == "__main__":
    main()

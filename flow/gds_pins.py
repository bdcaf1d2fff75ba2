import sys

import klayout.db as db

# Pin shapes arrive on the pin datatype alone. The kit's rules and a parent's
# wires see metal on datatype 20 only, so each is drawn there too.
PIN_LAYERS = {(68, 16): (68, 20), (69, 16): (69, 20), (70, 16): (70, 20), (71, 16): (71, 20)}


def main():
    source, target, top_name = sys.argv[1:4]
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    if top is None:
        sys.exit("%s has no cell %s" % (source, top_name))
    copied = 0
    for (layer, datatype), (metal_layer, metal_datatype) in PIN_LAYERS.items():
        pin_index = layout.find_layer(layer, datatype)
        if pin_index is None:
            continue
        metal_index = layout.layer(metal_layer, metal_datatype)
        shapes = top.shapes(pin_index)
        for shape in shapes.each():
            if shape.is_text():
                continue
            top.shapes(metal_index).insert(shape)
            copied += 1
    if copied == 0:
        sys.exit("%s: no pin shapes in %s" % (source, top_name))
    layout.write(target)
    print("%s: %d pin shapes copied to datatype 20" % (target, copied))


if __name__ == "__main__":
    main()

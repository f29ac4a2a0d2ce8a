"""Draw a block's pin shapes as metal in its GDS: python pin_metal.py LAYOUT.gds TECHNOLOGY.lyt"""

import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def datatypes(technology):
    lefdef = ElementTree.parse(technology).find("reader-options/lefdef")
    return int(lefdef.findtext("pins-datatype")), int(lefdef.findtext("routing-datatype"))


def main(path, technology):
    pin_datatype, routing_datatype = datatypes(technology)
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()

    # The layout is streamed with its pins on the pin datatype alone, which the kit's DRC deck and a
    # top's extraction do not read as metal. Between a pin's edge and the router's access point the
    # pin would then be open, so each pin shape is copied onto its layer's routing datatype.
    copied = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != pin_datatype:
            continue
        shapes = top.shapes(index)
        top.shapes(layout.layer(info.layer, routing_datatype)).insert(shapes)
        copied += shapes.size()
    if copied == 0:
        sys.exit(f"{path}: no pin shapes on datatype {pin_datatype}")

    # Without time stamps, an unchanged layout gives the same file, which sign-off compares.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(path, options)
    print(f"pin metal: {copied} pin shapes of {top.name} drawn on datatype {routing_datatype}")


if __name__ == "__main__":
    main(*sys.argv[1:])

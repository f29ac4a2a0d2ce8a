"""Merge the partitions' layouts into the top's GDS.

The top is streamed with each partition as an empty cell. Each partition's own GDS fills that cell:
its top-level shapes on the same layers, and its instances, which point to the top's cell of the
same name where there is one (the kit's cells, which must then have the same outline) and to a copy
otherwise. Every placement of a partition keeps its own orientation, since only the cell's contents
change.

    python merge_gds.py TOP.gds MERGED.gds PARTITION.gds [PARTITION.gds ...]
"""

import sys

import klayout.db as db


def merge(layout, path):
    part = db.Layout()
    part.read(path)
    source = part.top_cell()
    target = layout.cell(source.name)
    if target is None:
        sys.exit(f"{path}: the top has no cell {source.name}")
    if not target.is_empty() or target.child_cells() > 0:
        sys.exit(f"{path}: cell {source.name} of the top is not empty")

    for index in part.layer_indexes():
        shapes = source.shapes(index)
        if shapes.size() > 0:
            target.shapes(layout.layer(part.get_info(index))).insert(shapes)

    mapped = {}
    copied = 0
    for child_index in source.each_child_cell():
        child = part.cell(child_index)
        existing = layout.cell(child.name)
        if existing is not None:
            if existing.dbbox() != child.dbbox():
                sys.exit(f"{path}: cell {child.name} differs from the top's ({child.dbbox()} against {existing.dbbox()})")
            mapped[child_index] = existing.cell_index()
        else:
            copy = layout.create_cell(child.name)
            copy.copy_tree(child)
            mapped[child_index] = copy.cell_index()
            copied += 1

    placed = 0
    for instance in source.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = mapped[instance.cell_index]
        target.insert(array)
        placed += 1
    print(f"merged {path}: {source.name}, {placed} instances, {copied} cells copied")
    return source.name


def main(top_path, merged_path, part_paths):
    layout = db.Layout()
    layout.read(top_path)
    top = layout.top_cell()
    for path in part_paths:
        name = merge(layout, path)
        placements = [str(instance.trans) for instance in top.each_inst()
                      if layout.cell(instance.cell_index).name == name]
        print(f"  {name} placed {len(placements)} times: {', '.join(placements)}")
    layout.write(merged_path)


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], sys.argv[3:])

# rpc_top GDS stream

import os
import re
import sys

import pya


def main():
    # read the DEF with the platform's layer map and absolute LEF paths
    # The technology file's LEF paths count from the DEF's folder, and a
    # missing LEF drops the signal vias with only a warning, so every LEF is
    # given here by its full path.
    tech = pya.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
    options.lefdef_config.read_lef_with_def = False
    layout = pya.Layout()
    print(f"stream: reading {in_def}")
    layout.read(in_def, options)
    top = layout.cell(design)

    # empty every cell but the top and the vias
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # fill the standard cells from the platform's GDS
    for path in cell_gds.split():
        print(f"stream: reading {path}")
        layout.read(path)

    # bring in each hardened block
    # The block's own GDS holds the same standard cells and vias, so those
    # keep the copies already read, and only the block's own cell is taken.
    skip = pya.LoadLayoutOptions()
    skip.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    for path in block_gds.split():
        source = pya.Layout()
        source.read(path)
        name = source.top_cell().name
        abstract = layout.cell(name)
        if abstract is None:
            print(f"stream: error: {name} from {path} is not in {in_def}")
            return 1
        abstract.name = f"{name}_abstract"
        print(f"stream: reading {path} for {name}")
        layout.read(path, skip)
        block = layout.cell(name)
        for parent_index in list(abstract.each_parent_cell()):
            parent = layout.cell(parent_index)
            for instance in [item for item in parent.each_inst() if item.cell_index == abstract.cell_index()]:
                instance.cell_index = block.cell_index()
        layout.delete_cell(abstract.cell_index())

    # keep the top's tree alone
    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(design).copy_tree(top)
    errors = 0
    pattern = re.compile(allow_empty) if allow_empty else None
    for cell in result.each_cell():
        if cell.name == design:
            continue
        if cell.is_empty() and not (pattern and pattern.match(cell.name)):
            print(f"stream: error: {cell.name} has no layout")
            errors += 1
        elif cell.is_empty():
            print(f"stream: {cell.name} is empty, as allowed")
        if re.search(r"\$\d+$", cell.name):
            print(f"stream: error: {cell.name} is a renamed copy")
            errors += 1
    if errors:
        print(f"stream: {errors} errors")
        return 1

    result.write(out_file)
    print(f"stream: wrote {out_file} with {result.cells()} cells")
    return 0


sys.exit(main())

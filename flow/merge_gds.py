import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="*", default=[], help="GDS of hardened blocks, placed as their own cells")
    parser.add_argument("--empty", default="", help="cells that may stay without a layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The layer map comes from the technology. Its LEF paths are relative to wherever the DEF lies, so the
    # LEFs are named here in full, or the DEF's vias would be lost with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cell layouts replace the empty cells that the DEF left for each master
    for gds in args.gds:
        layout.read(gds)

    # A block's GDS carries the kit's cells too. Cells that are already read are kept as they are, so the
    # block's copies are not laid over them a second time.
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    def shape_count(cell):
        return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())

    # Cells that the DEF made from LEF stay ghost cells after the kit's GDS has filled them, and the reader
    # fills a ghost cell again. The filled ones lose the mark first.
    if args.blocks:
        for cell in layout.each_cell():
            if not cell.is_empty():
                cell.ghost_cell = False

    for gds in args.blocks:
        shapes_before = {cell.cell_index(): (cell.name, shape_count(cell)) for cell in layout.each_cell()
                         if not cell.is_empty()}
        layout.read(gds, block_options)
        changed = [name for index, (name, count) in shapes_before.items()
                   if not layout.is_valid_cell_index(index) or shape_count(layout.cell(index)) != count]
        if changed:
            sys.exit(f"{gds} changed cells that were already read: {', '.join(sorted(changed)[:5])}")

    allowed = re.compile(args.empty) if args.empty else None
    missing = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() or cell.is_ghost_cell():
            if allowed and allowed.fullmatch(cell.name):
                continue
            missing.append(cell.name)
    if missing:
        sys.exit(f"no layout for {', '.join(sorted(missing))}")

    # Cells of the kit that the design does not use are dropped
    used = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in used:
            layout.delete_cell(cell.cell_index())

    # Every via that the DEF's wiring names must have become a cell with shapes
    with open(args.def_file) as handle:
        text = handle.read()
    wiring = text[text.find("\nSPECIALNETS"):text.find("\nEND NETS")]
    named = set(re.findall(r"\)\s+([A-Za-z_]\w*)", wiring)) - {"RECT", "MASK", "NEW", "VIRTUAL"}
    lost = sorted(via for via in named if not layout.has_cell(f"VIA_{via}") or layout.cell(f"VIA_{via}").is_empty())
    if lost:
        sys.exit(f"vias named in the DEF but not built: {', '.join(lost)}")

    # And every component became an instance
    components = int(re.search(r"^COMPONENTS\s+(\d+)", text, re.MULTILINE).group(1))
    instances = sum(1 for instance in top.each_inst() if not instance.cell.name.startswith("VIA_"))
    if instances != components:
        sys.exit(f"the DEF has {components} components, the GDS {instances} instances")

    # No time stamps, so the same DEF always gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"{args.out}: top cell {top.name}, {len(used)} cells")


if __name__ == "__main__":
    main()

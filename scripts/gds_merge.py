"""Stream a DEF to GDS with the kit's cell layouts; macros with no layout are left as empty cells."""

import argparse
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # The technology's reader settings give the layer map, pins and labels. Its LEF paths would count
    # from the DEF's folder, so they are replaced by the given ones, which the caller passes whole.
    # It would also draw the keep-out's placement blockage on a layer of its own, in the area that
    # must hold no shape of the block.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.produce_placement_blockages = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    if not layout.has_cell(arguments.top):
        sys.exit(f"{arguments.def_file} has no design {arguments.top}")

    # Cells from LEF
    # The reader draws each LEF macro as its abstract. Those are emptied, so that the kit's layouts
    # fill them, and a macro with no layout stays empty rather than keeping its pins as metal.
    macros = lef_macros(arguments.lef)
    for cell in layout.each_cell():
        if cell.name in macros:
            cell.clear()

    for path in arguments.gds:
        layout.read(path)

    # Top cell alone
    merged = db.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(arguments.top)
    top.copy_tree(layout.cell(arguments.top))

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name != arguments.top)
    missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    orphans = [cell.name for cell in merged.each_cell() if cell.name != arguments.top and cell.parent_cells() == 0]
    for name in empty:
        print(f"{'missing' if name in missing else 'empty, allowed'}: {name}")
    if missing or orphans:
        sys.exit(f"{len(missing)} cells have no layout and {len(orphans)} cells are not placed in {arguments.top}")

    merged.write(arguments.out)
    print(f"wrote {arguments.out}: {sum(1 for _ in merged.each_cell())} cells")


if __name__ == "__main__":
    main()

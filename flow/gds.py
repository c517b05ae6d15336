#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

missing = [path for path in [args.def_file, args.tech] + args.lef + args.gds if not os.path.isfile(path)]
if missing:
    sys.exit(f"gds: missing {' '.join(missing)}")

# cell layouts
# One layout per file, because both sram macros hold OpenRAM leaf cells of the
# same names. The reader then copies the second set under new names.
libraries = []
for path in args.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)

# reader settings
# The LEF paths are made absolute. The technology file counts them from the
# DEF's folder, and a LEF that is not found loses the vias with only a warning.
# Blockages stay in the database, and the flow draws no metal fill.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layouts = libraries
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_fills = False
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
if not layout.has_cell(args.top):
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")
top = layout.cell(args.top)

# a cell that no GDS holds is left empty by the reader, with only a warning
empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty())
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout: {' '.join(empty[:20])}")

writer = db.SaveLayoutOptions()
writer.format = "GDS2"
writer.select_cell(top.cell_index())
temporary = args.out + ".tmp"
layout.write(temporary, writer)
os.replace(temporary, args.out)
print(f"gds: {args.out}, {len(top.called_cells())} cells under {args.top}")

"""Routed DEF to GDS, with the kit's cells from their own GDS."""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lyt", required=True, help="the platform's KLayout technology, for its layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="GDS of the cells")
parser.add_argument("--empty", nargs="*", default=[], help="macros that have no GDS")
parser.add_argument("--out", required=True)
args = parser.parse_args()

technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
config = options.lefdef_config

# The .lyt names its LEFs relative to the DEF's folder, so they are given
# here in full, else the vias of the routing are lost with only a warning
config.lef_files = args.lef
config.macro_layout_files = args.gds
config.macro_resolution_mode = 2
config.produce_obstructions = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# Every placed cell must come from a GDS, but for the macros that have none
empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                if layout.cell(instance.cell_index).is_empty()})
unexpected = [name for name in empty if name not in args.empty]
if unexpected:
    sys.exit(f"gds: no layout for {', '.join(unexpected)}")

# The DEF's pins land on the pin datatype alone. Copy them to the drawn
# layer too, so that the metal of each port is there for the decks.
pin_datatype = config.pins_datatype
copied = 0
for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    if info.datatype != pin_datatype:
        continue
    drawn = layout.layer(info.layer, 0)
    shapes = top.shapes(layer)
    top.shapes(drawn).insert(shapes)
    copied += shapes.size()

layout.write(args.out)
print(f"gds: {top.name}, {top.child_instances()} instances, {copied} pin shapes copied, "
      f"empty: {', '.join(empty) or 'none'}")

"""GDS copy without write dates."""

import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read and write the layout as it is, so that the same layout always gives the same bytes
layout = db.Layout()
layout.read(args.gds)
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.out, options)
print(f"gds_rewrite: {layout.top_cell().name}, {layout.cells()} cells; wrote {args.out}")

# a tile file that the top's own files instantiate (package, clock gate, FIFO) stays
import json
import os
import re
import sys

root = sys.argv[1]
top = json.load(open(os.path.join(root, "designs/qdb.json")))["files"]
tile_design = json.load(open(os.path.join(root, "designs/qdb_tile.json")))
tile = tile_design["files"]
own = [name for name in top if name not in tile]
text = "".join(open(os.path.join(root, name)).read() for name in own)
kept = []
for name in top:
    module = os.path.splitext(os.path.basename(name))[0]
    if name not in tile or (module != tile_design["top"] and re.search(r"\b%s\b" % module, text)):
        kept.append(os.path.join(root, name))
print(" ".join(kept))

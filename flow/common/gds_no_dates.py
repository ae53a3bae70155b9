"""Writes a GDS file again with zero dates in its library and structure
headers, so that an unchanged database streams to an unchanged file.

Usage: gds_no_dates.py FILE   (rewritten in place)
"""
import os
import sys

import klayout.db as db

path = sys.argv[1]
layout = db.Layout()
layout.read(path)
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
temporary = path + ".nodate"
layout.write(temporary, options)
os.replace(temporary, path)
print(f"{path}: written without dates, {os.path.getsize(path)} bytes")

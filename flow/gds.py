import datetime
import mmap
import re
import struct
import sys

import pya

# variables from the command line: klayout -zz -rd name=value -r flow/gds.py
tech_file = globals()["tech"]
def_file = globals()["def"]
gds_file = globals()["out"]
lef_files = globals()["lefs"].split()
cell_files = globals()["cells"].split()
allow_empty = re.compile(globals()["allow_empty"])
fixed_time = datetime.datetime.strptime(globals()["time"], "%Y-%m-%dT%H:%M:%SZ")

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options

# the LEF paths of the technology count from its own folder, so they are given in full here,
# or the DEF's vias go missing with only a warning; cells come in as empty placeholders
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell layouts by name
library = {}
for path in cell_files:
    source = pya.Layout()
    source.read(path)
    for cell in source.each_cell():
        library.setdefault(cell.name, (source, cell.cell_index()))

missing = []
black_boxes = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if cell.name in library:
        source, index = library[cell.name]
        cell.copy_tree(source.cell(index))
    elif allow_empty.fullmatch(cell.name):
        black_boxes.append(cell.name)
    else:
        missing.append(cell.name)

if missing:
    print("no layout for: " + " ".join(sorted(missing)))
    sys.exit(1)

layout.write(gds_file)

# The library and every structure carry the time of writing, so a rebuilt layout would differ
# from the one handed off. Both of their dates (modified and accessed) get the fixed time.
stamp = struct.pack(">6h", fixed_time.year, fixed_time.month, fixed_time.day,
                    fixed_time.hour, fixed_time.minute, fixed_time.second) * 2
records = 0
ended = False
with open(gds_file, "r+b") as file, mmap.mmap(file.fileno(), 0) as data:
    offset = 0
    while offset < len(data):
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4:
            print("unreadable record at byte %d of %s" % (offset, gds_file))
            sys.exit(1)
        if kind in (0x01, 0x05):
            data[offset + 4:offset + 28] = stamp
            records += 1
        elif kind == 0x04:
            ended = True
            break
        offset += length
if not ended or records == 0:
    print("%s has no library end or no dates" % gds_file)
    sys.exit(1)
print(
    "wrote %s: %d cells, black boxes %s, %d dates set to %s"
    % (gds_file, layout.cells(), " ".join(sorted(black_boxes)) or "none", records, globals()["time"])
)

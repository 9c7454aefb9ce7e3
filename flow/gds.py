# GDS merge

import re
import sys

import pya


def fail(message):
    print("gds: " + message)
    sys.exit(1)


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))
    return names


lefs = lefs.split()
cells = cells.split()

# read the DEF with the platform's layer map and the LEF views
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print("gds: read %s, top cell %s, %d cells" % (def_file, top.name, layout.cells()))

# load the cell layouts from the kit
library = pya.Layout()
for path in cells:
    library.read(path)
print("gds: %d cell layouts from %d files" % (library.cells(), len(cells)))

# Put each cell's own layout in place of its LEF view, and keep it as an instance.
masters = lef_macros(lefs)
empty = re.compile(allow_empty)
replaced = 0
emptied = []
for index in range(layout.cells()):
    cell = layout.cell(index)
    if cell is None or cell.cell_index() == top.cell_index() or cell.name not in masters:
        continue
    source = library.cell(cell.name)
    if source is None:
        if not empty.match(cell.name):
            fail("no layout for %s" % cell.name)
        cell.clear()
        emptied.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1
print("gds: %d cells from the kit, %d left empty (%s)" % (replaced, len(emptied), " ".join(sorted(emptied))))

# write it
layout.write(out)
print("gds: wrote %s" % out)

# GDS of a routed level: its DEF streamed with the kit's LEF/DEF layer map, cells merged in
#
# klayout -zz -r flow/scripts/gds_merge.py -rd def_file=DEF -rd lefs="LEF.." -rd gds="GDS.."
#   -rd tech_file=LYT -rd out_file=GDS [-rd allow_empty=REGEX]

import re
import sys

import pya

tech = pya.Technology()
tech.load(tech_file)  # noqa: F821 (given by -rd)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split()  # noqa: F821
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.top_cell()

# Cells keep only their own layout. The LEF geometry of a cell is an abstract, not metal: the
# kit's memories put a pin 24 nm from a supply bar, which the deck reads as an M4 spacing fault
# inside the memory. A cell without layout stays empty, as in the stock flow.
placed = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        placed.add(cell.name)
        cell.clear()

# cells from their own GDS
for path in gds.split():  # noqa: F821
    layout.read(path)

# Every cell that this level places needs layout. Cells inside a hardened block's GDS were
# judged when that block was streamed.
allow_empty = globals().get("allow_empty", "")
empty = re.compile(allow_empty) if allow_empty else None
missing = []
for cell in layout.each_cell():
    if cell.name not in placed:
        continue
    if cell.is_empty() and cell.child_cells() == 0 and cell.parent_cells() > 0:
        if empty is None or not empty.match(cell.name):
            missing.append(cell.name)
if missing:
    print("gds: cells without layout: " + " ".join(sorted(missing)[:20]))
    sys.exit(1)

# Hardened blocks stand where the DEF puts them. The DEF reader mirrors an FS block about its
# origin without lifting it by its height, which put lanes 4 and 5 of the top onto lanes 0 and 1.
# The DEF location is the lower left corner of the placed block in every orientation.
blocks = set(globals().get("blocks", "").split())
if blocks:
    def_text = open(def_file).read()  # noqa: F821
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    placements = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)\s*\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\w+)", def_text, re.M):
        if master in blocks:
            placements.setdefault(master, []).append((float(x) / units, float(y) / units, orient))
    moved = 0
    for master, places in placements.items():
        cell = layout.cell(master)
        box = cell.dbbox()
        width, height = box.right, box.top
        instances = [inst for inst in top.each_inst() if inst.cell_index == cell.cell_index()]
        if len(instances) != len(places):
            print(f"gds: {len(instances)} instances of {master} against {len(places)} in the DEF")
            sys.exit(1)
        for inst in instances:
            near = min(places, key=lambda p: abs(p[0] - inst.dbbox().left) + abs(p[1] - inst.dcplx_trans.disp.y))
            x, y, orient = near
            trans = {
                "N": pya.DTrans(pya.DTrans.R0, x, y),
                "FS": pya.DTrans(pya.DTrans.M0, x, y + height),
                "FN": pya.DTrans(pya.DTrans.M90, x + width, y),
                "S": pya.DTrans(pya.DTrans.R180, x + width, y + height),
            }[orient]
            before = inst.dbbox()
            inst.dcplx_trans = pya.DCplxTrans(trans)
            after = inst.dbbox()
            if abs(before.left - after.left) + abs(before.bottom - after.bottom) > 0.001:
                moved += 1
            places.remove(near)
    print(f"gds: {moved} block instances put where the DEF places them")

# Layers of other cell files can leave a second top cell behind.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.delete()

# No dates in the library header, so that a rebuild gives the same file and the sign-off run
# of a block stays valid for the level above.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out_file, save_options)  # noqa: F821
print(f"gds: {out_file} written, top cell {top.name}")

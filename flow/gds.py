# GDS of the final DEF with the kit's cell, pad and SRAM layouts and the kit's seal ring.
# Run as: klayout -zz -r flow/gds.py (FLOW_OUT and DESIGN_JSON from make)
import json
import os
import re
import subprocess
import sys

import pya

out = os.environ["FLOW_OUT"]
design = json.load(open(os.environ["DESIGN_JSON"]))
top = design["top"]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
klayout_tech = os.path.join(kit, "libs.tech", "klayout")
kit_scripts = os.path.join(klayout_tech, "tech", "scripts")

# Technology with the kit's layer map and the LEFs that the database was built from. The LEF paths
# are given in full, because the technology's own entries count from the DEF's folder and a missing
# LEF costs the signal vias with no more than a warning.
tech = pya.Technology()
tech.load(os.path.join(klayout_tech, "tech", "sg13g2.lyt"))
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(klayout_tech, "tech", "sg13g2.map")
lefs = [
    os.path.join(kit, "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "libs.ref", "sg13g2_io", "lef", "sg13g2_io.lef"),
]
lefs += [os.path.join(kit, "libs.ref", "sg13g2_sram", "lef", f"{macro}.lef") for macro in design["macros"]]
lefdef.lef_files = lefs
lefdef.read_lef_with_def = True

# DEF, then the cell layouts in place of the LEF abstracts
layout = pya.Layout()
layout.read(os.path.join(out, "final.def"), options)
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
gds_files = [
    os.path.join(kit, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "libs.ref", "sg13g2_io", "gds", "sg13g2_io.gds"),
]
gds_files += [os.path.join(kit, "libs.ref", "sg13g2_sram", "gds", f"{macro}.gds") for macro in design["macros"]]
for path in gds_files:
    layout.read(path)

# Bond pads of our own, 70 um wide in the band outside every pad cell, with a plate on Metal2 to
# TopMetal2 that abuts the pad cell's pin strip. The platform's bond pad puts TopVia2 under its
# opening (Pad.kR) and ends its opening at the pad cell's edge, where the cell's pin strip is only
# 3 um long (Pad.fR). Ours has no TopVia2, and its dfpad and opening stop 8 um short of the pad cell,
# so that every metal leaves the pad through 8 um of its own plate.
pad_width, pad_depth, exit_length, opening_inset = 70.0, 70.0, 8.0, 2.1
bondpad_cell = layout.create_cell("emgc_bondpad")
bondpad = bondpad_cell.cell_index()


def box(left, bottom, right, top):
    return pya.Box(round(left / layout.dbu), round(bottom / layout.dbu), round(right / layout.dbu), round(top / layout.dbu))


pad_top = pad_depth - exit_length
for number in (10, 30, 50, 67, 126, 134):
    bondpad_cell.shapes(layout.layer(number, 0)).insert(box(0, 0, pad_width, pad_depth))
bondpad_cell.shapes(layout.layer(41, 0)).insert(box(0, 0, pad_width, pad_top))
bondpad_cell.shapes(layout.layer(9, 0)).insert(box(opening_inset, opening_inset, pad_width - opening_inset, pad_top - opening_inset))

# Via2 to Via4 on a 1 um grid and TopVia1 on a 2 um grid, 3.5 um inside the dfpad
for number, side, pitch in ((29, 0.19, 1.0), (49, 0.19, 1.0), (66, 0.19, 1.0), (125, 0.42, 2.0)):
    shapes = bondpad_cell.shapes(layout.layer(number, 0))
    columns = int((pad_width - 7.0 - side) / pitch) + 1
    rows = int((pad_top - 7.0 - side) / pitch) + 1
    left = (pad_width - (columns - 1) * pitch - side) / 2
    bottom = (pad_top - (rows - 1) * pitch - side) / 2
    for column in range(columns):
        for row in range(rows):
            x, y = left + column * pitch, bottom + row * pitch
            shapes.insert(box(x, y, x + side, y + side))

offset = pya.Trans(pya.Vector(round(5.0 / layout.dbu), round(-pad_depth / layout.dbu)))
pads = [instance for instance in layout.cell(top).each_inst() if instance.cell.name.startswith("sg13g2_IOPad")]
for instance in pads:
    layout.cell(top).insert(pya.CellInstArray(bondpad, instance.trans * offset))
print(f"gds: {len(pads)} bond pads")

# Top cell alone, and a check that every cell got its layout
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))
errors = 0
# The SRAMs' bit-cell kit has a few cells that are empty by design
empty_allowed = ("RM_IHPSG13_1P_BITKIT_16x2_",)
for cell in merged.each_cell():
    if cell.is_empty() and not cell.name.startswith(empty_allowed):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)
plain = os.path.join(out, "final_plain.gds")
merged.write(plain)
with open(os.path.join(out, "final.def")) as handle:
    header = handle.read(100000)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
corners = [int(value) for value in re.search(r"DIEAREA((?: \( -?\d+ -?\d+ \))+)", header).group(1).replace("(", " ").replace(")", " ").split()]
die_width = (max(corners[0::2]) - min(corners[0::2])) / units
die_height = (max(corners[1::2]) - min(corners[1::2])) / units
print(f"gds: {plain}, die {die_width:.2f} x {die_height:.2f} um, {merged.cells()} cells")

# Seal ring by the kit's script, inside the die's outer 70 um
environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=klayout_tech)
sealed = os.path.join(out, "final_unfilled.gds")
subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(kit_scripts, "sealring.py"),
                "-rd", f"width={die_width}", "-rd", f"height={die_height}",
                "-rd", f"input={plain}", "-rd", f"output={sealed}"],
               env=environment, check=True)
print(f"gds: {sealed} with seal ring")

# Fill by our own tiled script. The kit's filler.py had not finished its metal step after 20
# minutes on this die, even without Activ.
final = os.path.join(out, "final.gds")
subprocess.run(["klayout", "-zz", "-r", os.path.join(os.path.dirname(__file__), "fill.py"),
                "-rd", f"input={sealed}", "-rd", f"output={final}"], check=True)
print(f"gds: {final} with fill")

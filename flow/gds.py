import os
import re
import subprocess
import time

import pya

started = time.time()
flow_home = os.environ["FLOW_HOME"]
pdk_root = os.environ["PDK_ROOT"]
platform = f"{flow_home}/platforms/ihp-sg13g2"
sram_gds = f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/gds"
def_file = globals()["layout_def"]
gds_file = globals()["output"]


def note(text):
    print(f"{time.time() - started:7.1f} s  {text}", flush=True)


# views and sizes from the flow's settings
query = 'source flow/settings.tcl; puts $top; puts $die_side; puts $tech_lef; puts [join $cell_lefs "\\n"]'
lines = subprocess.run(["tclsh"], input=query, capture_output=True, text=True, check=True).stdout.split()
top_name, die_side, tech_lef, cell_lefs = lines[0], float(lines[1]), lines[2], lines[3:]

cell_gds = [f"{platform}/gds/sg13g2_stdcell.gds", f"{platform}/gds/sg13g2_io.gds", f"{platform}/gds/bondpad_70x70.gds"]
for lef in cell_lefs:
    name = os.path.basename(lef)[:-4]
    if name.startswith("RM_IHPSG13"):
        cell_gds.append(f"{sram_gds}/{name}.gds")

# the SRAMs' bit kit cells hold no shapes of their own
empty_allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr"
                           r"|POWER_ramtap|TAP|TAP_LR)$")

# layer numbers and datatypes of the kit
ACTIV, GATPOLY, CONT, NSD, PSD, NWELL, SALBLOCK, TRANS, EDGESEAL = 1, 5, 6, 7, 14, 31, 28, 26, 39
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
DRAWING, PIN, BLOCK, FILLER, NOFILL = 0, 2, 21, 22, 23
NO_METAL_FILLER = 160

# LEF and DEF through the platform's layer map, every macro an empty cell that its GDS fills in
technology = pya.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [tech_lef] + cell_lefs
config.map_file = f"{platform}/sg13g2.map"
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    raise SystemExit(f"no cell {top_name} in {def_file}")
note(f"read {def_file}: {top.child_instances()} instances")

for path in cell_gds:
    layout.read(path)
note(f"merged {len(cell_gds)} cell libraries")

# library cells that the design does not use
for cell_index in [cell.cell_index() for cell in layout.top_cells() if cell.name != top_name]:
    layout.prune_cell(cell_index, -1)

missing = [cell.name for cell in layout.each_cell()
           if cell.is_ghost_cell() or (cell.is_empty() and cell.cell_index() != top.cell_index()
                                       and not empty_allowed.match(cell.name))]
if missing:
    raise SystemExit(f"cells without a layout: {' '.join(sorted(missing)[:20])}")


def layer(number, datatype):
    return layout.layer(number, datatype)


# pin shapes of the top cell also on the drawing datatype, so that the metal under each port label is real
for number in METALS.values():
    pins = pya.Region(top.shapes(layer(number, PIN)))
    drawn = pya.Region(top.shapes(layer(number, DRAWING)))
    top.shapes(layer(number, DRAWING)).insert(pins - drawn)

# seal ring from the kit's cell, flattened into the top cell
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    raise SystemExit("the kit's SG13_dev cell library is not loaded (KLAYOUT_PATH, klayout -n sg13g2)")
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge_box = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
side = die_side - 2 * edge_box
seal = layout.add_pcell_variant(library, declaration.id(), {"w": f"{side}u", "l": f"{side}u"})
top.insert(pya.CellInstArray(seal, pya.Trans())).flatten()
note("seal ring")

# fill area: inside the seal ring, clear of the pad ring, macros and bond pads
dbu = layout.dbu
um = lambda value: int(round(value / dbu))
inside = pya.Region(top.shapes(layer(EDGESEAL, DRAWING))).holes()
if inside.is_empty():
    raise SystemExit("the seal ring has no inner edge")
blocks = pya.Region()
rows = pya.Region()
for instance in top.each_inst():
    cell = instance.cell
    box = pya.Region(instance.bbox())
    if cell.name.startswith("sg13g2_") and not cell.name.startswith(("sg13g2_IOPad", "sg13g2_Corner",
                                                                       "sg13g2_Filler")):
        rows += box
    else:
        blocks += box
rows.merge()
blocks.merge()
free = inside - blocks.sized(um(2.0))
open_area = free - rows.sized(um(1.5))
note("fill regions")


skipped = sorted({instance.cell.cell_index() for instance in top.each_inst()
                  if not instance.cell.name.startswith("sg13g2_")
                  or instance.cell.name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler"))})


def shapes_outside_blocks(number, datatype):
    # top wiring and standard cells, flattened; macros and pads are kept out whole
    iterator = top.begin_shapes_rec(layer(number, datatype))
    iterator.unselect_cells(skipped)
    return pya.Region(iterator)


def fill(region, pattern_cell, width, height, pitch_x, pitch_y):
    if region.is_empty():
        return 0
    origin = pya.Point(0, 0)
    before = top.child_instances()
    top.fill_region(region, pattern_cell.cell_index(), pya.Box(0, 0, um(pitch_x), um(pitch_y)), origin)
    return top.child_instances() - before


def pattern(name, shapes):
    cell = layout.create_cell(name)
    for (number, datatype), box in shapes:
        cell.shapes(layer(number, datatype)).insert(pya.Box(um(box[0]), um(box[1]), um(box[2]), um(box[3])))
    return cell


# metal fill: 5 x 2 um bars on a 6.2 x 3.2 um grid (50 %), clear of every wire and pin of the layer
metal_space = {"Metal1": 1.5, "Metal2": 1.5, "Metal3": 2.0, "Metal4": 2.0, "Metal5": 2.0}
no_metal = pya.Region(top.begin_shapes_rec(layer(NO_METAL_FILLER, DRAWING)))
for name, number in METALS.items():
    if name.startswith("TopMetal"):
        continue
    occupied = shapes_outside_blocks(number, DRAWING) + shapes_outside_blocks(number, PIN)
    occupied += pya.Region(top.begin_shapes_rec(layer(number, NOFILL)))
    target = free - occupied.sized(um(metal_space[name])) - no_metal
    if name == "Metal1":
        target -= rows
    cell = pattern(f"fill_{name}", [((number, FILLER), (0.6, 0.6, 5.6, 2.6))])
    note(f"{name} fill: {fill(target, cell, 5.0, 2.0, 6.2, 3.2)} bars")

# top metal fill: 10 x 5 um plates on a 13 x 8 um grid, 3 um from the grid and the ring
for name in ("TopMetal1", "TopMetal2"):
    number = METALS[name]
    occupied = pya.Region(top.begin_shapes_rec(layer(number, DRAWING)))
    target = free - occupied.sized(um(3.0)) - no_metal
    cell = pattern(f"fill_{name}", [((number, FILLER), (1.5, 1.5, 11.5, 6.5))])
    note(f"{name} fill: {fill(target, cell, 10.0, 5.0, 13.0, 8.0)} plates")

# Activ and GatPoly fill only where no cell stands, since the rows hold wells and gates of their own
front_end = pya.Region()
for number in (ACTIV, GATPOLY, CONT, NWELL, PSD, SALBLOCK, TRANS):
    front_end += pya.Region(top.shapes(layer(number, DRAWING)))
target = open_area - front_end.sized(um(1.5))
cell = pattern("fill_Activ_GatPoly", [((ACTIV, FILLER), (0.0, 0.0, 3.4, 3.4)),
                                      ((GATPOLY, FILLER), (4.5, 1.0, 9.5, 2.4))])
note(f"Activ and GatPoly fill: {fill(target, cell, 11.0, 5.0, 11.0, 5.0)} tiles")

# global densities over the die
die = pya.Region(pya.Box(0, 0, um(die_side), um(die_side)))
die_area = die.area()
for name, number in [("Activ", ACTIV), ("GatPoly", GATPOLY)] + list(METALS.items()):
    area = 0
    for datatype in (DRAWING, FILLER):
        region = pya.Region(top.begin_shapes_rec(layer(number, datatype)))
        region.merge()
        area += region.area()
    print(f"density {name} {100.0 * area / die_area:.1f} %", flush=True)

layout.write(gds_file)
note(f"wrote {gds_file}")

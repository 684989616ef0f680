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
# A level may ask for denser fill: GatPoly over the Activ tiles (gatpoly_fill_over_activ 1) and, on the metal
# layers that dense_metal_fill lists, tiles fitted closer to the wires. Neither is used unless its settings set it.
query = ('source flow/settings.tcl; puts $top; puts $die_side; '
         'puts [expr {[info exists gatpoly_fill_over_activ] ? $gatpoly_fill_over_activ : 0}]; '
         'puts [join [expr {[info exists dense_metal_fill] ? $dense_metal_fill : {}}] ,]; '
         'puts $tech_lef; puts [join $cell_lefs "\\n"]')
lines = subprocess.run(["tclsh"], input=query, capture_output=True, text=True, check=True).stdout.split("\n")
top_name, die_side, tech_lef = lines[0], float(lines[1]), lines[4]
cell_lefs = [line for line in lines[5:] if line]
gatpoly_over_activ = lines[2] == "1"
dense_metal = [name for name in lines[3].split(",") if name]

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
seal = layout.add_pcell_variant(library, declaration.id(), {"w": f"{side:.3f}u", "l": f"{side:.3f}u"})
top.insert(pya.CellInstArray(seal, pya.Trans())).flatten()
note("seal ring")

# fill area: inside the seal ring, clear of the pad ring, macros and bond pads
dbu = layout.dbu
um = lambda value: int(round(value / dbu))
inside = pya.Region(top.shapes(layer(EDGESEAL, DRAWING))).holes()
if inside.is_empty():
    raise SystemExit("the seal ring has no inner edge")
pad_cells = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")
blocks = pya.Region()
rows = pya.Region()
macros = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("RM_IHPSG13"):
        macros.insert(instance.bbox())
        blocks.insert(instance.bbox())
    elif name.startswith(pad_cells):
        blocks.insert(instance.bbox())
    elif name.startswith("sg13g2_"):
        rows.insert(instance.bbox())
rows.merge()
blocks.merge()
macros.merge()
free = inside - blocks.sized(um(2.0))
open_area = free - rows.sized(um(1.5))
note("fill regions")


skipped = sorted({instance.cell.cell_index() for instance in top.each_inst()
                  if instance.cell.name.startswith(("RM_IHPSG13",) + pad_cells)})


def shapes_outside_blocks(number, datatype):
    # wiring, vias and standard cells, flattened; macros and pads are kept out whole
    iterator = top.begin_shapes_rec(layer(number, datatype))
    iterator.unselect_cells(skipped)
    return pya.Region(iterator)


def pattern(name, shapes):
    cell = layout.create_cell(name)
    for (number, datatype), box in shapes:
        cell.shapes(layer(number, datatype)).insert(pya.Box(um(box[0]), um(box[1]), um(box[2]), um(box[3])))
    return cell


def fill(region, cell, pitch_x, pitch_y, space, on_grid=True):
    # tiles on a fixed grid, or fitted to each piece; returns what is left free, less the space to the tiles laid
    left = pya.Region()
    if not region.is_empty():
        top.fill_region(region, cell.cell_index(), pya.Box(0, 0, um(pitch_x), um(pitch_y)),
                        pya.Point(0, 0) if on_grid else None, left, pya.Vector(um(space), um(space)), None)
    return left


# metal fill: 4.4 um squares at 5.2 um (72 %, under the 75 % that any window allows), 0.6 um clear of the layer's
# own wires and pins, then 1 um squares at 1.42 um in what is left. The small squares keep 0.25 um to the wires plus
# 0.21 um inside their tile, so that they stand 0.42 um from wires and from each other, the kit's filler space, and
# fit any gap of 1.92 um. Over the rows Metal1 fills only between the rails. The SRAMs hold no Metal5, so Metal5
# fills over them too, clear of the wires that cross them.
no_metal = pya.Region(top.begin_shapes_rec(layer(NO_METAL_FILLER, DRAWING)))
for name, number in METALS.items():
    if name.startswith("TopMetal"):
        continue
    if name == "Metal5":
        occupied = pya.Region(top.begin_shapes_rec(layer(number, DRAWING)))
        occupied += pya.Region(top.begin_shapes_rec(layer(number, PIN)))
        area = (free + (macros & inside)).merged()
    else:
        occupied = shapes_outside_blocks(number, DRAWING) + shapes_outside_blocks(number, PIN)
        area = free
    occupied += pya.Region(top.begin_shapes_rec(layer(number, NOFILL)))
    target = area - occupied.sized(um(0.6)) - no_metal
    if name == "Metal1":
        small = pattern(f"fill_{name}_small", [((number, FILLER), (0.3, 0.3, 1.3, 1.3))])
        fill(target, small, 1.6, 1.6, 0.0, on_grid=False)
    elif name in dense_metal:
        # dense: large squares fitted to each piece at 0.45 um from the wires, then 1 x 4.8 um bars upright and
        # flat, at 0.46 um like the small squares, in the gaps between wires, then the small squares
        target = area - occupied.sized(um(0.05)) - no_metal
        large = pattern(f"fill_{name}_large", [((number, FILLER), (0.4, 0.4, 4.8, 4.8))])
        taken = target - fill(target, large, 5.2, 5.2, 0.6, on_grid=False)
        for kind, box, pitch in (("upright", (0.21, 0.21, 1.21, 5.01), (1.42, 5.22)),
                                 ("flat", (0.21, 0.21, 5.01, 1.21), (5.22, 1.42))):
            target = area - occupied.sized(um(0.25)) - no_metal - taken
            bar = pattern(f"fill_{name}_{kind}", [((number, FILLER), box)])
            taken += target - fill(target, bar, pitch[0], pitch[1], 0.0, on_grid=False)
        target = area - occupied.sized(um(0.25)) - no_metal - taken
        small = pattern(f"fill_{name}_small", [((number, FILLER), (0.21, 0.21, 1.21, 1.21))])
        fill(target, small, 1.42, 1.42, 0.0, on_grid=False)
    else:
        large = pattern(f"fill_{name}_large", [((number, FILLER), (0.4, 0.4, 4.8, 4.8))])
        taken = target - fill(target, large, 5.2, 5.2, 0.6)
        target = area - occupied.sized(um(0.25)) - no_metal - taken
        small = pattern(f"fill_{name}_small", [((number, FILLER), (0.21, 0.21, 1.21, 1.21))])
        fill(target, small, 1.42, 1.42, 0.0, on_grid=False)
    note(f"{name} fill")

# top metal fill: 10 x 5 um plates at 13 x 8 um, 3 um clear of the grid and the ring
for name in ("TopMetal1", "TopMetal2"):
    number = METALS[name]
    occupied = pya.Region(top.begin_shapes_rec(layer(number, DRAWING)))
    target = free - occupied.sized(um(3.0)) - no_metal
    fill(target, pattern(f"fill_{name}", [((number, FILLER), (1.5, 1.5, 11.5, 6.5))]), 13.0, 8.0, 0.0)
    note(f"{name} fill")

# Activ and then GatPoly fill only where no cell stands, since the rows hold wells and gates of their own.
# 3.4 um Activ squares at 5 um; with gatpoly_fill_over_activ each square lies under a 4.2 um GatPoly square that
# overhangs it by 0.4 um on every side (end cap at least 0.18 um) and keeps 0.8 um to its neighbours' (GFil.c).
# GatPoly fill keeps 1.1 um from drawn Activ, GatPoly, Cont, pSD and SalBlock and from NWell (GFil.d and GFil.e)
# and Activ fill 1.1 um from drawn Cont and GatPoly (AFil.c); the fill area keeps 1.5 um from all of them.
front_end = pya.Region()
for number in (ACTIV, GATPOLY, CONT, NWELL, PSD, SALBLOCK, TRANS):
    front_end += pya.Region(top.shapes(layer(number, DRAWING)))
target = open_area - front_end.sized(um(1.5))
if gatpoly_over_activ:
    activ = pattern("fill_Activ_GatPoly", [((ACTIV, FILLER), (0.8, 0.8, 4.2, 4.2)),
                                           ((GATPOLY, FILLER), (0.4, 0.4, 4.6, 4.6))])
else:
    activ = pattern("fill_Activ", [((ACTIV, FILLER), (0.8, 0.8, 4.2, 4.2))])
gatpoly = pattern("fill_GatPoly", [((GATPOLY, FILLER), (0.5, 0.5, 5.5, 1.9))])
fill(fill(target, activ, 5.0, 5.0, 0.3), gatpoly, 10.0, 2.5, 0.0)
note("Activ and GatPoly fill")

# global densities: each cell's own area times its placements, then the top cell's shapes and fill
placements = {}
for instance in top.each_inst():
    placements[instance.cell.cell_index()] = placements.get(instance.cell.cell_index(), 0) + instance.size()
die_area = (um(die_side)) ** 2
for name, number in [("Activ", ACTIV), ("GatPoly", GATPOLY)] + list(METALS.items()):
    area = 0
    for datatype in (DRAWING, FILLER):
        index = layer(number, datatype)
        for cell_index, count in placements.items():
            region = pya.Region(layout.cell(cell_index).begin_shapes_rec(index))
            area += count * region.merged().area()
        area += pya.Region(top.shapes(index)).merged().area()
    print(f"density {name} {100.0 * area / die_area:.1f} %", flush=True)

# pattern and seal ring cells left over as top cells
for cell_index in [cell.cell_index() for cell in layout.top_cells() if cell.name != top_name]:
    layout.prune_cell(cell_index, -1)

layout.write(gds_file)
note(f"wrote {gds_file}")

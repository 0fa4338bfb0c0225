# ============================================================================
# picture.py : layout picture of a stage database
# ============================================================================

# klayout -zz -r flow/common/picture.py -rd odb=DB -rd png=FILE
# OpenROAD writes the DEF, and klayout reads it with the kit's LEFs and
# any given by -rd lefs=A,B. With -rd clock=1 the wires of the clock trunk
# are drawn in red and those of the clock leaves in orange, and with
# -rd spine=PREFIX the cells whose instance name starts with PREFIX in
# blue.

import glob
import os
import shutil
import subprocess
import tempfile

import pya

odb_path = odb  # noqa: F821 (set by -rd)
png_path = png  # noqa: F821
width = int(globals().get("width", "1200"))

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lef_files = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(platform, name + ".lef") for name in ("fakeram_256x64", "fakeregfile_64x64")]
extra = globals().get("lefs", "")
lef_files += [os.path.abspath(path) for path in extra.split(",") if path]

# DEF from the database
scratch = tempfile.mkdtemp(prefix="picture_")
def_path = os.path.join(scratch, "layout.def")
clock_path = os.path.join(scratch, "clock_nets.txt")
script = ("read_db {}\nwrite_def {}\n"
          "set names [open {} w]\n"
          "foreach net [[ord::get_db_block] getNets] {{\n"
          "    if {{[$net getSigType] ne \"CLOCK\"}} continue\n"
          "    set kind trunk\n"
          "    foreach iterm [$net getITerms] {{\n"
          "        set master [[[$iterm getInst] getMaster] getName]\n"
          "        if {{![$iterm isOutputSignal] && [regexp {{^(SDF|DFF|ICG|fakeram|fakeregfile|cpe_slice)}} $master]}} {{ set kind leaf }}\n"
          "    }}\n"
          "    puts $names \"$kind [$net getName]\"\n"
          "}}\n"
          "close $names\n").format(os.path.abspath(odb_path), def_path, clock_path)
subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1"],
               input=script, text=True, check=True, stdout=subprocess.DEVNULL)

# layout
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.read_lef_with_def = False
lefdef.lef_files = lef_files
lefdef.produce_cell_outlines = True
lefdef.produce_placement_blockages = True
lefdef.produce_regions = False
lefdef.produce_via_geometry = False
with_clock = globals().get("clock", "0") == "1"
spine_prefix = globals().get("spine", "")
lefdef.net_property_name = 1
lefdef.instance_property_name = 1

view = pya.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()

# Clock wires and chosen cells, each on a layer of its own
layout = view.cellview(0).layout()
top = view.cellview(0).cell
routing = ["M{}".format(index) for index in range(1, 10)]
# With -rd cells=1 the cells are drawn filled, without fill, tap and
# decap cells, and the macros and slices as outlines; the outline layer,
# which every fill cell crowds, is then left out.
with_cells = globals().get("cells", "0") == "1"
if spine_prefix or with_cells:
    spine_layer = layout.layer(pya.LayerInfo(1010, 0, "SPINE"))
    cell_layer = layout.layer(pya.LayerInfo(1011, 0, "CELLS"))
    macro_layer = layout.layer(pya.LayerInfo(1012, 0, "MACROS"))
    spines = 0
    cells = 0
    for instance in top.each_inst():
        name = str(instance.property(1) or "").replace("\\", "")
        master = instance.cell.name
        if spine_prefix and name.startswith(spine_prefix):
            top.shapes(spine_layer).insert(instance.bbox())
            spines += 1
        elif not with_cells or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        elif instance.bbox().width() > 20000:
            top.shapes(macro_layer).insert(instance.bbox())
        else:
            top.shapes(cell_layer).insert(instance.bbox())
            cells += 1
    if spine_prefix and spines == 0:
        raise RuntimeError("picture: no cell named {}*".format(spine_prefix))
    if with_cells and cells == 0:
        raise RuntimeError("picture: no cell drawn")
    print("picture: {} cells named {}*, {} other cells".format(spines, spine_prefix, cells))
if with_clock:
    # trunk nets reach no register, clock gate, memory or slice clock pin
    clock_nets = {}
    with open(clock_path) as handle:
        for line in handle:
            if line.strip():
                kind, name = line.split(None, 1)
                clock_nets[name.strip()] = kind
    layers = {kind: layout.layer(pya.LayerInfo(1000 + number, 0, "CLOCK_" + kind.upper()))
              for number, kind in enumerate(("leaf", "trunk"))}
    count = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).name not in routing:
            continue
        for shape in top.shapes(index).each():
            kind = clock_nets.get(shape.property(1))
            if kind is not None:
                top.shapes(layers[kind]).insert(shape)
                count += 1
    if count == 0:
        raise RuntimeError("picture: no clock wire found in {}".format(odb_path))
    trunks = sum(1 for kind in clock_nets.values() if kind == "trunk")
    print("picture: {} clock wire shapes of {} clock nets, {} of them trunk nets".format(
        count, len(clock_nets), trunks))
view.add_missing_layers()

# Layers: cell and macro outlines, placement blockages and macro pins;
# with -rd supply=1 also the supply straps of M5 and above
colours = {
    "OUTLINE": 0x606060,
    "PLACEMENT_BLK": 0xff8080,
    "M4.PIN": 0x4060ff,
    "M5.SPNET": 0x20b020,
    "M6.SPNET": 0xd0a000,
    "M7.SPNET": 0xc040c0,
    "M8.SPNET": 0x00a0a0,
    "M9.SPNET": 0xa05020,
    "CLOCK_LEAF": 0xf0a040,
    "CLOCK_TRUNK": 0xe00000,
    "SPINE": 0x2080ff,
    "CELLS": 0x909090,
    "MACROS": 0x404040,
}
with_supply = globals().get("supply", "0") == "1"
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    name = ""
    if properties.layer_index() >= 0:
        name = layout.get_info(properties.layer_index()).name
    key = "PLACEMENT_BLK" if name.endswith("PLACEMENT_BLK") else name
    visible = key in colours and (with_supply or not key.endswith(".SPNET")) \
        and not (with_cells and key == "OUTLINE")
    properties.visible = visible
    if visible:
        properties.frame_color = colours[key]
        properties.fill_color = colours[key]
        properties.dither_pattern = 1 if key == "OUTLINE" else 1 if key == "MACROS" else (0 if key in ("CLOCK_LEAF", "CLOCK_TRUNK", "SPINE", "CELLS") else 2)
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
box = view.cellview(0).cell.dbbox()
height = max(1, int(round(width * box.height() / box.width())))
view.zoom_box(box)
view.save_image(png_path, width, height)
shutil.rmtree(scratch)
print("picture: {}".format(png_path))

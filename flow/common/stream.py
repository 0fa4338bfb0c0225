# ============================================================================
# stream.py : GDS of a finished level
# ============================================================================

# klayout -zz -r flow/common/stream.py -rd def=DEF -rd gds=GDS -rd top=NAME
#         -rd lefs=A,B -rd cell_gds=A,B -rd empty=NAME,NAME

import os
import sys

import pya

def_path = os.path.abspath(globals()["def"])
gds_path = os.path.abspath(gds)  # noqa: F821 (set by -rd)
top_name = top  # noqa: F821
lef_files = [os.path.abspath(path) for path in lefs.split(",") if path]  # noqa: F821
cell_layouts = [os.path.abspath(path) for path in cell_gds.split(",") if path]  # noqa: F821
empty_allowed = set(name for name in globals().get("empty", "").split(",") if name)

# The platform's technology gives the layer map. Its LEF paths count from
# the DEF's folder, so the LEFs are named here in full.
technology = pya.Technology()
technology.load(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_path, options)
top_cell = layout.cell(top_name)
if top_cell is None:
    sys.exit("stream: no cell {} in {}".format(top_name, def_path))

# cell views from LEF are replaced by their layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_layouts:
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top_cell)

errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if cell.name in empty_allowed:
            print("stream: {} has no layout and stays empty".format(cell.name))
        else:
            print("stream: ERROR {} has no layout".format(cell.name))
            errors += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print("stream: ERROR orphan cell {}".format(cell.name))
        errors += 1

if errors:
    sys.exit("stream: {} errors, no GDS written".format(errors))

result.write(gds_path)
print("stream: wrote {} with {} cells".format(gds_path, result.cells()))

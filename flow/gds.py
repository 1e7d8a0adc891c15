# =============================================================================
# gds.py                 Final layout streamed to GDS by KLayout
# =============================================================================

import collections
import fnmatch
import os
import re
import subprocess
import sys

import klayout.db as db

# Flow settings
query = """
source flow/settings.tcl
puts $build_dir
puts $synth(top)
puts $finish(layer_tech)
puts [concat [list $kit(tech_lef)] $kit(cell_lefs) [lmap macro $kit(macros) { string cat $platform_dir/lef/$macro.lef }]]
puts $finish(cell_gds)
puts $kit(macros)
"""
lines = subprocess.run(["tclsh"], input=query, capture_output=True, text=True, check=True).stdout.splitlines()
build_dir, top_name, layer_tech = lines[0], lines[1], lines[2]
lef_files, gds_files, macros = lines[3].split(), lines[4].split(), lines[5].split()
def_file = os.path.join(build_dir, "final.def")
gds_file = os.path.join(build_dir, "final.gds")

# =============================================================================
# DEF with the kit's layer map
# =============================================================================
# The technology's LEF paths count from the DEF's folder, and a via that is not
# found is dropped with only a warning, so every LEF is given by its full path.

technology = db.Technology()
technology.load(layer_tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(top_name).cell_index()
via_prefix = options.lefdef_config.via_cellname_prefix

# =============================================================================
# Cell layouts
# =============================================================================

for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith(via_prefix):
        cell.clear()
for path in gds_files:
    layout.read(path)

stream = db.Layout()
stream.dbu = layout.dbu
stream.create_cell(top_name).copy_tree(layout.cell(top_name))
top = stream.cell(top_name)

errors = []
for cell in stream.each_cell():
    if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, macro) for macro in macros):
        errors.append(f"cell {cell.name} has no layout")
    if cell.name != top_name and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is not placed")

# =============================================================================
# Signal vias
# =============================================================================
# Every via that the DEF's signal routing names must appear in the stream as
# often as the DEF names it, and must have shapes.

with open(def_file) as handle:
    text = handle.read()
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
defined = set(re.findall(r"^\s*-\s+(\S+)", re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M).group(1), re.M))
for path in lef_files:
    with open(path) as handle:
        defined.update(re.findall(r"^\s*VIA\s+(\S+)", handle.read(), re.M))

expected = collections.Counter(token for token in nets.split() if token in defined)
placed = collections.Counter()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(via_prefix):
        placed[name[len(via_prefix):]] += instance.size()

for via, count in sorted(expected.items()):
    cell = stream.cell(via_prefix + via)
    if cell is None or cell.is_empty():
        errors.append(f"via {via} has no shapes")
    elif placed[via] < count:
        errors.append(f"via {via}: {placed[via]} placed, the DEF routes {count}")

stream.write(gds_file)

with open(os.path.join(build_dir, "final_gds.rpt"), "w") as report:
    report.write(f"{'via':<28} {'signal routes':>14} {'in stream':>10}\n")
    for via, count in sorted(expected.items()):
        report.write(f"{via:<28} {count:>14} {placed[via]:>10}\n")
    report.write(f"{'total':<28} {sum(expected.values()):>14} {sum(placed[via] for via in expected):>10}\n")
    for error in errors:
        report.write(f"ERROR {error}\n")

for error in errors:
    print(f"ERROR {error}")
if errors or not expected:
    sys.exit(1)

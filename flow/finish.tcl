# Fill, final database and netlist, and the GDS

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set results $::env(RESULTS)
source $flow_dir/helpers.tcl
source $flow_dir/checks.tcl
source $flow_dir/backend.tcl
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "$flow_dir/$design.tcl"}]

read_views {SS}
read_db $results/eco.odb

# Fill
# Plain fillers close every row. Decap cells are left out, because added
# after routing they can crowd the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

write_stage $results final
write_verilog -remove_cells [concat $tap_master $fill_cells] $results/final.v

# GDS
# The DEF is streamed with the kit's cells from their own GDS. The macros
# have none and stay empty cells, with their pins judged from the LEF.
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  lappend lefs $platform_dir/lef/$master.lef
}
lappend lefs {*}[lmap lef $block_lefs {file normalize $lef}]
set block_layouts [expr {[info exists block_gds] ? [lmap gds $block_gds {file normalize $gds}] : {}}]
set cell_gds [lmap vt {R L SL} {string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
set stream {
import sys
import klayout.db as db

technology, definition, output, design, empty = sys.argv[1:6]
lefs = sys.argv[6].split(",")
cell_gds = sys.argv[7].split(",")
block_gds = [path for path in sys.argv[8].split(",") if path] if len(sys.argv) > 8 else []

tech = db.Technology()
tech.load(technology)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(definition, options)
top = layout.cell(design)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in cell_gds:
    layout.read(gds)

# A hardened partition comes in from its own GDS, read apart and copied
# into its abstract's cell. Read into the same layout, its vias and cells
# would merge with the top's cells of the same name. Its macros stay empty,
# as they are in its own GDS.
block_black_boxes = set()
for gds in block_gds:
    block = db.Layout()
    block.read(gds)
    source = block.top_cell()
    block_black_boxes.update(cell.name for cell in block.each_cell() if cell.bbox().empty())
    target = layout.cell(source.name)
    if target is None:
        sys.exit("no instance of " + source.name + " for " + gds)
    target.clear()
    target.copy_tree(source)

black_boxes = tuple(name for name in empty.split(",") if name) + tuple(sorted(block_black_boxes))
missing = [cell.name for cell in layout.each_cell()
           if cell.cell_index() != top.cell_index() and cell.bbox().empty()
           and not (black_boxes and cell.name.startswith(black_boxes))]
if missing:
    sys.exit("cells without layout: " + " ".join(sorted(missing)))

final = db.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)
final.write(output)
print("gds: wrote", output)
}
exec $::env(PYTHON_EXE) -c $stream $platform_dir/KLayout/asap7.lyt $results/final.def $results/final.gds \
  $design [join $macro_masters ,] [join $lefs ,] [join $cell_gds ,] [join $block_layouts ,] >@ stdout 2>@ stderr

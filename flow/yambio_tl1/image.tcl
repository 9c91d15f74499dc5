# Picture of the placed top: banks, macros and every cell, drawn by KLayout from their outlines.
# The supply grid and the wires are left out, since they would cover the cells.
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# Outlines in nanometres, one a line: kind, name, corners
set outlines [file rootname $::env(IMAGE_FILE)].txt
set out [open $outlines w]
set die [$block getDieArea]
puts $out "die die 0 0 [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master getName] eq "tl1_bank"} {
    set kind bank
  } elseif {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} {
    continue
  } elseif {[regexp {^(SDF|DFF|ICG)} [$master getName]]} {
    set kind flop
  } else {
    set kind cell
  }
  puts $out "$kind [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $out "pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out

# Layers by kind: frame colour, fill colour, dither pattern (0 solid, 1 hollow)
set script [file rootname $::env(IMAGE_FILE)].py
set python [open $script w]
puts $python {import os
import pya

styles = {
    "die": (0xa0a0a0, 0x000000, 1),
    "bank": (0x3070ff, 0x102050, 0),
    "macro": (0xff9020, 0x804010, 0),
    "cell": (0x909090, 0x909090, 0),
    "flop": (0x40c040, 0x40c040, 0),
    "pin": (0xff4040, 0xff4040, 0),
}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("yambio_tl1")
layers = {kind: layout.layer(number, 0, kind) for number, kind in enumerate(styles, 1)}
with open(os.environ["IMAGE_OUTLINES"]) as outlines:
    for line in outlines:
        kind, name, x0, y0, x1, y1 = line.split()
        box = pya.Box(int(x0), int(y0), int(x1), int(y1))
        if kind == "pin":
            box = box.enlarged(600, 600)
        top.shapes(layers[kind]).insert(box)
        if kind in ("bank", "macro"):
            top.shapes(layers[kind]).insert(pya.Text(name.split("/")[-2] if "/" in name else name, pya.Trans(box.center())))

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for number, (frame, fill, dither) in enumerate(styles.values(), 1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.set_config("default-text-size", "6")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_FILE"], 1500, 1250)}
close $python

set ::env(IMAGE_OUTLINES) $outlines
set ::env(QT_QPA_PLATFORM) offscreen
exec klayout -z -nc -rx -r $script >@ stdout 2>@ stderr
file delete $outlines $script

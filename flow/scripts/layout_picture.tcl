# LAYOUT PICTURE
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr { double([$die xMax] - [$die xMin]) / $dbu }]
set height [expr { double([$die yMax] - [$die yMin]) / $dbu }]

# LAYERS
# Signal and clock wires are hidden so that the placement shows. Only the power layers in PICTURE_STRAPS stay, faint.
gui::set_display_controls "Layers/*" visible false
foreach layer $::env(PICTURE_STRAPS) {
  gui::set_display_controls "Layers/$layer" visible true
  gui::set_display_controls "Layers/$layer" color "#8090ff18"
}
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/Placement" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false

# CELLS BY TYPE
# Macros fill cyan, flops, latches and clock gates red, buffers and inverters yellow, and the other cells blue.
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if { [$master isBlock] } {
    lappend blocks $inst
    gui::highlight_inst [$inst getName] 2
  } elseif { [$master getType] != "CORE" } {
    continue
  } elseif { [regexp {^(DFF|SDF|DHL|DLL|ICG)} $cell] } {
    gui::highlight_inst [$inst getName] 4
  } elseif { [regexp {^(BUF|INV|HB|CKINV)} $cell] } {
    gui::highlight_inst [$inst getName] 1
  } else {
    gui::highlight_inst [$inst getName] 7
  }
}

# MACRO NAMES
# Labels replace the GUI's own names, which the highlight tints and which keep the netlist's escapes. A name too wide
# for its macro is set smaller and broken after each dot.
gui::set_display_controls "Misc/Instances/Names" visible false
set resolution [expr { $width / ($::env(PICTURE_WIDTH) - 16) }]
foreach inst $blocks {
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  set box_width [expr { double([$box getDX]) / $dbu / $resolution }]
  set size 14
  set lines [list $name]
  if { [string length $name] * 0.75 * $size > $box_width / 2 } {
    set size 8
    set lines [regexp -all -inline {[^.]+\.?} $name]
  }
  set step [expr { 1.6 * $size * $resolution }]
  set x [expr { double([$box xMin] + [$box xMax]) / 2 / $dbu }]
  set y [expr { double([$box yMin] + [$box yMax]) / 2 / $dbu + ([llength $lines] - 1) * $step / 2 }]
  foreach text $lines {
    add_label -position [list $x $y] -color white -size $size $text
    set y [expr { $y - $step }]
  }
}

# LEGEND
# A band under the die holds the block's name and size and the colour key.
set x0 [expr { double([$die xMin]) / $dbu }]
set y0 [expr { double([$die yMin]) / $dbu }]
set margin [expr { 8 * $resolution }]
set band [expr { 28 * $resolution }]
set row [expr { $y0 - $margin / 2 - $band / 2 }]
add_label -position [list $x0 $row] -anchor "left center" -color white -size 11 \
  [format "%s  %.1f x %.1f um" [$block getName] $width $height]
set x [expr { $x0 + $width / 3 }]
foreach {color text} {cyan macro red sequential yellow "buffer or inverter" "#7070ff" "other cell"} {
  add_label -position [list $x $row] -anchor "left center" -color $color -size 11 $text
  set x [expr { $x + ([string length $text] + 4) * 7 * $resolution }]
}

save_image -width $::env(PICTURE_WIDTH) -area [list [expr { $x0 - $margin }] [expr { $y0 - $margin - $band }] \
  [expr { $x0 + $width + $margin }] [expr { $y0 + $height + $margin }]] $::env(PICTURE_PNG)

# OUTLINE FROM THE SYNTHESIZED NETLIST
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set row_height 0.27
set tap_width 0.108
set tap_distance 25.0

# Widths step by 1.728 um, a whole multiple of the site and of every track pitch from M1 to M7
set width_step 1.728

# The core starts 2.16 um above the south edge, a multiple of both the row and the M4 pitch, so SRAM pins flush
# with the core edge land on M4 tracks. One row above the core keeps the top rail inside the outline.
set south_margin 2.16
set north_margin 0.27

# Partition rows at the top repeat every 86.4 um with plain channels of at most 10 um
set height_min 76.4
set height_max 86.4

# Area of the netlist, counting each plain flop at its scan twin's size
set cell_area 0.0
set macro_area 0.0
set macro_rows 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]

  # Floorplan repair takes out the buffers that ABC leaves, so they are not counted
  if {[string match BUFx2_ASAP7_75t_* [$master getName]]} {
    continue
  }

  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_rows [expr {int(ceil(double([$master getHeight]) / $dbu / $row_height))}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The utilization target holds for the routed partition, whose cells outgrow the netlist's by the tree, port and
# hold buffers and repair
set cell_area [expr {$cell_area * $::env(SLICE_CELL_GROWTH)}]

# Taps follow the outline, so the outline is refined twice with the tap area of the last guess. The width rounds down
# to its step, which keeps the die within the area that the target gives.
set utilization $::env(SLICE_UTILIZATION)
set aspect $::env(SLICE_ASPECT)
set tap_area 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $tap_area) / $utilization}]
  set rows [expr {round(sqrt($core_area / $aspect) / $row_height)}]
  set height [expr {$rows * $row_height}]
  set width [expr {floor($core_area / $height / $width_step) * $width_step}]

  # Each row gets two end caps and a tap every tap distance, and a row cut by a macro two more end caps
  set tap_count [expr {$rows * (2 + floor($width / $tap_distance)) + 2 * $macro_rows}]
  set tap_area [expr {$tap_count * $tap_width * $row_height}]
}

set outline_height [expr {$south_margin + $height + $north_margin}]
set density [expr {($cell_area + $macro_area + $tap_area) / ($width * $height)}]
utl::report [format "Outline %.3f x %.3f um, core of %d rows: cells %.1f um2, macros %.1f um2, taps %.1f um2, utilization %.3f" \
  $width $outline_height $rows $cell_area $macro_area $tap_area $density]

if {$outline_height < $height_min || $outline_height > $height_max} {
  utl::error FLW 901 [format "Partition height %.3f um lies outside %.1f to %.1f um, so the top's row pitch no longer fits" \
    $outline_height $height_min $height_max]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $outline_height]
set ::env(CORE_AREA) [format "0 %.3f %.3f %.3f" $south_margin $width [expr {$south_margin + $height}]]

# PIN KEEP-OUTS
# The top's abstract leaves each signal pin open by its layer's widest spacing, where a chip router may bring its own
# metal, while our router keeps other nets only the minimum spacing away. Each pin therefore gets obstructions one
# minimum width wide on its layer. Two side pieces end on the opening's edges, and the gap they leave beside the pin is
# too narrow for another net's wire. The pin's own track stays open for its own wire up to a cap, which stands nearer
# than another net's shortest wire with its spacing on both sides would need.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set reach [expr { [$die dx] + [$die dy] }]
set frames {}
set pins {}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set clear [$layer getSpacing $reach $reach]
      set width [$layer getWidth]
      set spacing [$layer getSpacing]
      set gap [expr { $clear - $width }]
      set shortest [expr { $dbu * $dbu * [$layer getArea] / $width }]
      set cap [expr { (int(2 * $spacing + $shortest) / $grid - 1) * $grid }]
      if { $gap < $spacing || $gap >= 2 * $spacing + $width || $cap <= $clear } {
        utl::error FLW 914 "Layer [$layer getName]: gap $gap or cap $cap does not keep other nets out of a pin's\
          opening of $clear."
      }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      lappend pins [list $layer [expr { $x1 - $gap }] [expr { $y1 - $gap }] [expr { $x2 + $gap }] \
        [expr { $y2 + $gap }]]

      # Side pieces and cap by the edge that the pin lies on
      if { $y1 == [$die yMin] } {
        set pieces [list [list [expr { $x1 - $clear }] $y1 [expr { $x1 - $gap }] [expr { $y2 + $clear }]] \
          [list [expr { $x2 + $gap }] $y1 [expr { $x2 + $clear }] [expr { $y2 + $clear }]] \
          [list $x1 [expr { $y2 + $cap }] $x2 [expr { $y2 + $cap + $width }]]]
      } elseif { $y2 == [$die yMax] } {
        set pieces [list [list [expr { $x1 - $clear }] [expr { $y1 - $clear }] [expr { $x1 - $gap }] $y2] \
          [list [expr { $x2 + $gap }] [expr { $y1 - $clear }] [expr { $x2 + $clear }] $y2] \
          [list $x1 [expr { $y1 - $cap - $width }] $x2 [expr { $y1 - $cap }]]]
      } elseif { $x1 == [$die xMin] } {
        set pieces [list [list $x1 [expr { $y1 - $clear }] [expr { $x2 + $clear }] [expr { $y1 - $gap }]] \
          [list $x1 [expr { $y2 + $gap }] [expr { $x2 + $clear }] [expr { $y2 + $clear }]] \
          [list [expr { $x2 + $cap }] $y1 [expr { $x2 + $cap + $width }] $y2]]
      } elseif { $x2 == [$die xMax] } {
        set pieces [list [list [expr { $x1 - $clear }] [expr { $y1 - $clear }] $x2 [expr { $y1 - $gap }]] \
          [list [expr { $x1 - $clear }] [expr { $y2 + $gap }] $x2 [expr { $y2 + $clear }]] \
          [list [expr { $x1 - $cap - $width }] $y1 [expr { $x1 - $cap }] $y2]]
      } else {
        utl::error FLW 916 "Pin [$bterm getName] does not lie on the die edge."
      }
      foreach piece $pieces {
        lassign $piece px1 py1 px2 py2
        set px1 [expr { max($px1, [$die xMin]) }]
        set py1 [expr { max($py1, [$die yMin]) }]
        set px2 [expr { min($px2, [$die xMax]) }]
        set py2 [expr { min($py2, [$die yMax]) }]
        if { $px1 < $px2 && $py1 < $py2 } {
          lappend frames [list $layer $px1 $py1 $px2 $py2]
        }
      }
    }
  }
}

# Each piece is cut where it meets another pin of its layer grown by the gap
set count 0
set layers {}
foreach frame $frames {
  lassign $frame layer x1 y1 x2 y2
  set pieces [list [list $x1 $y1 $x2 $y2]]
  foreach hole $pins {
    lassign $hole hole_layer hx1 hy1 hx2 hy2
    if { $hole_layer ne $layer } {
      continue
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece px1 py1 px2 py2
      if { $hx1 >= $px2 || $hx2 <= $px1 || $hy1 >= $py2 || $hy2 <= $py1 } {
        lappend kept $piece
        continue
      }
      if { $py1 < $hy1 } {
        lappend kept [list $px1 $py1 $px2 $hy1]
      }
      if { $hy2 < $py2 } {
        lappend kept [list $px1 $hy2 $px2 $py2]
      }
      set low [expr { max($py1, $hy1) }]
      set high [expr { min($py2, $hy2) }]
      if { $px1 < $hx1 } {
        lappend kept [list $px1 $low $hx1 $high]
      }
      if { $hx2 < $px2 } {
        lappend kept [list $hx2 $low $px2 $high]
      }
    }
    set pieces $kept
  }
  foreach piece $pieces {
    lassign $piece px1 py1 px2 py2
    odb::dbObstruction_create $block $layer $px1 $py1 $px2 $py2
    incr count
    dict incr layers [$layer getName]
  }
}
utl::info FLW 915 "Pin keep-outs: $count obstructions around [llength $pins] pin shapes ([join [lmap {name n} \
  $layers {set _ "$name $n"}] {, }])."

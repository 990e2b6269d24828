# ==============================================================================
# layout_image.tcl
# Outline, memories, partitions, cells, pins and straps for the picture
# ==============================================================================

# Writes one box a line (kind x0 y0 x1 y1, um) for layout_image.py.
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(IMAGE_BOXES) w]

proc box_line {kind box} {
  upvar dbu dbu out out
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

box_line die  [$block getDieArea]
box_line core [$block getCoreArea]

# ------------------------------------------------------------------------------
# Instances by kind
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set name [[$inst getMaster] getName]
  switch -glob -- $name {
    FILLER* - DECAP* { continue }
    fakeram*    { set kind memory }
    acl_partition { set kind partition }
    TAPCELL*    { set kind tap }
    SDF* - DFF* { set kind flop }
    ICG*        { set kind gate }
    BUF* - HB*  { set kind buffer }
    default     { set kind logic }
  }
  box_line $kind [$inst getBBox]
}

# ------------------------------------------------------------------------------
# Pins and M6 straps
# ------------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$bterm getSigType] ni {POWER GROUND}} { box_line pin $box }
    }
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
        box_line strap $box
      }
    }
  }
}

close $out

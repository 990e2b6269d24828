# ============================================================================
# pin_check.tcl
# Revision b's pins against revision a's fixed edges
# ============================================================================

# Usage: tclsh scripts/pin_check.tcl REFERENCE.rst CANDIDATE.rst
# Both files are tables written by scripts/pin_table.tcl. Every pin shape on
# the west, east and south edges must be the same in both, in layer, shape
# and coordinates. North pins may move, but must stay on the north edge, and
# both tables must hold the same pins.

if {$argc != 2} {
  puts "usage: tclsh pin_check.tcl REFERENCE.rst CANDIDATE.rst"
  exit 2
}
lassign $argv reference candidate

set fixed_sides {west east south}
set all_sides   {west east south north}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

# Rows of the one table in the file, each {name side layer x y width height}.
# A missing file, a line that does not parse or an empty table is an error.
proc read_table {file_name} {
  if {![file readable $file_name]} {
    error "pin table $file_name cannot be read"
  }
  set handle [open $file_name]
  set lines  [split [read $handle] \n]
  close $handle

  set rules {}
  set index 0
  foreach line $lines {
    if {[regexp {^=+( +=+)+$} $line]} {
      lappend rules $index
    }
    incr index
  }
  if {[llength $rules] != 3} {
    error "$file_name has [llength $rules] table rules, not the 3 of one table"
  }
  set header [lindex $lines [expr {[lindex $rules 0] + 1}]]
  if {[regexp -all -inline {\S+} $header] ne {Pin Side Layer x y Width Height}} {
    error "$file_name has the header '$header'"
  }

  set rows {}
  for {set index [expr {[lindex $rules 1] + 1}]} {$index < [lindex $rules 2]} {incr index} {
    set line   [lindex $lines $index]
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 7} {
      error "$file_name line [expr {$index + 1}] does not parse: '$line'"
    }
    foreach number [lrange $fields 3 6] {
      if {![string is double -strict $number]} {
        error "$file_name line [expr {$index + 1}] has '$number' where a number belongs"
      }
    }
    lappend rows $fields
  }
  if {![llength $rows]} {
    error "$file_name holds no pin"
  }
  return $rows
}

# Shapes by pin name, and the sides of each pin
proc index_rows {rows} {
  set shapes [dict create]
  foreach row $rows {
    dict lappend shapes [lindex $row 0] [lrange $row 1 end]
  }
  return $shapes
}

if {[catch {
  set reference_rows [read_table $reference]
  set candidate_rows [read_table $candidate]
} message]} {
  puts "FAIL $message"
  puts "pin_check: cannot run"
  exit 1
}
set reference_pins [index_rows $reference_rows]
set candidate_pins [index_rows $candidate_rows]

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# Shapes that are not on one die edge
foreach {label rows} [list $reference $reference_rows $candidate $candidate_rows] {
  foreach row $rows {
    if {[lindex $row 1] ni $all_sides} {
      fail "[lindex $row 0] in [file tail $label] lies on '[lindex $row 1]', not on one edge"
    }
  }
}

# Same pins in both
foreach name [dict keys $reference_pins] {
  if {![dict exists $candidate_pins $name]} {
    fail "$name is in [file tail $reference] and missing from [file tail $candidate]"
  }
}
foreach name [dict keys $candidate_pins] {
  if {![dict exists $reference_pins $name]} {
    fail "$name is in [file tail $candidate] and missing from [file tail $reference]"
  }
}

# Fixed edges shape for shape, and every pin on the same side
set compared 0
set moved    0
dict for {name shapes} $reference_pins {
  if {![dict exists $candidate_pins $name]} {
    continue
  }
  set others [dict get $candidate_pins $name]
  set sides  [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  set other_sides [lsort -unique [lmap shape $others {lindex $shape 0}]]
  if {$sides ne $other_sides} {
    fail "$name lies on '$sides' in [file tail $reference] and on '$other_sides' in [file tail $candidate]"
    continue
  }
  set on_fixed 0
  foreach side $sides {
    if {$side in $fixed_sides} {
      set on_fixed 1
    }
  }
  if {$on_fixed} {
    incr compared
    if {[lsort $shapes] ne [lsort $others]} {
      fail "$name differs: [join [lsort $shapes] {, }] against [join [lsort $others] {, }]"
    }
  } elseif {[lsort $shapes] ne [lsort $others]} {
    incr moved
  }
}

puts "pin_check: [dict size $reference_pins] pins in [file tail $reference],\
[dict size $candidate_pins] in [file tail $candidate]"
puts "pin_check: $compared pins on the west, east and south edges compared, $moved north pins moved"
if {$failures} {
  puts "pin_check: $failures failures"
  exit 1
}
puts "pin_check: pass"

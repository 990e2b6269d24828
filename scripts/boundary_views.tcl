# ==============================================================================
# boundary_views.tcl
# Boundary slack of the top on partition views
# ==============================================================================

# Run in sta by scripts/boundary_views.sh, one corner and one mode a session.

proc stop {text} {
  puts "ERROR $text"
  exit 2
}

suppress_msg 1212
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEWS_TOP_NETLIST)
if {[catch {link_design -no_black_boxes titania_acl} linked] || $linked ne "1"} {
  stop "titania_acl does not link"
}

set partitions {}
foreach cell [get_cells -filter "ref_name == acl_partition" *] {
  lappend partitions [get_full_name $cell]
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 8} {
  stop "expected 8 acl_partition instances, found [llength $partitions]"
}
foreach name $partitions {
  if {[get_property [get_cells $name] is_hierarchical]} {
    stop "$name is linked to a netlist, not to the partition view"
  }
}

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_TOP_SPEF)

set annotation [sta::redirect_string_begin; report_parasitic_annotation; sta::redirect_string_end]
if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
  stop "partially annotated nets: $annotation"
}

# ------------------------------------------------------------------------------
# Slack at each partition pin
# ------------------------------------------------------------------------------

proc pin_slack {pin property} {
  set slack [get_property $pin $property]
  expr {$slack < 1e20 ? [format %.1f $slack] : "none"}
}

set outputs {}
set inputs  {}
set pins_file [open $::env(VIEWS_PINS) w]
puts $pins_file [format "%-36s %-6s %10s %10s" Pin Side Setup Hold]
foreach name $partitions {
  foreach pin [get_pins $name/*] {
    set full [get_full_name $pin]
    if {$full eq "$name/clk" || [$pin net] eq "NULL"} {
      continue
    }
    set side [get_property $pin direction]
    if {$side eq "output"} {
      lappend outputs $pin
    } else {
      lappend inputs $pin
    }
    puts $pins_file [format "%-36s %-6s %10s %10s" $full $side \
                       [pin_slack $pin slack_max] [pin_slack $pin slack_min]]
  }
}
close $pins_file

# ------------------------------------------------------------------------------
# Clock at each partition
# ------------------------------------------------------------------------------

puts [format "%-20s %12s %12s %12s" "Clock pin" "Arrival min" "Arrival max" "Slew max"]
foreach name $partitions {
  set pin [get_pins $name/clk]
  puts [format "%-20s %12.1f %12.1f %12.1f" $name/clk [get_property $pin arrival_min_rise] \
          [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}

# ------------------------------------------------------------------------------
# Worst boundary paths
# ------------------------------------------------------------------------------

foreach side {min max} {
  report_checks -path_delay $side -through $outputs -format full_clock_expanded \
    -fields {capacitance slew} -digits 1
  report_checks -path_delay $side -to $inputs -format full_clock_expanded \
    -fields {capacitance slew} -digits 1
}

source [file join [file dirname [info script]] setup.tcl]

read_kit_lefs
read_libraries
read_verilog $::env(NETLIST)
link_design cre
read_constraints

# the specification's outline (west-east 1.3 times north-south at 52% utilization), fixed at
# the RTL freeze so that a later synthesis does not move it; the floorplan check holds the
# DEF's aspect and the synthesized utilization of the core
set die_width 196.56
set die_height 151.20
set rows_over_buffer 0
set pin_script pins.tcl
# a release in another slot replaces the outline and pins with its own
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  source $::env(LAYOUT_SETTINGS)
}
set core_margin 2.16
set m $core_margin
set core_width [expr {$die_width - 2.0 * $m}]
set core_height [expr {$die_height - 2.0 * $m}]

set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.3f" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# macros by query
proc macro_instances {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{x y} {string compare [$x getName] [$y getName]}}} $found]
}

proc snap {value step} {
  return [expr {$step * round($value / $step)}]
}

set core_left $m
set core_bottom $m
set core_right [expr {$m + $core_width}]
set core_top [expr {$m + $core_height}]
set macro_width 16.72
set macro_height 42.0

# buffer: 2 x 2 block centred on the east edge, west column faces the copier,
# east column mirrored to face the data pins; back-to-back macros abut exactly, since a
# sliver between their obstructions breaks spacing, and stacked ones keep a gap so that
# the pins at their corners stay reachable
set buffer_channel 16.5
set stack_gap 0.96
set east_x [snap [expr {$core_right - $buffer_channel - $macro_width}] 0.054]
set west_x [expr {$east_x - $macro_width}]
set lower_y [snap [expr {($core_bottom + $core_top - $stack_gap) / 2.0 - $macro_height}] 0.048]
set upper_y [expr {$lower_y + $macro_height + $stack_gap}]
set buffer_places [list \
  [list $west_x $lower_y R0] \
  [list $west_x $upper_y R0] \
  [list $east_x $lower_y MY] \
  [list $east_x $upper_y MY]]
set banks [macro_instances {^u_copier[./]u_buffer[./]u_bank[0-3][./]}]
if {[llength $banks] != 4} {
  error "expected four buffer macros, found [llength $banks]"
}
foreach inst $banks place $buffer_places {
  lassign $place x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# table copies: pairs face a shared channel, MY with pins east, R0 with pins west; the rows
# reach as far down as the buffer block, so they end a channel's width west of it
set table_offset 0.15
set table_channel 16.5
set table_width [expr {4 * $macro_width + 2 * $table_channel}]
set table_left [expr {0.054 * floor(min($core_left + $table_offset * $core_width, \
  $west_x - $table_channel - $table_width) / 0.054)}]
# a core too narrow for the rows west of the buffer block takes them from its west edge, north
# and south of the block, which must then leave a channel to each row
if {$table_left < $core_left + 15.0} {
  if {!$rows_over_buffer} {
    error "the core is too narrow for the table rows west of the buffer block"
  }
  set table_left $core_left
  set clearance [expr {min($core_top - $macro_height - $upper_y - $macro_height, $lower_y - $core_bottom - $macro_height)}]
  if {$clearance < $buffer_clearance} {
    error "the buffer block leaves [format %.2f $clearance] um to a table row, under $buffer_clearance um"
  }
  puts [format "floorplan: table rows from the west core edge, %.2f um between the buffer block and each row" $clearance]
}
set table_columns [list \
  [list $table_left MY] \
  [list [expr {$table_left + $macro_width + $table_channel}] R0] \
  [list [expr {$table_left + 2 * $macro_width + $table_channel}] MY] \
  [list [expr {$table_left + 3 * $macro_width + 2 * $table_channel}] R0]]
set table_rows [list \
  {^u_lane0[./]u_table[./]u_bank[0-3][./]} [expr {$core_top - $macro_height}] \
  {^u_lane1[./]u_table[./]u_bank[0-3][./]} $core_bottom]
foreach {pattern y} $table_rows {
  set banks [macro_instances $pattern]
  if {[llength $banks] != 4} {
    error "expected four macros for $pattern, found [llength $banks]"
  }
  foreach inst $banks column $table_columns {
    lassign $column x orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  }
}
foreach inst [macro_instances .] {
  $inst setPlacementStatus FIRM
}

# rows: halos around the macros, and no row piece under 14 um, which would get no tap; every
# channel above is 16.5 um, so that its rows keep 14.5 um inside the halos
set macro_halo 1.0
set row_min_width 14.0
set tap_master TAPCELL_ASAP7_75t_R
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# the global placer counts room by area, not rows: every stretch of the core that tapcell left
# without rows (halos, strips under 14 um) gets a placement blockage, merged over equal rows
set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set left [ord::microns_to_dbu $core_left]
set right [ord::microns_to_dbu $core_right]
set gaps {}
for {set y [ord::microns_to_dbu $core_bottom]} {$y < [ord::microns_to_dbu $core_top]} {incr y $row_height} {
  set x $left
  set pieces [expr {[dict exists $spans $y] ? [lsort -integer -index 0 [dict get $spans $y]] : {}}]
  foreach piece [concat $pieces [list [list $right $right]]] {
    lassign $piece x_min x_max
    if {$x_min > $x} {
      dict lappend gaps [list $x $x_min] $y
    }
    set x [expr {max($x, $x_max)}]
  }
}
set blockages 0
dict for {gap ys} $gaps {
  lassign $gap x_min x_max
  set start [lindex $ys 0]
  set last $start
  foreach y [concat [lrange $ys 1 end] [list -1]] {
    if {$y != $last + $row_height} {
      odb::dbBlockage_create $block $x_min $start $x_max [expr {$last + $row_height}]
      incr blockages
      set start $y
    }
    set last $y
  }
}
puts "floorplan: $blockages placement blockages where no row is left"

source $flow_dir/$pin_script
source $flow_dir/pdn.tcl
source $flow_dir/scan.tcl
scan_swap

save_stage 1_floorplan

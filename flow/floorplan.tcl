# Scan flops, outline, macros, pins, taps and grid

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
load_netlist
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source $::env(FLOW_DIR)/scan_swap.tcl

# Outline
# Both dies are fixed by the chip's floorplan. The first revision's die was sized at release 1.0's
# RTL freeze for 43% utilization of that netlist with scan flops (0.528 mm2 of cells over 1.227 mm2
# left by the macros). The narrow revision gives the neighbour a strip of 187 whole sites
# (86.02 um) along the east edge, the strip that brought release 1.0's netlist nearest to 48.0%.
# Because the macros keep their area, that strip is wider than 3% of the die. Release 2.0's netlist
# keeps both dies, so its utilization is whatever its cells give (the specification, section
# Floorplan).
set die_height 1444.32
set die_width 2310.12
set core_margin_x 2.76
set core_margin_y 2.72
set east_shift 0.0
if {$variant eq "narrow"} {
  set strip_sites 187
  set east_shift [expr {-0.46 * $strip_sites}]
  set die_width [expr {round(100 * ($die_width + $east_shift)) / 100.0}]
  puts [format "narrow outline: %d sites (%.2f um) off the east edge, die %.2f um wide" $strip_sites [expr {-$east_shift}] $die_width]
}
# The core stands one row and six sites inside the die, so that the rails stop short of the edge
# and only the met5 straps become supply pins. The placement grid keeps its phase.
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

set site_width 0.46
set row_height 2.72

proc snap {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

# Macros
# The six 2 kbyte macros stand in a north and a south row with their read ports (dout1) facing the
# logic band between the rows. Their write ports face the die edge and are reached through the gaps
# between macros and a six-row channel along the edge. Orientations pair the write sides in the
# west gap and the read-address sides in the east gap, which also carries the capture bus.
# The queue macros sit at the two ends of the band, clear of both rows and close to the die edge,
# so that no logic stands behind them and the channels above and below them carry little
# through traffic.
set far_channel [expr {6 * $row_height}]
set south_row [expr {$row_height + $far_channel}]
set north_row [expr {$die_height - $row_height - $far_channel - 416.54}]
set column_a 14.72
set column_b 747.96
set column_c 1517.08
set queue_west 14.72
set queue_east [expr {1815.62 + $east_shift}]
# In the narrow outline the write nets of u_sample_bank0 pass east of u_queue_high on their way
# from the ingress to the east margin. A 12 um strip there sent some of them round the macro
# through the band (1.9 mm for 0.5 mm), so the narrow revision leaves 30 um.
if {$variant eq "narrow"} {
  set queue_east [expr {$queue_east - 18.40}]
}
set macro_plan [list \
  u_work_bank0   $column_a   $north_row R180 \
  u_work_bank1   $column_b   $north_row MX \
  u_sample_bank0 $column_c   $north_row R180 \
  u_work_bank3   $column_a   $south_row MY \
  u_work_bank2   $column_b   $south_row R0 \
  u_sample_bank1 $column_c   $south_row MY \
  u_queue_low    $queue_west band       R0 \
  u_queue_high   $queue_east band       R0]

proc find_macro {owner} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${owner}/*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros found under $owner"
  }
  return [lindex $found 0]
}

set band_bottom [expr {$south_row + 416.54}]
set band_top [snap $north_row $row_height]
foreach {owner x y orient} $macro_plan {
  set macro [find_macro $owner]
  set height [expr {[[$macro getMaster] getHeight] / double($dbu)}]
  if {$y eq "band"} {
    set y [expr {($band_bottom + $band_top - $height) / 2}]
  }
  set x [snap $x $site_width]
  set y [snap $y $row_height]
  $macro setOrient $orient
  $macro setLocation 0 0
  set box [$macro getBBox]
  $macro setLocation [expr {round($x * $dbu) - [$box xMin]}] [expr {round($y * $dbu) - [$box yMin]}]
  $macro setPlacementStatus FIRM
  puts "macro [$macro getName] at $x $y $orient"
}

# Routing channels
# The gaps between row macros and the channels along the north and south edges carry the macros'
# far-side nets and the capture bus. Soft blockages keep global placement out of them, while
# repair buffers and ties may still go in.
proc macro_box {owner} {
  set box [[find_macro $owner] getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($::dbu)} }
}
lassign [macro_box u_work_bank3] - south_row_bottom a_east south_row_top
lassign [macro_box u_work_bank0] - north_row_bottom - north_row_top
lassign [macro_box u_work_bank2] b_west - b_east -
lassign [macro_box u_sample_bank1] c_west - c_east -
set core_west 2.76
set core_east [expr {$die_width - 2.76}]
set core_south 2.72
set core_north [expr {$die_height - 2.72}]

foreach {low high} [list $core_south $south_row_bottom $north_row_top $core_north] {
  create_blockage -soft -region [list $core_west $low $b_east $high]
  create_blockage -soft -region [list $c_west $low $core_east $high]
}
foreach {low high} [list $south_row_bottom $south_row_top $north_row_bottom $north_row_top] {
  create_blockage -soft -region [list $a_east $low $b_west $high]
  create_blockage -soft -region [list $c_east $low $core_east $high]
}

# The strip east of u_queue_high carries wires only. It is too narrow for rows in the first
# outline, and kept free of logic in the narrow one.
lassign [macro_box u_queue_high] - - queue_high_east -
if {$core_east - $queue_high_east > 14.0} {
  create_blockage -soft -region [list $queue_high_east $band_bottom $core_east $band_top]
}

# Capture corridor
# The east gap between columns b and c holds the capture bus from the south pins to the north
# pins, with stage 1 at its south end and stage 2 at its north end. Between the stages the corridor
# is kept free of logic across the band too, since the bus takes half of its vertical tracks.
set capture_reach 125.0
create_blockage -soft -region [list $b_east [expr {$core_south + $capture_reach}] $c_west [expr {$core_north - $capture_reach}]]

# Rows and taps
# Row pieces under 14 um, beside the macros at the die edge, get no taps and are dropped.
cut_rows -row_min_width 14

# Rows where only wires pass
# Legalization does not see soft blockages, and it put a few band cells into the corridor's
# crossing of the band and into the narrow outline's strip east of u_queue_high. Those rows are
# taken out. The capture drivers keep the lowest rows of the crossing (see the placement script).
proc remove_rows {x_low y_low x_high y_high} {
  set dbu $::dbu
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= round($y_low * $dbu) || [$box yMin] >= round($y_high * $dbu)} continue
    if {[$box xMax] <= round($x_low * $dbu) || [$box xMin] >= round($x_high * $dbu)} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set count [$row getSiteCount]
    lassign [$row getOrigin] x y
    odb::dbRow_destroy $row
    set west_sites [expr {max(0, int(floor((round($x_low * $dbu) - $x) / double($spacing))))}]
    set east_start [expr {min($count, int(ceil((round($x_high * $dbu) - $x) / double($spacing))))}]
    set minimum [expr {round(14.0 * $dbu)}]
    if {$west_sites * $spacing >= $minimum} {
      odb::dbRow_create $::block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $spacing
    }
    if {($count - $east_start) * $spacing >= $minimum} {
      odb::dbRow_create $::block ${name}_east $site [expr {$x + $east_start * $spacing}] $y $orient HORIZONTAL \
        [expr {$count - $east_start}] $spacing
    }
  }
}

find_zones
remove_rows $corridor_west $driver_strip_top $corridor_east $band_top
if {$core_east - $queue_high_east > 14.0} {
  remove_rows $queue_high_east $band_bottom $core_east $band_top
}
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -row_min_width 14

source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/power_grid.tcl

report_design_area
report_cell_area $out/2_floorplan_area.rpt
save_stage 2_floorplan

# ============================================================================
# floorplan.tcl : macros, keep-outs and pin windows from the data flow
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set bank_master   RM_IHPSG13_1P_512x64_c2_bm_bist
set buffer_master RM_IHPSG13_2P_512x16_c2_bm_bist
set halo          15.0
set south_window  160.0
set mouth_depth   30.0
set pin_edge_band 30.0
set pin_edge_density 50

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The macros' pins lie off every track pitch, so aligning them to tracks
# gains nothing. Macros go on the site and row grid, rounded down.
set site [[lindex [$block getRows] 0] getSite]
set site_width  [microns [$site getWidth]]
set site_height [microns [$site getHeight]]

proc on_grid {value origin pitch} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# ----------------------------------------------------------------------------
# Macros by master
# ----------------------------------------------------------------------------

# The bin of a bank is the index in its instance's name (g_bin[2] for bin 2).
set banks {}
set buffers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $bank_master} {
        if {![regexp {bin[^0-9/]*([0-9]+)} [$inst getName] -> bin]} {
            utl::error FLW 921 "no bin index in bank [$inst getName]"
        }
        dict set banks $bin $inst
    } elseif {$master eq $buffer_master} {
        lappend buffers $inst
    }
}
set bins [dict size $banks]
if {[llength $buffers] != 1 || $bins < 3 || $bins > 5} {
    utl::error FLW 922 "expected one RE buffer and 3 to 5 banks, found [llength $buffers] and $bins"
}
set buffer [lindex $buffers 0]

set bank_width  [microns [[[dict get $banks 0] getMaster] getWidth]]
set bank_height [microns [[[dict get $banks 0] getMaster] getHeight]]
set buffer_height [microns [[$buffer getMaster] getHeight]]

# ----------------------------------------------------------------------------
# Bank rows and columns
# ----------------------------------------------------------------------------

# Two rows of banks face a central channel with their pin edges, north row
# in R0 and south row mirrored, in two columns pushed against the east edge.
# A fifth bank stands in the middle of the channel, pins facing south.
set east_column [on_grid [expr {$core_x1 - $bank_width}] $core_x0 $site_width]
set west_column [on_grid [expr {$east_column - $south_window - $bank_width}] $core_x0 $site_width]
set north_row   [on_grid [expr {$core_y1 - $bank_height}] $core_y0 $site_height]
set south_row   $core_y0
set channel_y0  [expr {$south_row + $bank_height}]
set channel_y1  $north_row
set channel_mid [expr {($channel_y0 + $channel_y1) / 2.0}]

set slots {
    0 {west north R0}
    1 {east north R0}
    2 {west south MX}
    3 {east south MX}
    4 {middle middle R0}
}

foreach bin [lsort -integer [dict keys $banks]] {
    lassign [dict get $slots $bin] column row orient
    switch $column {
        west   { set x $west_column }
        east   { set x $east_column }
        middle { set x [on_grid [expr {($west_column + $east_column) / 2.0}] $core_x0 $site_width] }
    }
    switch $row {
        north  { set y $north_row }
        south  { set y $south_row }
        middle { set y [on_grid [expr {$channel_mid - $bank_height / 2.0}] $core_y0 $site_height] }
    }
    place_macro -macro_name [[dict get $banks $bin] getName] -location [list $x $y] -orientation $orient -exact
}

# The RE buffer stands at the west end of the channel, pins facing south.
set buffer_y [on_grid [expr {$channel_mid - $buffer_height / 2.0}] $core_y0 $site_height]
place_macro -macro_name [$buffer getName] -location [list $core_x0 $buffer_y] -orientation R0 -exact

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

set macros [concat [dict values $banks] [list $buffer]]
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $macros {
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Placement blockages
# ----------------------------------------------------------------------------

proc blockage {x0 y0 x1 y1 {kind hard} {density 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set shape [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                                             [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    switch $kind {
        soft    { $shape setSoft }
        partial { $shape setMaxDensity $density }
    }
    return $shape
}

# The gap between the two north banks is closed to cells. The gap between
# the south banks is the pin window of the register port and the clock
# entry, so it stays open.
set gap_x0 [expr {$west_column + $bank_width}]
set gap_x1 $east_column
if {[dict exists $banks 1]} {
    blockage $gap_x0 $north_row $gap_x1 $core_y1
}

# The channel mouths at the east edge and at the west column are kept for
# wires, except where the combined output pins enter.
set output_window_y0 [expr {$channel_mid - 60.0}]
set output_window_y1 [expr {$channel_mid + 60.0}]
set mouth_y0 [expr {$channel_y0 + $halo}]
set mouth_y1 [expr {$channel_y1 - $halo}]
blockage [expr {$core_x1 - $mouth_depth}] $mouth_y0 $core_x1 $output_window_y0 soft
blockage [expr {$core_x1 - $mouth_depth}] $output_window_y1 $core_x1 $mouth_y1 soft
blockage [expr {$west_column - $mouth_depth}] [expr {$buffer_y + $buffer_height + $halo}] $west_column $mouth_y1 soft
blockage [expr {$west_column - $mouth_depth}] $mouth_y0 $west_column [expr {$buffer_y - $halo}] soft

# Cells along each bank's pin edge are held to half density, which leaves
# room for the hold buffers of the macro inputs.
foreach bin [dict keys $banks] {
    set box [[dict get $banks $bin] getBBox]
    set x0 [microns [$box xMin]]
    set x1 [microns [$box xMax]]
    if {[[dict get $banks $bin] getOrient] eq "MX"} {
        set y0 [expr {[microns [$box yMax]] + $halo}]
        set y1 [expr {$y0 + $pin_edge_band}]
    } else {
        set y1 [expr {[microns [$box yMin]] - $halo}]
        set y0 [expr {$y1 - $pin_edge_band}]
    }
    blockage $x0 $y0 $x1 $y1 partial $pin_edge_density
}

# ----------------------------------------------------------------------------
# Pin windows
# ----------------------------------------------------------------------------

# RE inputs enter on the west edge level with the buffer's pin edge, the
# combined output leaves on the east edge at the channel centre.
set re_pins  [list re_valid re_ready re_i* re_q* re_sof re_eof]
set cmb_pins [list cmb_valid cmb_ready cmb_data* cmb_sof cmb_eof]
set reg_inputs  [list reg_req reg_write reg_addr* reg_wdata*]
set reg_outputs [list reg_ack reg_rdata* reg_irq]
set clock_pins [list clk reg_clk rst_n reg_rst_n]
set scan_pins  [list scan_mode scan_en scan_in* scan_out*]

set_io_pin_constraint -pin_names $re_pins \
    -region left:[expr {$buffer_y - 100.0}]-[expr {$buffer_y - $halo}]
set_io_pin_constraint -pin_names $cmb_pins \
    -region right:$output_window_y0-$output_window_y1

# The register port and the clock entry share the south window, with the
# clocks and resets at its centre, register inputs west of them and register
# outputs east.
set window_x0  [expr {$gap_x0 + $halo}]
set window_x1  [expr {$gap_x1 - $halo}]
set window_mid [expr {($gap_x0 + $gap_x1) / 2.0}]
set_io_pin_constraint -pin_names $clock_pins \
    -region bottom:[expr {$window_mid - 8.0}]-[expr {$window_mid + 8.0}]
set_io_pin_constraint -pin_names $reg_inputs \
    -region bottom:$window_x0-[expr {$window_mid - 8.0}]
set_io_pin_constraint -pin_names $reg_outputs \
    -region bottom:[expr {$window_mid + 8.0}]-$window_x1

# Scan pins take the west part of the south edge, below the west column.
set_io_pin_constraint -pin_names $scan_pins \
    -region bottom:[expr {$core_x0 + 10.0}]-[expr {$west_column - $halo}]

# ============================================================================
# floorplan.tcl : tm_part outline, macros, pins and taps
# ============================================================================

set stage_input $::env(BUILD)/1_synth.v
source flow/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_left   $die_margin
set core_bottom $die_margin
set core_right  [expr {$core_left + $core_width}]
set core_top    [expr {$core_bottom + $core_height}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 [expr {$core_right + $die_margin}] [expr {$core_top + $die_margin}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# North strip
# ----------------------------------------------------------------------------

# The rows of the strip are removed, so no cell, tap or buffer can ever be
# placed there and the B stepping can cut it off unchanged
set strip_rows   [expr {int(ceil($strip_share * $core_rows))}]
set strip_bottom [expr {$core_top - $strip_rows * $row_height}]
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] >= [to_dbu $strip_bottom]} {
        odb::dbRow_destroy $row
    }
}
puts "north strip: $strip_rows rows from y = $strip_bottom um"

# ----------------------------------------------------------------------------
# SRAM pairs
# ----------------------------------------------------------------------------

proc find_sram {pattern} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $::sram_master} continue
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            return $inst
        }
    }
    error "no $::sram_master instance matches $pattern"
}

# Counter engine 0, histograms and counter engine 1 from west to east. The
# west SRAM of a pair is mirrored so that both pin edges face the channel.
set pairs {
    {*u_count0.u_sram_a.* *u_count0.u_sram_b.*}
    {*u_hist.u_sram0.*    *u_hist.u_sram1.*}
    {*u_count1.u_sram_a.* *u_count1.u_sram_b.*}
}

set master       [[ord::get_db] findMaster $sram_master]
set sram_width   [expr {[$master getWidth] / double($dbu)}]
set sram_height  [expr {[$master getHeight] / double($dbu)}]
set pair_width   [expr {2 * $sram_width + $pair_channel}]
set pair_lefts   [list $core_left \
                       [expr {($core_left + $core_right - $pair_width) / 2}] \
                       [expr {$core_right - $pair_width}]]

set sram_top     [expr {$strip_bottom - $sram_halo}]
set sram_bottom  [expr {$core_bottom + floor(($sram_top - $sram_height - $core_bottom) / $row_height) * $row_height}]

foreach pair $pairs left $pair_lefts {
    lassign $pair west east
    set left  [expr {$core_left + round(($left - $core_left) / $site_width) * $site_width}]
    set right [expr {$left + $pair_width}]
    place_macro -macro_name [[find_sram $west] getName] -location [list $left $sram_bottom] -orientation MY
    place_macro -macro_name [[find_sram $east] getName] -location [list [expr {$right - $sram_width}] $sram_bottom] -orientation R0
}

# ----------------------------------------------------------------------------
# Taps and halos
# ----------------------------------------------------------------------------

tapcell -distance 25 \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $sram_halo \
    -halo_width_y $sram_halo

# Global placement ignores rows, so the strip and the halos are also blocked
create_blockage -region [list $core_left $strip_bottom $core_right $core_top]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set region [list \
        [expr {max($core_left,   [$box xMin] / double($dbu) - $sram_halo)}] \
        [expr {max($core_bottom, [$box yMin] / double($dbu) - $sram_halo)}] \
        [expr {min($core_right,  [$box xMax] / double($dbu) + $sram_halo)}] \
        [expr {min($core_top,    [$box yMax] / double($dbu) + $sram_halo)}]]
    create_blockage -region $region
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc bus_bits {name} {
    set bits {}
    foreach bterm [$::block getBTerms] {
        if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
            lappend bits [list $index [$bterm getName]]
        }
    }
    if {![llength $bits]} {
        return [list [[$::block findBTerm $name] getName]]
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc place_row {names layer first pitch y} {
    set track_offset 0.012
    set track_pitch  0.048
    set x [expr {$track_offset + round(($first - $track_offset) / $track_pitch) * $track_pitch}]
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] \
            -pin_size [list $::pin_width $::pin_length] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

# South edge: per lane and byte, receive then transmit, then the valids
set south {}
foreach lane {0 1} {
    set rx_data [bus_bits lane_rx_data]
    set tx_data [bus_bits lane_tx_data]
    set rx_be   [bus_bits lane_rx_be]
    set tx_be   [bus_bits lane_tx_be]
    for {set byte 0} {$byte < 8} {incr byte} {
        set low [expr {$lane * 64 + $byte * 8}]
        lappend south {*}[lrange $rx_data $low [expr {$low + 7}]] [lindex $rx_be [expr {$lane * 8 + $byte}]]
        lappend south {*}[lrange $tx_data $low [expr {$low + 7}]] [lindex $tx_be [expr {$lane * 8 + $byte}]]
    }
    lappend south [lindex [bus_bits lane_rx_valid] $lane] [lindex [bus_bits lane_tx_valid] $lane]
}
set span [expr {([llength $south] - 1) * $south_pitch}]
place_row $south $south_layer [expr {($core_left + $core_right - $span) / 2}] $south_pitch [expr {$pin_length / 2}]

# North edge: configuration and timebase in the west gap, clock, test and
# readout in the east gap, each group centred between two SRAM pairs
set north_y [expr {$core_top + $die_margin - $pin_length / 2}]
set west_group {}
foreach name {tb_time trig_in trig_out cfg_req_valid cfg_req_write cfg_req_addr cfg_req_wdata
              cfg_req_strb cfg_rsp_valid cfg_rsp_rdata} {
    lappend west_group {*}[bus_bits $name]
}
set east_group {}
foreach name {core_clk rst_n test_mode scan_en scan_in scan_out rdo_req_valid rdo_req_hist
              rdo_req_index rdo_rsp_valid rdo_rsp_data} {
    lappend east_group {*}[bus_bits $name]
}

foreach group [list $west_group $east_group] gap {0 1} {
    set west_edge [expr {[lindex $pair_lefts $gap] + $pair_width}]
    set east_edge [lindex $pair_lefts [expr {$gap + 1}]]
    set span [expr {([llength $group] - 1) * $north_pitch}]
    place_row $group $north_layer [expr {($west_edge + $east_edge - $span) / 2}] $north_pitch $north_y
}

write_db $build/2_floorplan.odb

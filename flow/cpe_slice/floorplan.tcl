# ============================================================================
# floorplan.tcl : pricing slice outline, macros and pins
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set utilization  0.53
set aspect_ratio 1.3

# The width snaps to 0.432 um (sites, M3 and M5 tracks) and the height to
# two rows, so that the copies turned MX at the top keep the row pattern.
set width_grid   0.432
set height_grid  [expr {2 * $row_height}]
set die_margin   [expr {2 * $row_height}]

set core_area    [expr {([netlist_area cell] + [netlist_area macro]) / $utilization}]
set core_width   [snap_up [expr {sqrt($core_area / $aspect_ratio)}] $width_grid]
set core_height  [snap_up [expr {$core_width * $aspect_ratio}] $height_grid]
set die_width    [expr {$core_width  + 2 * $die_margin}]
set die_height   [expr {$core_height + 2 * $die_margin}]

init_outline \
    [list 0 0 $die_width $die_height] \
    [list $die_margin $die_margin [expr {$die_width - $die_margin}] [expr {$die_height - $die_margin}]]

# ----------------------------------------------------------------------------
# Macro geometry
# ----------------------------------------------------------------------------

set book_rams  [macros_of fakeram_256x64]
set price_rams [macros_of fakeregfile_64x64]
if {[llength $book_rams] != 8 || [llength $price_rams] != 4} {
    error "floorplan: expected 8 book and 4 price macros, found [llength $book_rams] and [llength $price_rams]"
}

set book_width   [microns [[[lindex $book_rams 0] getMaster] getWidth]]
set book_height  [microns [[[lindex $book_rams 0] getMaster] getHeight]]
set bank_width   [microns [[[lindex $price_rams 0] getMaster] getWidth]]
set bank_height  [microns [[[lindex $price_rams 0] getMaster] getHeight]]

# Rows stop this far from a macro
set macro_halo   1.08

# The outer column of each book group faces the inner one's back across
# this channel, which holds its pin wiring and about five hold buffers
# per input.
set book_channel 8.64

# Stacked book SRAMs stand one M4 track apart. Abutted, the upper one's
# lowest pin lay 48 nm from the lower one's M4 obstruction, against the
# 72 nm that wide metal needs (4 markers in the slice's sign-off, run 19).
set book_gap     0.048

# Price engine between the two bank columns, emit and port logic above
set engine_width 19.872
set port_band    14.04

# ----------------------------------------------------------------------------
# Book SRAMs
# ----------------------------------------------------------------------------

# Lane 0 in the south-west corner and lane 1 in the south-east, flush with
# the core edges, two columns of two, pins facing the middle. The kit puts
# the pins on the west edge, so lane 0 is mirrored (MY).
proc book_lane {inst} {
    if {![regexp {lane(\d)} [$inst getName] -> lane]} {
        error "floorplan: no lane in [$inst getName]"
    }
    return $lane
}

set lane_rams {0 {} 1 {}}
foreach inst $book_rams {
    dict lappend lane_rams [book_lane $inst] $inst
}

set inner_offset [expr {$book_width + $book_channel}]
set slots {
    outer 0
    outer 1
    inner 0
    inner 1
}
foreach lane {0 1} {
    set rams [dict get $lane_rams $lane]
    if {[llength $rams] != 4} {
        error "floorplan: lane $lane has [llength $rams] book macros"
    }
    foreach inst $rams {column row} $slots {
        set offset [expr {$column eq "outer" ? 0 : $inner_offset}]
        set y      [expr {$row * ($book_height + $book_gap)}]
        if {$lane == 0} {
            place_in_core $inst $offset $y MY
        } else {
            place_in_core $inst [expr {$core_width - $book_width - $offset}] $y R0
        }
    }
}

# ----------------------------------------------------------------------------
# Price banks
# ----------------------------------------------------------------------------

# Banks 0 and 1 west of the engine (mirrored, pins east), banks 2 and 3
# east of it (pins west), stacked below the port band.
set middle     [snap_down [expr {$core_width / 2}] $site_width]
set bank_west  [expr {$middle - $engine_width / 2 - $bank_width}]
set bank_east  [expr {$middle + $engine_width / 2}]
set bank_top   [expr {$core_height - $port_band}]

# Macro pins sit on M4 tracks, 0.048 um apart, and the 28 um banks are
# not a whole number of tracks tall, so each stacks a track pitch up.
set bank_pitch [snap_up $bank_height 0.048]
foreach inst $price_rams {column row} {west 0 west 1 east 0 east 1} {
    set y [expr {[snap_down [expr {$bank_top - $bank_height}] 0.048] - $row * $bank_pitch}]
    if {$column eq "west"} {
        place_in_core $inst $bank_west $y MY
    } else {
        place_in_core $inst $bank_east $y R0
    }
}

foreach inst [concat $book_rams $price_rams] {
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Logic in the book channels is held to 40%, so that the hold buffers at
# the outer macros' pins find room after the tree is built.
foreach lane {0 1} {
    if {$lane == 0} {
        set x0 [expr {$core_x + $book_width}]
    } else {
        set x0 [expr {$core_x + $core_width - $inner_offset}]
    }
    set x1 [expr {$x0 + $book_channel}]
    set y0 $core_y
    set y1 [expr {$core_y + 2 * $book_height + $book_gap}]
    create_blockage -region [list $x0 $y0 $x1 $y1] -max_density 40
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every pin sits on the north edge, which faces the spine at the top.
# West to east: book load, quotes, clock, reset and status, broadcast,
# scan; the macros they serve lie below in the same order.
proc edge_span {from to} {
    set x0 [expr {$::die_width * $from}]
    set x1 [expr {$::die_width * $to}]
    return top:[format %.3f $x0]-[format %.3f $x1]
}

set pin_groups [list \
    [get_ports {bk_*}]                                       [edge_span 0.03 0.30] \
    [get_ports {qt_*}]                                       [edge_span 0.30 0.48] \
    [get_ports {clk rst_n cfg_slice* sts_*}]                 [edge_span 0.48 0.52] \
    [get_ports {bc_*}]                                       [edge_span 0.52 0.90] \
    [get_ports {scan_*}]                                     [edge_span 0.90 0.97] \
]
foreach {ports region} $pin_groups {
    set_io_pin_constraint -pin_names $ports -region $region
}

place_pins \
    -hor_layers M4 \
    -ver_layers M5 \
    -min_distance 2 \
    -min_distance_in_tracks \
    -exclude left:* \
    -exclude right:* \
    -exclude bottom:*

# ============================================================================
# utilization_bad.tcl : slice over its start figure, top with notch rows
# ============================================================================

# FAULT_SOURCE=DB FAULT_DB=OUT openroad -no_init -no_splash -exit tests/cases/utilization_bad.tcl
# checks/utilization.tcl must fail start on a slice floorplan, and notch
# and row_density on the top.

read_db $::env(FAULT_SOURCE)

set block [ord::get_db_block]
set die   [$block getDieArea]

if {[$block getName] eq "cpe_slice"} {

    # start: the core a tenth lower, its north rows gone
    set core [$block getCoreArea]
    set cut  [expr {[$core yMax] - [$core dy] / 10}]
    foreach row [$block getRows] {
        if {[[$row getBBox] yMax] > $cut} {
            odb::dbRow_destroy $row
        }
    }
    set smaller [odb::Rect]
    $smaller init [$core xMin] [$core yMin] [$core xMax] $cut
    $block setCoreArea $smaller

} else {

    # notch: one row along the notch's floor
    set site   [[lindex [$block getRows] 0] getSite]
    set x      [expr {[$die xMax] / 2 + 10 * [$site getWidth]}]
    set y      [expr {[$die yMax] / 2 + 4 * [$site getHeight]}]
    odb::dbRow_create $block notch_row $site $x $y R0 HORIZONTAL 100 [$site getWidth]

    # row_density: every row gone but one
    set keep [lindex [$block getRows] 0]
    foreach row [$block getRows] {
        if {$row ne $keep && [$row getName] ne "notch_row"} {
            odb::dbRow_destroy $row
        }
    }
}

write_db $::env(FAULT_DB)

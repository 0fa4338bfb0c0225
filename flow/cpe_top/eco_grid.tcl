# ============================================================================
# eco_grid.tcl : top M8 and M9 straps rebuilt
# ============================================================================

# No signal of the top is routed above M7, so the M8 and M9 straps and
# their V7 and V8 vias can be taken out and laid again as
# flow/cpe_top/pdn_upper.tcl now sets them. pdngen keeps the supply wiring
# that it finds below and drops its new V7 vias onto the M7 straps.
set removed [dict create]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                set layer [[$via getBottomLayer] getName]
                if {$layer in {M7 M8}} {
                    odb::dbSBox_destroy $box
                    dict incr removed "via $layer"
                }
            } elseif {[[$box getTechLayer] getName] in {M8 M9}} {
                dict incr removed [[$box getTechLayer] getName]
                odb::dbSBox_destroy $box
            }
        }
    }
}
puts "eco: supply shapes removed: $removed"

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name upper -voltage_domains CORE
set upper_grid upper
source flow/cpe_top/pdn_upper.tcl
pdngen

# the feed points follow the new M9 straps
source flow/cpe_top/pdn_sources.tcl

foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -dont_require_terminals -error_file $report_dir/6_eco_grid_$net_name.rpt
}

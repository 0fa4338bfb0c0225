# ============================================================================
# repair.tcl : repair steps shared by the back-end stages
# ============================================================================

namespace eval repair {

    # Repair leaves alone a net that case analysis holds constant, such as
    # scan_en on every flop and clock gate, so such ports are freed while
    # the design is repaired and held again afterwards.
    proc free_held_ports {} {
        set held {}
        foreach port [all_inputs] {
            set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
            if {$value in {0 1}} {
                lappend held [get_full_name $port] $value
                unset_case_analysis $port
            }
        }
        return $held
    }

    proc hold_ports {held} {
        dict for {port value} $held {
            set_case_analysis $value [get_ports $port]
        }
    }

    proc electrical {args} {
        set held [free_held_ports]
        repair_design {*}$args
        hold_ports $held
    }

    # Trunk nets
    # A trunk net drives a buffer, an inverter or the clock pin of a clock
    # gate, traced from the clk port. The global router's own test, a
    # clock net that reaches no register clock pin, leaves out nets that
    # feed a gate and registers together.
    proc is_tree_cell {inst} {
        set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
        if {$cell eq "NULL"} {
            return 0
        }
        if {![$cell is_buffer] && ![$cell is_inverter] && ![string match ICG* [$cell name]]} {
            return 0
        }
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                return 1
            }
        }
        return 0
    }

    proc trunk_nets {block} {
        set port [$block findBTerm clk]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            error "repair: no clock port clk"
        }
        set trunks  {}
        set pending [list [$port getNet]]
        set seen    {}
        while {[llength $pending] > 0} {
            set pending [lassign $pending net]
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            set drives_tree 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || ![is_tree_cell [$iterm getInst]]} {
                    continue
                }
                set drives_tree 1
                set inst [$iterm getInst]
                if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
                    continue
                }
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                        lappend pending [$term getNet]
                    }
                }
            }
            if {$drives_tree} {
                lappend trunks $net
            }
        }
        return $trunks
    }

    # Trunk guides on the trunk layers
    # The global router routes some trunk nets on the lower layers in spite
    # of the clock layer range (M4 wires of 11 um at the top, run 29), and
    # gives every pin a guide stack only from its own layer. Each guide
    # below the bottom trunk layer moves up to both trunk layers over the
    # same box, and every pin gets a stack of guides from M1 to the trunk
    # layers in its own gcell, so that the detailed router climbs at the
    # pin and stays above. Returns the count of guides moved up.
    proc lift_trunk_guides {block nets trunk_layers} {
        set tech   [[ord::get_db] getTech]
        set bottom [[$tech findLayer [lindex $trunk_layers 0]] getRoutingLevel]
        set grid   [$block getGCellGrid]
        set xs     [$grid getGridX]
        set ys     [$grid getGridY]
        set stack  {}
        foreach layer [$tech getLayers] {
            set level [$layer getRoutingLevel]
            if {$level >= 1 && $level < $bottom} {
                lappend stack $layer
            }
        }
        foreach name $trunk_layers {
            lappend stack [$tech findLayer $name]
        }
        set lifted 0
        foreach net $nets {
            set boxes {}
            foreach guide [$net getGuides] {
                set box   [$guide getBox]
                set layer [$guide getLayer]
                set rect  [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[$layer getRoutingLevel] >= $bottom} {
                    dict set boxes [list [$layer getName] $rect] 1
                    continue
                }
                foreach name $trunk_layers {
                    dict set boxes [list $name $rect] 1
                }
                incr lifted
            }
            foreach iterm [$net getITerms] {
                set pin [$iterm getBBox]
                set cell_x [gcell_span $xs [expr {([$pin xMin] + [$pin xMax]) / 2}]]
                set cell_y [gcell_span $ys [expr {([$pin yMin] + [$pin yMax]) / 2}]]
                set rect [list [lindex $cell_x 0] [lindex $cell_y 0] [lindex $cell_x 1] [lindex $cell_y 1]]
                foreach layer $stack {
                    dict set boxes [list [$layer getName] $rect] 1
                }
            }
            $net clearGuides
            foreach key [dict keys $boxes] {
                lassign $key name rect
                set layer [$tech findLayer $name]
                odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$rect] 0
            }
        }
        return $lifted
    }

    # the gcell edges on either side of a coordinate
    proc gcell_span {edges value} {
        set low [lindex $edges 0]
        foreach edge [lrange $edges 1 end] {
            if {$edge > $value} {
                return [list $low $edge]
            }
            set low $edge
        }
        return [list $low [expr {2 * $low - [lindex $edges end-1]}]]
    }
}

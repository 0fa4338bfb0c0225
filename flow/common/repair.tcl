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

    # Trunk nets, as the global router tells them: clock nets with a rule
    # that reach no register or memory clock pin. The rule is taken off
    # them; the names and rules taken off are returned.
    proc bare_trunks {block} {
        set bare {}
        foreach net [$block getNets] {
            set rule [$net getNonDefaultRule]
            if {$rule eq "NULL"} {
                continue
            }
            set leaf 0
            foreach iterm [$net getITerms] {
                set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                if {$pin ne "NULL" && [get_property $pin is_register_clock]} {
                    set leaf 1
                    break
                }
            }
            if {!$leaf} {
                $net setNonDefaultRule NULL
                lappend bare [$net getName] [$rule getName]
            }
        }
        return $bare
    }
}

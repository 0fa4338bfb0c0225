# ============================================================================
# scan_reorder.tcl : scan chains re-ordered by clock branch
# ============================================================================

# Runs in the clock tree stage once the tree is balanced, before the
# repairs. Each chain keeps its own flops, so lengths and balance stay as
# stitched. Chains that pass through to a hardened block are left alone.

source flow/common/scan_check.tcl

set reorder_block [ord::get_db_block]
set reorder_start [clock seconds]

# ----------------------------------------------------------------------------
# Clock branches
# ----------------------------------------------------------------------------

# A flop's branch is the first clock gate or root buffer up its clock
# path, that is the first net up the path that the tree builder started
# from, a clock gate's output or a clock port's net. An SI hop between two
# branches sees their balance error and the derates on the paths that
# they do not share, and most such hops miss hold. Keyed by the leaf net's
# driver instead, the top kept twice the hops between branches for 30%
# less chain wire.
set branch_roots {}
if {[info exists tree_roots]} {
    foreach name $tree_roots {
        dict set branch_roots $name 1
    }
}
foreach inst [$reorder_block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            dict set branch_roots [$gated getName] 1
        }
    }
}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$reorder_block findBTerm [get_full_name $source]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            dict set branch_roots [[$bterm getNet] getName] 1
        }
    }
}

set branch_of {}
foreach inst [$reorder_block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && ![dict exists $branch_roots [$net getName]]} {
        set driver [scan_driver $net]
        if {$driver eq "" || [scan_is_bterm $driver]} {
            break
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![scan_is_buffer $master] && ![scan_is_inverter $master]} {
            break
        }
        set net [scan_input_net [$driver getInst]]
    }
    dict set branch_of [$inst getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# ----------------------------------------------------------------------------
# Scan-out tail
# ----------------------------------------------------------------------------

# Placement's repair can buffer a chain's last hop on a net that also feeds
# logic, so that the port's buffers are the logic's too. The tail moves at
# the first pin, going back from the port, whose net has other loads or is
# driven by the flop: moving the whole buffer chain took the quote port's
# output buffers of quote_data[33] and [60] along to other registers (run
# 20). Returns the net and the pin to move.
proc reorder_load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr count
        }
    }
    return $count
}

proc reorder_scan_tail {port_net} {
    set net  $port_net
    set load ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            set load $bterm
        }
    }
    while {[reorder_load_count $net] == 1} {
        set driver [scan_driver $net]
        if {$driver eq "" || [scan_is_bterm $driver]} {
            break
        }
        set inst [$driver getInst]
        if {![scan_is_buffer [[$inst getMaster] getName]]} {
            break
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input $iterm
            }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} {
            break
        }
        set load $input
        set net  [$input getNet]
    }
    return [list $net $load]
}

# ----------------------------------------------------------------------------
# Order and stitch
# ----------------------------------------------------------------------------

# Branches are taken from both pins by their centres, as the stitcher
# takes flops, and each branch by nearest neighbour from the last flop of
# the one before it.
set reorder_chains  0
set reorder_flops   0
set hops_before     0
set hops_after      0
set removed_buffers 0
foreach index [scan_port_indices scan_out] {
    lassign [scan_trace $index] status order
    if {$status eq "through"} {
        continue
    }
    if {$status ne "ok"} {
        error "scan_reorder: chain $index: $status"
    }

    set members {}
    foreach flop $order {
        dict lappend members [dict get $branch_of [$flop getName]] [concat $flop [scan_center $flop]]
    }
    set centres {}
    dict for {branch flops} $members {
        set x_sum 0
        set y_sum 0
        foreach flop $flops {
            incr x_sum [lindex $flop 1]
            incr y_sum [lindex $flop 2]
        }
        lappend centres [list $branch [expr {$x_sum / [llength $flops]}] [expr {$y_sum / [llength $flops]}]]
    }
    set in_point [scan_port_center "scan_in\[$index\]"]
    set branches [scan_grow $centres $in_point [scan_port_center "scan_out\[$index\]"]]

    lassign $in_point x y
    set new_order {}
    foreach branch $branches {
        set group [dict get $members $branch]
        while {[llength $group] > 0} {
            set best  [scan_nearest $group $x $y]
            set flop  [lindex $group $best]
            set group [lreplace $group $best $best]
            lappend new_order [lindex $flop 0]
            lassign [lrange $flop 1 2] x y
        }
    }
    set new_order [scan_end_rule $new_order]

    # hops between branches
    foreach kind {before after} chain [list $order $new_order] {
        set previous ""
        foreach flop $chain {
            set branch [dict get $branch_of [$flop getName]]
            if {$previous ne "" && $branch ne $previous} {
                incr hops_$kind
            }
            set previous $branch
        }
    }

    # the old chain's ends and scan nets, before any pin moves
    set head_net [[[lindex $order 0] findITerm SI] getNet]
    lassign [reorder_scan_tail [[$reorder_block findBTerm "scan_out\[$index\]"] getNet]] tail_net tail_load
    set old_nets {}
    foreach flop $order {
        dict set old_nets [[[$flop findITerm SI] getNet] getName] 1
    }

    set enable_net [[[lindex $order 0] findITerm SE] getNet]
    set last_net   [scan_link $new_order $head_net $enable_net]
    if {$last_net ne $tail_net} {
        $tail_load disconnect
        $tail_load connect $last_net
    }

    # Buffers that placement put on the old hops now drive nothing and
    # are removed. The repair after the tree buffers the new hops.
    foreach name [dict keys $old_nets] {
        set net [$reorder_block findNet $name]
        while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            set driver [lindex [$net getITerms] 0]
            set inst   [$driver getInst]
            if {![$driver isOutputSignal] || !([scan_is_buffer [[$inst getMaster] getName]]
                    || [scan_is_inverter [[$inst getMaster] getName]])} {
                break
            }
            set input [scan_input_net $inst]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed_buffers
            set net $input
        }
    }

    incr reorder_chains
    incr reorder_flops [llength $new_order]
}

puts "scan_reorder: $reorder_flops flops on $reorder_chains chains, [dict size $branch_roots] branch roots,\
    hops between branches $hops_before before and $hops_after after, $removed_buffers buffers removed,\
    [expr {[clock seconds] - $reorder_start}] s"

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

set scan_report $report_dir/scan_chains.rpt
set scan_broken [scan_check_chains $scan_report "re-ordered by clock branch after the tree"]
if {$scan_broken > 0} {
    error "scan_reorder: $scan_broken scan rules broken, see $scan_report"
}

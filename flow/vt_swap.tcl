# low-Vt swap of the cells on failing setup paths, within a budget of cells for each unit
#
# SWAP_VT names the flavours that only this swap may use (their cells stay dont_use for the
# repairs), SWAP_VT_MARGIN_PS the setup slack that it aims at in place of each stage's own,
# SWAP_VT_BUDGET the file of units: a name, its budget in cells, and the prefixes of the
# endpoints that belong to it, the first unit that matches taking the path. A swapped cell carries
# its unit as the property swap_unit, so that later stages count what earlier ones spent.

proc read_swap_budget {file} {
    set units {}
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[llength $line] < 3 || ![string is integer -strict [lindex $line 1]]} {
            close $handle
            error "vt_swap: cannot read budget line '$line' in $file"
        }
        lappend units [list [lindex $line 0] [lindex $line 1] [lrange $line 2 end]]
    }
    close $handle
    if {![llength $units]} {
        error "vt_swap: no unit in $file"
    }
    return $units
}

proc swap_unit_of {units endpoint} {
    foreach unit $units {
        foreach prefix [lindex $unit 2] {
            if {$prefix eq "*" || [string first $prefix $endpoint] == 0} {
                return [lindex $unit 0]
            }
        }
    }
    error "vt_swap: no unit takes the endpoint $endpoint"
}

# swapped cells in the database by unit, from their swap_unit property
proc swap_spent {suffix} {
    set spent {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "*_ASAP7_75t_$suffix" [[$inst getMaster] getName]]} {
            continue
        }
        set property [odb::dbStringProperty_find $inst swap_unit]
        set unit [expr {$property eq "NULL" ? "unrecorded" : [$property getValue]}]
        dict incr spent $unit
    }
    return $spent
}

# the combinational cells of a path with their delay in ps, slowest first
proc swap_candidates {path_end from_suffix to_suffix} {
    set cells {}
    set before {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set inst [$pin instance]
        if {$before ne "" && $inst ne "NULL" && [lindex $before 0] eq $inst} {
            set name [get_full_name $inst]
            set master [get_name [$inst liberty_cell]]
            if {[string match "*_ASAP7_75t_$from_suffix" $master]
                && ![regexp {^(SDF|DFF|DHL|DLL|ICG|TIE)} $master]
                && ![string match clk* $name] && ![dont_touch_cell $name]} {
                lappend cells [list $name $master [expr {$arrival - [lindex $before 1]}]]
            }
        }
        set before [list $inst $arrival]
    }
    lsort -real -decreasing -index 2 $cells
}

proc dont_touch_cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    expr {$inst ne "NULL" && [$inst isDoNotTouch]}
}

# rounds of swaps on the worst path into each endpoint under the margin, each path taking its
# slowest cells until the estimate of the saving covers its miss, as long as its unit has budget
proc swap_vt {stage margin {saving 0.16} {rounds 10}} {
    global swap_vt_list
    if {[info exists ::env(SWAP_VT_MARGIN_PS)] && $::env(SWAP_VT_MARGIN_PS) ne ""} {
        set margin $::env(SWAP_VT_MARGIN_PS)
    }
    set units [read_swap_budget $::env(SWAP_VT_BUDGET)]
    set from L
    set to [string range [lindex $swap_vt_list 0] 0 end-2]
    set block [ord::get_db_block]
    set spent [swap_spent $to]
    set before $spent
    set refused {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $margin -sort_by_slack]
        set swaps 0
        foreach path_end $paths {
            set endpoint [get_full_name [get_property $path_end endpoint]]
            set unit [swap_unit_of $units $endpoint]
            set budget [lindex [lsearch -inline -index 0 $units $unit] 1]
            # the endpoint's slack now, after the swaps of the paths before it in this round
            set pin [get_property $path_end endpoint]
            set need [expr {$margin - [get_property $pin slack_max]}]
            foreach cell [swap_candidates $path_end $from $to] {
                if {$need <= 0} {
                    break
                }
                lassign $cell name master delay
                if {[dict exists $spent $unit] && [dict get $spent $unit] >= $budget} {
                    dict incr refused $unit
                    break
                }
                set target [regsub "_ASAP7_75t_$from\$" $master "_ASAP7_75t_$to"]
                if {[catch {replace_cell $name $target}]} {
                    continue
                }
                odb::dbStringProperty_create [$block findInst $name] swap_unit $unit
                dict incr spent $unit
                incr swaps
                set need [expr {$need - $delay * $saving}]
            }
        }
        puts [format "vt_swap: %s round %d, %d paths under %.1f ps, %d cells swapped, worst %.1f ps" \
            $stage $round [llength $paths] $margin $swaps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
        if {$swaps == 0} {
            break
        }
    }
    foreach unit $units {
        set name [lindex $unit 0]
        set now [expr {[dict exists $spent $name] ? [dict get $spent $name] : 0}]
        set was [expr {[dict exists $before $name] ? [dict get $before $name] : 0}]
        set stopped [expr {[dict exists $refused $name] ? [dict get $refused $name] : 0}]
        puts [format "vt_swap: %s %-12s %5d cells (%+d here) of a budget of %5d, %d paths stopped at the budget" \
            $stage $name $now [expr {$now - $was}] [lindex $unit 1] $stopped]
    }
}

source flow/setup.tcl
load_design final
set ::clock_tree_built 1
load_constraints
extract_for_timing build/check_clock.spef

# limits from the environment, so that a tightened one can be tried
set insertion_limit 350.0
set skew_limit 80.0
if {[info exists ::env(CLOCK_INSERTION_PS)]} {
    set insertion_limit $::env(CLOCK_INSERTION_PS)
}
if {[info exists ::env(CLOCK_SKEW_PS)]} {
    set skew_limit $::env(CLOCK_SKEW_PS)
}

# sinks of clk: flop and latch clock pins, and the clock pins of the SRAMs; clock gates
# drive the tree and are not sinks
set sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
    set drives_clock 0
    foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            set drives_clock 1
        }
    }
    if {!$drives_clock} {
        dict set sinks [get_full_name $pin] register
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clocked 0
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
            dict set sinks [get_full_name $pin] sram
            incr clocked
        }
    }
    if {!$clocked} {
        error "check_clock: [$inst getName] has no clock pin on the tree"
    }
}

# arrival of the rising edge at SS, midway between the early and late derates
set latest {}
set earliest {}
set counts {register 0 sram 0}
set slowest {}
dict for {name kind} $sinks {
    with_output_to_variable text {report_arrival -scene ss -digits 3 [get_pins $name]}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "check_clock: no rising arrival of clk at $name"
    }
    set time [expr {($early + $late) / 2}]
    if {$latest eq "" || $time > [lindex $latest 0]} {
        set latest [list $time $name]
    }
    if {$earliest eq "" || $time < [lindex $earliest 0]} {
        set earliest [list $time $name]
    }
    dict incr counts $kind
    set slew [get_property [get_pins $name] slew_max]
    if {$slowest eq "" || $slew > [lindex $slowest 0]} {
        set slowest [list $slew $name]
    }
}
if {[dict get $counts register] == 0} {
    error "check_clock: no register on clk"
}

set insertion [lindex $latest 0]
set skew [expr {$insertion - [lindex $earliest 0]}]
puts [format "check_clock: %d register and %d SRAM clock pins of clk at SS" [dict get $counts register] [dict get $counts sram]]
puts [format "check_clock: earliest %.1f ps at %s" {*}$earliest]
puts [format "check_clock: latest %.1f ps at %s" {*}$latest]
puts [format "check_clock: clock slew %.1f ps at %s" {*}$slowest]
puts [format "check_clock: insertion delay %.1f ps (limit %.1f), skew %.1f ps (limit %.1f)" \
    $insertion $insertion_limit $skew $skew_limit]

set failed 0
if {$insertion > $insertion_limit} {
    incr failed
}
if {$skew > $skew_limit} {
    incr failed
}
if {$failed} {
    error "check_clock: $failed failed"
}
puts "check_clock: passed"

source flow/setup.tcl
source flow/eco_common.tcl
set sdc_file $::env(ECO_SDC)
load_design eco2/base
set ::clock_tree_built 1
load_constraints
read_spef $::env(ECO_BASE_SPEF)
set block [ord::get_db_block]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco2: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco2: [$inst getName]/$pin is not connected"
    }
    return $net
}

# the register that the equivalence checker found changed: the unity select of the divider's last stage
set changed {}
set file [open build/eco2/changed.txt]
foreach line [split [read $file] "\n"] {
    if {$line ne "" && ![string match "#*" $line]} {
        lappend changed $line
    }
}
close $file
if {[llength $changed] != 1 || ![regexp {^(.*\.stage\[)(\d+)(\]\.side_next\[)32(\].*) D$} [lindex $changed 0] -> head stage middle tail]} {
    error "eco2: expected the unity select of one divider stage as the only changed register, found: $changed"
}
set target [find_inst ${head}${stage}${middle}32$tail]
set select [find_inst ${head}[expr {$stage - 1}]${middle}32$tail]

# its new cone: the select of the stage before, and the top four bits of R, G and B as they enter this
# stage, taken at the D pins of this stage's copies of them
set select_n [pin_net $select QN]
set bits {}
foreach bit {29 28 27 26 19 18 17 16 9 8 7 6} {
    lappend bits [pin_net [find_inst ${head}${stage}${middle}${bit}$tail] D]
}
set target_pin [$target findITerm D]
set old_net [$target_pin getNet]
puts "eco2: changed register [$target getName], select from [$select getName] (QN net [$select_n getName])"
puts "eco2: component bits [lmap net $bits {$net getName}]"

# slack of the changed register's D pin before the change, at SS
proc report_d_slack {label pin_name} {
    set path [lindex [find_timing_paths -to [get_pins $pin_name] -path_delay max -corner ss] 0]
    if {$path eq ""} {
        error "eco2: no setup path to $pin_name"
    }
    puts [format "eco2: %s setup slack at %s %.1f ps (SS)" $label $pin_name [get_property $path slack]]
}
set target_name [$target getName]
report_d_slack before $target_name/D

# spares by name prefix and cluster property; a gate is free while its output is unconnected
set clusters {}
foreach inst [$block getInsts] {
    if {![string match spare_c* [$inst getName]]} {
        continue
    }
    set property [odb::dbIntProperty_find $inst spare_cluster]
    if {$property eq "NULL"} {
        error "eco2: [$inst getName] has no cluster"
    }
    set kind [lindex [split [$inst getName] _] 2]
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set free 0
        }
    }
    if {$free} {
        dict lappend clusters [$property getValue] [list $kind $inst]
    }
}

# clusters by distance from the middle of the cone
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set cone_x 0.0
set cone_y 0.0
set ends [list $target $select]
foreach net $bits {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ends [$iterm getInst]
        }
    }
}
foreach inst $ends {
    lassign [centre $inst] x y
    set cone_x [expr {$cone_x + $x / [llength $ends]}]
    set cone_y [expr {$cone_y + $y / [llength $ends]}]
}
set dbu [$block getDbUnitsPerMicron]
set order {}
dict for {cluster members} $clusters {
    set x 0.0
    set y 0.0
    foreach member $members {
        lassign [centre [lindex $member 1]] mx my
        set x [expr {$x + $mx / [llength $members]}]
        set y [expr {$y + $my / [llength $members]}]
    }
    lappend order [list [expr {hypot($x - $cone_x, $y - $cone_y) / $dbu}] $cluster]
}
set order [lsort -real -index 0 $order]

# the nearest free spare of a kind
proc take_spare {kind} {
    global clusters order used
    foreach entry $order {
        lassign $entry distance cluster
        set members [dict get $clusters $cluster]
        set index [lsearch -index 0 $members $kind]
        if {$index >= 0} {
            set inst [lindex $members $index 1]
            dict set clusters $cluster [lreplace $members $index $index]
            lappend used [list [$inst getName] $cluster [format %.1f $distance]]
            return $inst
        }
    }
    error "eco2: no free spare of kind $kind"
}

# pins of every net before the edit
set before [net_shapes $block]

# a spare input leaves its tie for a signal
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    $inst setDoNotTouch 0
    if {$tie ne "NULL"} {
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch 1
    }
    $iterm connect $net
    $inst setDoNotTouch 1
}

proc connect_output {inst net} {
    $inst setDoNotTouch 0
    [$inst findITerm Y] connect $net
    $inst setDoNotTouch 1
}

# the detect: four NOR3 of three bits each, two NAND2, and an OAI22 that ORs it into the select as
# ~((lit0 | lit1) & ~select), with the select's complement taken from the QN of its register
set used {}
set zeros {}
foreach {a b c} $bits index {0 1 2 3} {
    set gate [take_spare nor3]
    set net [odb::dbNet_create $block eco2_zero_$index]
    rewire $gate A $a
    rewire $gate B $b
    rewire $gate C $c
    connect_output $gate $net
    lappend zeros $net
}
set lits {}
foreach {a b} $zeros index {0 1} {
    set gate [take_spare nand2]
    set net [odb::dbNet_create $block eco2_lit_$index]
    rewire $gate A $a
    rewire $gate B $b
    connect_output $gate $net
    lappend lits $net
}
set gate [take_spare oai22]
set unity [odb::dbNet_create $block eco2_unity]
rewire $gate A1 [lindex $lits 0]
rewire $gate A2 [lindex $lits 1]
rewire $gate B1 $select_n
rewire $gate B2 $select_n
connect_output $gate $unity
$target_pin disconnect
$target_pin connect $unity

foreach spare $used {
    puts "eco2: spare [lindex $spare 0] of cluster [lindex $spare 1], [lindex $spare 2] um from the cone"
}

# every net whose pins changed loses its wires, and is the only one routed again
set nets [unroute_changed $block $before]
set file [open build/eco2/nets.txt w]
puts $file [join [lsort $nets] "\n"]
close $file
puts "eco2: [llength $nets] nets whose pins changed: [lsort $nets]"

# slack with the new nets estimated from placement, the held nets as extracted
estimate_parasitics -placement
report_d_slack "estimated after" $target_name/D
report_checks -path_delay max -corner ss -to [get_pins $target_name/D] -fields {cap slew fanout} -digits 1

write_def build/eco2/rewire.def

set_thread_count 4
read_db build/final.odb
set lef_file build/views/$::env(DESIGN_TOP).lef
if {[info exists ::env(VIEW_LEF)]} {
    set lef_file $::env(VIEW_LEF)
}

# pin shapes of the abstract, up to its obstructions
set lef_shapes {}
set pin ""
set channel [open $lef_file]
while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        PIN { set pin [lindex $words 1] }
        LAYER { set layer [lindex $words 1] }
        RECT {
            if {$pin ne ""} {
                set box [lmap value [lrange $words 1 4] {format %.3f $value}]
                dict lappend lef_shapes $pin [list $layer {*}$box]
            }
        }
        END {
            if {[lindex $words 1] eq $pin} {
                set pin ""
            }
        }
        OBS { break }
    }
}
close $channel

# every pin shape of the database, signal and supply, must be in the abstract and nowhere else
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failed 0
set count 0
set sides {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set edges [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                format %.3f [expr {double($value) / $scale}]
            }]
            set layer [[$box getTechLayer] getName]
            lappend shapes [list $layer {*}$edges]
            if {[$bterm getSigType] in {POWER GROUND}} {
                set side supply
            } elseif {[$box xMin] == [$die xMin]} {
                set side west
            } elseif {[$box xMax] == [$die xMax]} {
                set side east
            } elseif {[$box yMax] == [$die yMax]} {
                set side north
            } elseif {[$box yMin] == [$die yMin]} {
                set side south
            } else {
                set side inside
            }
            dict incr sides "$side $layer"
        }
    }
    set written {}
    if {[dict exists $lef_shapes $name]} {
        set written [dict get $lef_shapes $name]
        dict unset lef_shapes $name
    }
    foreach shape $shapes {
        if {$shape ni $written} {
            puts "views_pins: $name [$bterm getSigType] shape $shape is missing from the LEF"
            incr failed
        }
    }
    foreach shape $written {
        if {$shape ni $shapes} {
            puts "views_pins: $name shape $shape of the LEF is not in the database"
            incr failed
        }
    }
    incr count [llength $shapes]
}
dict for {name shapes} $lef_shapes {
    puts "views_pins: pin $name of the LEF is not in the database"
    incr failed
}

puts "views_pins: $count pin shapes of [llength [$block getBTerms]] pins checked in $lef_file"
puts "views_pins: shapes by side and layer: [join [lmap {key number} [lsort -stride 2 $sides] {format "%s %d" $key $number}] {, }]"
if {$failed} {
    error "views_pins: $failed failed"
}
puts "views_pins: passed"

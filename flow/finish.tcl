source flow/setup.tcl
load_design eco

# a net may not share its name with an instance in the netlist that sign-off reads
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "finish: $renamed nets renamed apart from instances"

write_db build/final.odb
write_def build/final.def
write_verilog build/final.v

# parasitics of the final layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/final.spef

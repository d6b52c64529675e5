source flow/setup.tcl
load_design eco1/repair
set out build/eco1/tree/build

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
puts "eco1_finish: $renamed nets renamed apart from instances"

file mkdir $out
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# parasitics of the final layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef

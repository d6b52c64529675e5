source flow/setup.tcl
load_design pdn

set db [ord::get_db]
set block [ord::get_db_block]

# SDFH and SDFL store and drive QN as DFFHQN and DFFLQN do, so D and QN keep their nets;
# the instance is made anew under its old name, since odb swaps only masters of equal pins.
# SE and SI stay open until the chains and the scan enable tree are built after placement.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive vt]} {
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    incr swapped
}
global_connect

# every register must now be a scan flop
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDF|ICG)} [$master getName]]} {
        error "scan swap: [$inst getName] ([$master getName]) has no scan twin"
    }
}
puts "scan swap: $swapped flops"

save_stage scan

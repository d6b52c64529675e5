set_thread_count 4
read_db build/final.odb

# every layer that the block uses is blocked over the whole die, pins excepted
write_abstract_lef -bloat_occupied_layers build/views_work/$::env(DESIGN_TOP).lef

write_verilog build/views/$::env(DESIGN_TOP).v

# the rules hold one corner, so this one extraction serves SS, TT and FF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef build/views_work/$::env(DESIGN_TOP).spef

# =============================================================================
# clock_targets_delay.tcl Clock-tree database with a delayed divided branch
# =============================================================================
# scripts/clock_targets.tcl must fail on the database this writes: six
# buffers in series ahead of one quarter_clk leaf cluster delay that cluster
# alone by about 180 ps at SS and 90 ps at FF.

source flow/settings.tcl
source flow/procedures.tcl

load_checkpoint $::env(CLOCK_TREE_DB) ss
read_constraints constraints/fhc_func.sdc

set clock_pins [lsort [lmap pin [all_registers -rise_clock quarter_clk -clock_pins -edge_triggered] { get_full_name $pin }]]
set sink [get_pins [lindex $clock_pins 0]]
puts "delayed leaf net [get_full_name [get_nets -of_objects $sink]]"

# Each buffer goes between the leaf net's driver and its sinks
for {set stage 1} {$stage <= 6} {incr stage} {
  insert_buffer -net [get_nets -of_objects $sink] -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name planted_delay -net_name planted_delay
}

# A routed database is filled, so the fill makes room first
remove_fillers
detailed_placement
write_db $::env(BAD_DB)

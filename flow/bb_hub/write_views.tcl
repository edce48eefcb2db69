# Hub timing view at one corner

# Load one corner alone, with the bank's typical view and the partition's view
# of that corner, because with several loaded every view gets the slow
# clock-to-output
set corner $::env(VIEW_CORNER)
set cells [dict get {SS WC TT TC FF BC} $corner]_NLDM_LIB_FILES
foreach library [list {*}$::env($cells) $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $::env(VIEW_PORT_LIB)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the flow constraints without their driving cells
# A driving cell would be counted into every arc of the view, so its lines are
# dropped from a copy of the constraints that is kept beside the view.
set source [open $::env(VIEW_SDC)]
set lines [split [read $source] "\n"]
close $source
set sdc [file rootname $::env(VIEW_LIB)].sdc
set copy [open $sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $copy
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Leave the forwarded clocks out
# Deleting tx_fclk_0 to tx_fclk_7 also deletes the lanes' output delays, so
# that the view carries core_clk to each tx_fclk pin and to each lane as arcs,
# as the partition's views do.
delete_generated_clock [get_clocks tx_fclk_*]

# Read the top's extracted wires from the final stage
read_spef $::env(VIEW_SPEF)

# Keep the tree's own delay in the arcs, and no source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name bb_hub_$::env(VIEW_NAME) -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)
puts "Timing view $::env(VIEW_LIB) at $corner"

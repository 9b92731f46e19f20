# ===========================================================================
# extract.tcl : icp_top parasitics of the routed database, for the ECO stage
# ===========================================================================
#
# Extraction runs in a session of its own. In the session that routes
# again, extract_parasitics ahead of detailed_route made the router take
# the extracted wires for new ones: on the routed tile, with five nets'
# wires destroyed, its first iteration read 773,829 violations against 16
# without the extraction (runs/top_closure.rst, section 17). The ECO stage
# reads this SPEF instead.

source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/route.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
puts "extract: [llength [[ord::get_db_block] getNets]] nets written to route.spef"

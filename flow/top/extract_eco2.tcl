# ===========================================================================
# extract_eco2.tcl : icp_top parasitics of the second ECO's database
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/eco2.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco2.spef
puts "extract: [llength [[ord::get_db_block] getNets]] nets written to eco2.spef"

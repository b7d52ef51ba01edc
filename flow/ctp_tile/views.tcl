# ==============================================================================
# views.tcl : tile abstract and one corner's timing view
# ==============================================================================

# Only one corner is loaded, because with several every view takes the slow
# clock-to-output.

set corner   $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set cell_dir $platform/lib/NLDM

foreach vt $::env(VIEW_VT) {
    read_liberty $cell_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $cell_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $cell_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $cell_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $cell_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

read_db $::env(VIEW_ODB)

# Views without port drivers
set ::timing_views 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

write_timing_model -library_name ctp_tile_[string tolower $corner] -cell_name ctp_tile $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

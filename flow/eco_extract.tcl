# ==============================================================================
# eco_extract.tcl
# Parasitics of a saved database, for the ECO stage
# ==============================================================================

# Run by flow/eco.tcl as a session of its own. Extraction rewrites the
# database's wires in its own order, with short diagonal joins at some pins,
# which the detailed router then refuses (DRT-1010 in flow run 27): the ECO
# therefore extracts a saved copy here and never its own open database.
#   ECO_EXTRACT_ODB   the database to extract, in the results folder
#   ECO_EXTRACT_SPEF  the SPEF to write, at the kit's nominal rules

source $::env(FLOW_DIR)/setup.tcl
read_db $results_dir/$::env(ECO_EXTRACT_ODB)
extract_parasitics \
  -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(ECO_EXTRACT_SPEF)

# Given as POST_CTS_STITCH_TCL: writes the database that the reorder would
# read at this point of the tree stage, then ends the stage
write_db $::env(RESULTS_DIR)/4_1_reorder_input.odb
puts "snapshot written"
exit 0

read_db $::env(ECO_BASE_ODB)

# spare cells rewired, loads moved, and the wires of every changed net removed
source $::env(ECO_EDITS)

# no cell may have come or gone
set block [ord::get_db_block]
puts [format "eco_change: %d cells, %d nets" [llength [$block getInsts]] [llength [$block getNets]]]

write_db $::env(ECO_PATCHED_ODB)
write_def $::env(ECO_PATCHED_DEF)

# The sign-off reads the layout as DEF, written from the final database.
read_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(EXPORT_DEF)

foreach lef $::env(CASE_LEFS) {
  read_lef $lef
}
read_def $::env(CASE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(CASE_EDIT)
file mkdir [file dirname $::env(CASE_OUT)]
write_def $::env(CASE_OUT)

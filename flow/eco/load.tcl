# ECO DATABASE
# The spliced DEF becomes the database of the routed stage, as the fill stage would write it.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF_IN)
write_db $::env(ECO_DB_OUT)

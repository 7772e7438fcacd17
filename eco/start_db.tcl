# The frozen DEF as a database of the open OpenROAD, whose library holds the
# kit's own cells, xp cells among them
foreach lef $::env(START_LEFS) {
  read_lef $lef
}
read_def $::env(START_DEF)
write_db $::env(START_DB)

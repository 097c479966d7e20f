# Routed DEF of the release 1.2 ECO into a database for the flow's final report
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
write_db $::env(ECO_ODB)

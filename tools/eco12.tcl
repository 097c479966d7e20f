# Release 1.2 edit on the 1.1 routed database, run in laypnr from the repository root
read_db $::env(ECO_FROM)/6_final.odb
source scripts/eco_metal/revision.tcl
write_def $::env(ECO_RESULTS)/eco_edits.def

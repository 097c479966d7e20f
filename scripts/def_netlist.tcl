# Placed or routed DEF to a Verilog netlist, for netlist simulation
#
#   DEF_IN=.../3_place.def VERILOG_OUT=.../3_place.v PLATFORM_DIR=build/platform/asap7_m7 \
#     openroad -no_init -exit scripts/def_netlist.tcl

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x128.lef} {
  read_lef $lef_dir/$lef
}

read_def $::env(DEF_IN)
write_verilog $::env(VERILOG_OUT)

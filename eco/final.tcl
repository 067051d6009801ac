set lef_dir $::env(ROUTE_LEF_DIR)
foreach name {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
              fakeram_256x64.lef fakeregfile_128x64.lef fakeregfile_64x64.lef} {
  read_lef $lef_dir/$name
}
read_def $::env(PATCH_DIR)/6_0_spliced.def
write_db $::env(PATCH_DIR)/6_1_fill.odb

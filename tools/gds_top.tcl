# GDS OF THE ROUTED TOP
# laypnr streams the top with the kit's cell layouts. The partition stays an
# empty cell here, and the merge script puts the partition's own GDS into it.
source $env(TECH_TCL)
read_db $env(RESULTS)/final.odb
write_gds -tech $platform_dir/KLayout/asap7.lyt \
  -cells [lmap flavour $env(VT_FLAVOURS) { string cat $platform_dir/gds/asap7sc7p5t_28_ $flavour _220121a.gds }] \
  -allow_empty {itp_table} \
  $env(RESULTS)/top_only.gds

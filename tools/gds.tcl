# GDS OF THE ROUTED PARTITION
# laypnr streams the database with the kit's cell layouts. The macro has no
# layout in the kit (only an empty stub), so it is allowed to stay empty and
# sign-off treats it as a black box.
source $env(TECH_TCL)
read_db $env(RESULTS)/final.odb
write_gds -tech $platform_dir/KLayout/asap7.lyt \
  -cells [lmap flavour [concat $env(VT_FLAVOURS) [expr {[info exists env(ECO_FLAVOURS)] ? $env(ECO_FLAVOURS) : ""}]] { string cat $platform_dir/gds/asap7sc7p5t_28_ $flavour _220121a.gds }] \
  -allow_empty {fakeram7_.*} \
  $env(RESULTS)/final.gds

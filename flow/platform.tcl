# ASAP7 files shared by synthesis and the router

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Liberty of one flavour at one corner (SS or FF)
proc cell_libs {flavour corner} {
  set tag [string map {L LVT R RVT SL SLVT} $flavour]
  set files {}
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend files $::lib_dir/asap7sc7p5t_${group}_${tag}_${corner}_nldm_${date}.lib.gz
  }
  lappend files $::lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
  return $files
}

# Macros of each level, by LEF and Liberty stem
set sram_lef $platform_dir/lef/fakeram_256x128.lef
set sram_lib $lib_dir/fakeram_256x128.lib
set tile_views build/rast_tile/views

# Cells that neither synthesis nor repair may use. The flops with Q and the
# one with asynchronous set and reset have no scan twin, and the smallest
# sizes crowd the pins.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

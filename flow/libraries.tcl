set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM

# slow corner, every threshold flavour
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

# memories, typical view only
foreach macro {fakeregfile_128x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}

# hardened partition at the top
if {[info exists ::env(BLOCK_LIB)] && $::env(BLOCK_LIB) ne ""} {
  read_liberty $::env(BLOCK_LIB)
}

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM

# corners
# A stage reads the slow corner unless it sets corners first. With more than one corner each gets
# its own views. RVT is read for the clock gates and the ports' driving cell, and stays out of repairs.
if {![info exists corners]} {
  set corners slow
}
set corner_codes {slow SS typical TT fast FF}
set corner_scope {}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

foreach corner $corners {
  set code [dict get $corner_codes $corner]
  if {[llength $corners] > 1} {
    set corner_scope [list -corner $corner]
  }

  # cells, every threshold flavour
  foreach vt {LVT RVT SLVT} {
    read_liberty {*}$corner_scope $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
    read_liberty {*}$corner_scope $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
    read_liberty {*}$corner_scope $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
    read_liberty {*}$corner_scope $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    read_liberty {*}$corner_scope $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
  }

  # memories, typical view only
  foreach macro {fakeregfile_128x64 fakeram7_256x32} {
    read_liberty {*}$corner_scope $lib_dir/$macro.lib
  }

  # hardened partition at the top, its view of this corner
  # BLOCK_LIB names the slow view. The fast view asks 64 ps less hold at the partition's inputs
  # (charge_queue[0], 99 against 163 ps), and with the slow view at both corners the top padded
  # every path into a partition for hold that sign-off does not ask.
  if {[info exists ::env(BLOCK_LIB)] && $::env(BLOCK_LIB) ne ""} {
    read_liberty {*}$corner_scope [string map [list _slow.lib _$corner.lib] $::env(BLOCK_LIB)]
  }
}

# views of the slow corner
# LVT comes first, so that flops, clock buffers and the time unit follow it. the macros' views come last.
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach flavour {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend libraries {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]]
  }
}
set macros {fakeregfile_128x64 fakeram7_256x32}
foreach macro $macros {
  lappend libraries $platform/lib/NLDM/$macro.lib
}

# layout views
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  lappend lefs $platform/lef/$macro.lef
}

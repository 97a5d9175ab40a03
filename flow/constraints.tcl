# the flow times scan_en as an input, so that shift paths get hold repair as well
set ::scan_free 1
read_sdc $::env(SDC)

# the router's own settings, which tools/ holds
if {[info exists ::env(ROUTER_SETTINGS)]} {
  source $::env(ROUTER_SETTINGS)
}

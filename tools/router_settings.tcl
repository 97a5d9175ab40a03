# router settings that are the router's own commands, sourced by flow/constraints.tcl in every stage
# through ROUTER_SETTINGS, which tools/tools.mk sets

# no cures against crosstalk at the top
# laypnr's repairs buffer the nets that run into or over hardened blocks for sharper edges against
# switching neighbours, which no limit of the specification or of sign-off's electrical check asks
# for. At the top that added 6,391 buffers in 5,849 nets at global routing alone, took the top over
# its 24,000 cells and doubled the congestion. The partition keeps the setting that it signed off
# with (run P10).
if {$::env(LEVEL) eq "kale_top"} {
  set_signoff_parts -noise_cures 0
}

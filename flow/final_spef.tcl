source [file join $::env(VSE_FLOW) layer_rc.tcl]

# PARASITICS
# The stock report reads the extracted SPEF once, which leaves the fast corner on other parasitics than
# sign-off's. For this stage every corner reads it.
if {[info commands ::read_spef_once] eq ""} {
  rename ::read_spef ::read_spef_once
  proc ::read_spef {args} {
    foreach corner $::env(CORNERS) {
      ::read_spef_once -corner $corner {*}$args
    }
  }
}

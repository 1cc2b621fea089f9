# The stock stage scripts legalise new clock and repair buffers before any hook can act, and the
# legaliser keeps every cell outside the register-file group out of its region. Buffers that land in the
# region would have to leave it, which fails (DPL-0036), so they join its group before each
# legalisation of the stage.
if {[info commands ::place_legally] eq ""} {
  rename ::detailed_placement ::place_legally
  proc ::detailed_placement {args} {
    source [file join $::env(VSE_FLOW) region_members.tcl]
    ::place_legally {*}$args
  }
}

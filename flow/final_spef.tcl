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

# NAMES
# A Verilog module has one scope for nets and instances, and a netlist in which a net has an
# instance's name does not read. The tree script names its nets apart from its buffers, but a
# database from before that (the trunk nets clk_trunk_<N>) still has such pairs, so a net that has
# an instance's name takes the suffix _net before the netlist and the SPEF are written.
set renamed 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net ne "NULL"} {
    set name "[$net getName]_net"
    while {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
      append name _
    }
    $net rename $name
    incr renamed
  }
}
puts "FINAL: $renamed nets renamed that had an instance's name"

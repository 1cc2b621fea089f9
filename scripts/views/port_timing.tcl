# PORT TIMING
# The block is measured as its timing model sees it: clk_core ideal at the block's pin, zero delay
# outside every data port and no uncertainty. An input gives the setup and hold that it needs at the
# pin, an output its late and early arrival. A port timed only by a path delay is marked as such, since
# the model carries no arc for it. With edges {rise fall}, each port is given once for each transition at
# the pin, as the rise and fall tables of the model take it.
proc write_port_timing {file_name {edges {}}} {
  set clock [get_clocks clk_core]
  set period [get_property $clock period]
  set_clock_latency -source 0 $clock
  set_clock_uncertainty 0 $clock
  set_input_delay 0 -clock $clock [all_inputs -no_clocks]
  set_output_delay 0 -clock $clock [all_outputs]

  set out [open $file_name w]
  foreach {direction ports} [list from [all_inputs -no_clocks] to [all_outputs]] {
    set names {}
    foreach port $ports {
      lappend names [get_name $port]
    }
    foreach name [lsort -dictionary $names] {
      foreach side {max min} {
        if {![llength $edges]} {
          set path_ends [find_timing_paths -$direction [get_ports $name] -path_delay $side -group_path_count 1]
          puts $out [port_line $name $side $path_ends $period]
        }
        foreach edge $edges {
          set path_ends [find_timing_paths -${edge}_$direction [get_ports $name] -path_delay $side -group_path_count 1]
          puts $out [port_line "$name $edge" $side $path_ends $period]
        }
      }
    }
  }
  close $out
}

# Port (and edge), side, kind and value in ps, from the first path end that a clock edge closes
proc port_line {name side path_ends period} {
  set kind none
  foreach path_end $path_ends {
    if {[$path_end is_path_delay]} {
      set kind path_delay
      continue
    }
    if {[$path_end is_output_delay]} {
      set value [sta::time_sta_ui [$path_end data_arrival_time]]
      set kind arrival
    } elseif {$side eq "max"} {
      set value [expr {$period - [sta::time_sta_ui [$path_end slack]]}]
      set kind setup
    } else {
      set value [expr {-[sta::time_sta_ui [$path_end slack]]}]
      set kind hold
    }
    return [format "%-24s %s %-10s %.2f" $name $side $kind $value]
  }
  return [format "%-24s %s %-10s -" $name $side $kind]
}

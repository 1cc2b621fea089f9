# Run by ORFS. VIEWS_DB is the final database, VIEWS_OUT the views folder, VIEWS_PORTS the port list
# for the read-back.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# ABSTRACT
# Every layer that the block uses is obstructed whole, around its pins.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)/vse.lef

# NETLIST
write_verilog -remove_cells [find_physical_only_masters] $::env(VIEWS_OUT)/vse.v

# PORTS
set ports [open $::env(VIEWS_PORTS) w]
foreach bterm [$block getBTerms] {
  puts $ports "[$bterm getName] [string tolower [$bterm getIoType]] [string tolower [$bterm getSigType]]"
}
close $ports
puts "VIEWS: [llength [$block getBTerms]] ports of [$block getName]"

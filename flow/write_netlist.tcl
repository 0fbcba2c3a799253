# Database to netlist

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(DB_IN)
set block [ord::get_db_block]

# Take off ports that the reference lacks
foreach pattern [env_var_or_empty NETLIST_REMOVE_PORTS] {
  foreach port [$block getBTerms] {
    if {[string match $pattern [$port getName]]} {
      puts "netlist: port [$port getName] removed"
      odb::dbBTerm_destroy $port
    }
  }
}

write_verilog -remove_cells [env_var_or_empty NETLIST_REMOVE_CELLS] $::env(NETLIST_OUT)

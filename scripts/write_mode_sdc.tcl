foreach name {SDC_LIBRARIES SDC_ODB SDC_SPEF SDC_MODE SDC_OUTPUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}

# The level's own library setup, which loads the slow and the fast corner.
source $::env(SDC_LIBRARIES)
read_db $::env(SDC_ODB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SDC_SPEF)
}

# The port budgets count from the built tree, so write_sdc records the reference register that the
# mode's SDC picks on this layout at both corners.
set ::clock_tree_built 1
read_sdc $::env(SDC_MODE)
file mkdir [file dirname $::env(SDC_OUTPUT)]
write_sdc -no_timestamp $::env(SDC_OUTPUT)
puts "sdc of [[ord::get_db_block] getName] in [file rootname [file tail $::env(SDC_MODE)]] mode in $::env(SDC_OUTPUT)"

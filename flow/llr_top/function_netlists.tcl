# Flattened netlists for the functional ECO

yosys -import

# Read every cell kind as a black box with its pin directions
foreach liberty $::env(FUNCTION_LIBERTY) {
  read_liberty -lib $liberty
}
design -save cells

# Flatten each netlist with the database's separator
# Synthesis keeps every module, so its netlist drops the hierarchy marks first.
foreach {netlist json} [list $::env(FUNCTION_NEW) new.json $::env(FUNCTION_DATABASE) database.json] {
  puts "function_netlists: reading $netlist"
  design -load cells
  read_verilog $netlist
  hierarchy -top llr_top
  setattr -mod -unset keep_hierarchy *
  setattr -unset keep_hierarchy *
  flatten -separator /
  write_json $::env(FUNCTION_WORK)/$json
}

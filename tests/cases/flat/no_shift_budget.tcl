# Partition port budgets without the shift budget

source [file join [file dirname [info script]] ../../../constraints/llr_carrier/budgets.tcl]
unset shift_budget

# Partition black box

# Slang leaves the partition's parameters on each black-box instance, LANES and
# some of its internal constants too, and the layout tools read no parameter on
# a cell instance, so drop them all.
set names {}
set text [tee -q -s result.string dump t:llr_carrier]
foreach {match name} [regexp -all -inline {parameter \\(\S+)} $text] {
  lappend names $name
}
foreach name [lsort -unique $names] {
  setparam -unset $name t:llr_carrier
}
puts "synth_blackbox: dropped [llength [lsort -unique $names]] parameters from the partition instances"

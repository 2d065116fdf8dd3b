# Bad case for check_targets: a chain left open

# Disconnect the SI pin of one scan flop, so that its chain stops there and
# every later flop of the chain is on no chain. Writes CASE_OUT.

read_db $::env(CASE_DB)
set block [ord::get_db_block]

# Take the flop that scan_in[1] reaches first, past its port buffer
set net [[$block findBTerm {scan_in[1]}] getNet]
set flop NULL
while {$flop eq "NULL"} {
    set next NULL
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            set flop [$iterm getInst]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal]} {
                    set next [$output getNet]
                }
            }
        }
    }
    if {$flop eq "NULL" && $next eq "NULL"} {
        error "chain_open: scan_in\[1\] reaches no scan flop"
    }
    set net $next
}

[$flop findITerm SI] disconnect
puts "chain_open: SI of [$flop getName] disconnected"
write_db $::env(CASE_OUT)

# Partition port budgets

# Derived in doc/floorplan.rst from the top floorplan, as the worst of the four
# partition positions. An input budget is the top register's clock-to-output,
# its buffer and the wire to the partition pin; an output budget is the wire, a
# buffer and the top register's setup. Both add 30 ps because a port register
# may lie that far from the mean clock arrival. The test ports run straight to
# the top's south pins, so they also carry the top's own 360 ps port budget.
# Values are {min max} in ps, counted from the mean clock arrival.

set input_budget {
    sym_*       {0 140}
    cfg_valid   {0 140}
    cfg_codes*  {0 140}
    cfg_retx    {0 140}
    cfg_scale*  {0 140}
    cfg_clip*   {0 140}
    cfg_grant   {0 180}
    rst_n       {0 160}
    scan_in*    {0 540}
    scan_en     {0 540}
    test_mode   {0 540}
}

set output_budget {
    sym_ready   {0 120}
    llr_*       {0 140}
    scan_out*   {0 540}
}

# Scan shift at 10 ns gives every port 40% of the period, as at the top.
set shift_budget {0 4000}

# Partition port budgets

# Derived in doc/floorplan.rst from the flat timing of the routed top and the
# routed partition (run sixth_pass), as the worst of the four partition
# positions. A maximum is the top's side of the port, counted from the mean
# clock arrival: the top's measured share at SS plus at least 60 ps of room,
# rounded up to 10 ps. The partition keeps the rest of the cycle, where its own
# side measured 450 ps or more below its limit. A minimum is the split for
# hold: on an input, the top guarantees that the pin changes no earlier than
# the minimum after the mean arrival; on an output, the partition holds the pin
# until the hold uncertainty less the minimum. The outputs that the top
# captures get -40 ps: against -50 ps, flat timing of run tenth_pass read the
# top's side of llr_* at 19.0 ps or more of margin at SS and 28.2 ps at FF, and
# the partition's side 3.8 ps short at FF, so 10 ps move to the partition. The test
# ports run straight to the top's south pins, so they also carry the top's own
# 360 ps port budget and its wire, which took up to 540.8 ps of scan_in in
# flat timing. Values are {min max} in ps, counted from the mean clock
# arrival.

set input_budget {
    sym_*       {0 230}
    cfg_valid   {0 230}
    cfg_codes*  {0 230}
    cfg_retx    {0 230}
    cfg_scale*  {0 230}
    cfg_clip*   {0 230}
    cfg_grant   {0 280}
    rst_n       {0 250}
    scan_in*    {0 570}
    scan_en     {0 570}
    test_mode   {0 570}
}

set output_budget {
    sym_ready   {-40 160}
    llr_*       {-40 250}
    scan_out*   {0 540}
}

# Scan shift at 10 ns gives every port 40% of the period, as at the top.
set shift_budget {0 4000}

# Ports that run straight to the top's own pins carry the top's 4 ns and its
# wire, which took up to 744 ps (scan_en) in flat timing of run sixth_pass.
# The outputs that the top captures keep the function mode's minimum.
set shift_port_budget {
    rst_n       {0 5000}
    scan_in*    {0 5000}
    scan_en     {0 5000}
    test_mode   {0 5000}
    scan_out*   {0 5000}
    sym_ready   {-40 4000}
    llr_*       {-40 4000}
}

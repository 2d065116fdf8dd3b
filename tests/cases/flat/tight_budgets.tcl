# Partition port budgets with sym_* too tight and no rst_n

set input_budget {
    sym_*       {0 20}
    cfg_valid   {0 140}
    cfg_codes*  {0 140}
    cfg_retx    {0 140}
    cfg_scale*  {0 140}
    cfg_clip*   {0 140}
    cfg_grant   {0 180}
    scan_in*    {0 540}
    scan_en     {0 540}
    test_mode   {0 540}
}

set output_budget {
    sym_ready   {0 120}
    llr_*       {0 140}
    scan_out*   {0 540}
}

set shift_budget {0 4000}

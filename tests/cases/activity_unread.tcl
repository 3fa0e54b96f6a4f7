set "::so::activity(u_lane0.skid_valid$_SDFF_PP0_.CLK)" {1.8e+09}

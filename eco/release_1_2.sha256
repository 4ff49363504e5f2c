9229619c3de7069a8ceb72ab7f32bff7c56c79a449a29d68c89787ab74384f14  lp/final/babbitt_dpd.def
3770f9e4d7a47f23d06654bd5517edd3225da6390470ee5ecfa1d7194e93c968  lp/final/babbitt_dpd.gds

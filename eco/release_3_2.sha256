bff6e96f1ec6010bdf7e479075ba8e49606fbf83a74a8cb0c9b5fb9ccaaf4545  wide_cts/final/babbitt_dpd.def
7c6967bc14beec21c89a0754ae73c504a0d66a7fc741a558fa337ba1f1df300d  wide_cts/final/babbitt_dpd.gds

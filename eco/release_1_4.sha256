2d0bd0b2d726377aa1fbecf7be3de8b3fc84abda1da74464647dec4d44be7186  eco4/final/babbitt_dpd.def
2f52c7d7e7fb7f8a9c2f3b1b724b14843b7c2cbf549a75e01b3370f83151e89c  eco4/final/babbitt_dpd.gds

# Written by scripts/eco_frozen.py from the plan's report and the edit
# stage's list of removed cells; make eco-frozen-check compares it with
# a fresh build.

[frozen]
start = "$build/final/babbitt_dpd.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 adds 132 flops of interface version 2 to the clock trees and removes 129 cells that drove only the endpoints it rebuilt"
except = [
    "u_cdc.status_hold[44]$_DFFE_PP_",
    "u_cdc.status_hold[45]$_DFFE_PP_",
    "u_cdc.status_hold[46]$_DFFE_PP_",
    "u_cdc.status_hold[47]$_DFFE_PP_",
    "u_cdc.status_hold[48]$_DFFE_PP_",
    "u_cdc.status_hold[49]$_DFFE_PP_",
    "u_cdc.status_hold[50]$_DFFE_PP_",
    "u_cdc.status_hold[51]$_DFFE_PP_",
    "u_cdc.status_hold[52]$_DFFE_PP_",
    "u_cdc.status_hold[53]$_DFFE_PP_",
    "u_cdc.status_hold[54]$_DFFE_PP_",
    "u_cdc.status_hold[55]$_DFFE_PP_",
    "u_cdc.status_hold[56]$_DFFE_PP_",
    "u_cdc.status_hold[57]$_DFFE_PP_",
    "u_cdc.status_hold[58]$_DFFE_PP_",
    "u_cdc.status_hold[59]$_DFFE_PP_",
    "u_cdc.status_hold[60]$_DFFE_PP_",
    "u_cdc.status_hold[61]$_DFFE_PP_",
    "u_cdc.status_hold[62]$_DFFE_PP_",
    "u_cdc.status_hold[63]$_DFFE_PP_",
    "u_cdc.status_hold[64]$_DFFE_PP_",
    "u_cdc.status_hold[65]$_DFFE_PP_",
    "u_cdc.status_hold[66]$_DFFE_PP_",
    "u_cdc.status_hold[67]$_DFFE_PP_",
    "u_cdc.status_hold[68]$_DFFE_PP_",
    "u_cdc.status_hold[69]$_DFFE_PP_",
    "u_cdc.status_hold[70]$_DFFE_PP_",
    "u_cdc.status_hold[71]$_DFFE_PP_",
    "u_cdc.status_hold[72]$_DFFE_PP_",
    "u_cdc.status_hold[73]$_DFFE_PP_",
    "u_cdc.status_hold[74]$_DFFE_PP_",
    "u_cdc.status_hold[75]$_DFFE_PP_",
    "u_cdc.status_hold[76]$_DFFE_PP_",
    "u_cdc.status_word[44]$_DFFE_PP_",
    "u_cdc.status_word[45]$_DFFE_PP_",
    "u_cdc.status_word[46]$_DFFE_PP_",
    "u_cdc.status_word[47]$_DFFE_PP_",
    "u_cdc.status_word[48]$_DFFE_PP_",
    "u_cdc.status_word[49]$_DFFE_PP_",
    "u_cdc.status_word[50]$_DFFE_PP_",
    "u_cdc.status_word[51]$_DFFE_PP_",
    "u_cdc.status_word[52]$_DFFE_PP_",
    "u_cdc.status_word[53]$_DFFE_PP_",
    "u_cdc.status_word[54]$_DFFE_PP_",
    "u_cdc.status_word[55]$_DFFE_PP_",
    "u_cdc.status_word[56]$_DFFE_PP_",
    "u_cdc.status_word[57]$_DFFE_PP_",
    "u_cdc.status_word[58]$_DFFE_PP_",
    "u_cdc.status_word[59]$_DFFE_PP_",
    "u_cdc.status_word[60]$_DFFE_PP_",
    "u_cdc.status_word[61]$_DFFE_PP_",
    "u_cdc.status_word[62]$_DFFE_PP_",
    "u_cdc.status_word[63]$_DFFE_PP_",
    "u_cdc.status_word[64]$_DFFE_PP_",
    "u_cdc.status_word[65]$_DFFE_PP_",
    "u_cdc.status_word[66]$_DFFE_PP_",
    "u_cdc.status_word[67]$_DFFE_PP_",
    "u_cdc.status_word[68]$_DFFE_PP_",
    "u_cdc.status_word[69]$_DFFE_PP_",
    "u_cdc.status_word[70]$_DFFE_PP_",
    "u_cdc.status_word[71]$_DFFE_PP_",
    "u_cdc.status_word[72]$_DFFE_PP_",
    "u_cdc.status_word[73]$_DFFE_PP_",
    "u_cdc.status_word[74]$_DFFE_PP_",
    "u_cdc.status_word[75]$_DFFE_PP_",
    "u_cdc.status_word[76]$_DFFE_PP_",
    "u_ring.energy_first[0]$_DFFE_PP_",
    "u_ring.energy_first[10]$_DFFE_PP_",
    "u_ring.energy_first[11]$_DFFE_PP_",
    "u_ring.energy_first[12]$_DFFE_PP_",
    "u_ring.energy_first[13]$_DFFE_PP_",
    "u_ring.energy_first[14]$_DFFE_PP_",
    "u_ring.energy_first[15]$_DFFE_PP_",
    "u_ring.energy_first[16]$_DFFE_PP_",
    "u_ring.energy_first[17]$_DFFE_PP_",
    "u_ring.energy_first[18]$_DFFE_PP_",
    "u_ring.energy_first[19]$_DFFE_PP_",
    "u_ring.energy_first[1]$_DFFE_PP_",
    "u_ring.energy_first[20]$_DFFE_PP_",
    "u_ring.energy_first[21]$_DFFE_PP_",
    "u_ring.energy_first[22]$_DFFE_PP_",
    "u_ring.energy_first[23]$_DFFE_PP_",
    "u_ring.energy_first[24]$_DFFE_PP_",
    "u_ring.energy_first[25]$_DFFE_PP_",
    "u_ring.energy_first[26]$_DFFE_PP_",
    "u_ring.energy_first[27]$_DFFE_PP_",
    "u_ring.energy_first[28]$_DFFE_PP_",
    "u_ring.energy_first[29]$_DFFE_PP_",
    "u_ring.energy_first[2]$_DFFE_PP_",
    "u_ring.energy_first[30]$_DFFE_PP_",
    "u_ring.energy_first[31]$_DFFE_PP_",
    "u_ring.energy_first[3]$_DFFE_PP_",
    "u_ring.energy_first[4]$_DFFE_PP_",
    "u_ring.energy_first[5]$_DFFE_PP_",
    "u_ring.energy_first[6]$_DFFE_PP_",
    "u_ring.energy_first[7]$_DFFE_PP_",
    "u_ring.energy_first[8]$_DFFE_PP_",
    "u_ring.energy_first[9]$_DFFE_PP_",
    "u_ring.measured$_DFFE_PP_",
    "u_seq.energy_first[0]$_DFFE_PP_",
    "u_seq.energy_first[10]$_DFFE_PP_",
    "u_seq.energy_first[11]$_DFFE_PP_",
    "u_seq.energy_first[12]$_DFFE_PP_",
    "u_seq.energy_first[13]$_DFFE_PP_",
    "u_seq.energy_first[14]$_DFFE_PP_",
    "u_seq.energy_first[15]$_DFFE_PP_",
    "u_seq.energy_first[16]$_DFFE_PP_",
    "u_seq.energy_first[17]$_DFFE_PP_",
    "u_seq.energy_first[18]$_DFFE_PP_",
    "u_seq.energy_first[19]$_DFFE_PP_",
    "u_seq.energy_first[1]$_DFFE_PP_",
    "u_seq.energy_first[20]$_DFFE_PP_",
    "u_seq.energy_first[21]$_DFFE_PP_",
    "u_seq.energy_first[22]$_DFFE_PP_",
    "u_seq.energy_first[23]$_DFFE_PP_",
    "u_seq.energy_first[24]$_DFFE_PP_",
    "u_seq.energy_first[25]$_DFFE_PP_",
    "u_seq.energy_first[26]$_DFFE_PP_",
    "u_seq.energy_first[27]$_DFFE_PP_",
    "u_seq.energy_first[28]$_DFFE_PP_",
    "u_seq.energy_first[29]$_DFFE_PP_",
    "u_seq.energy_first[2]$_DFFE_PP_",
    "u_seq.energy_first[30]$_DFFE_PP_",
    "u_seq.energy_first[31]$_DFFE_PP_",
    "u_seq.energy_first[3]$_DFFE_PP_",
    "u_seq.energy_first[4]$_DFFE_PP_",
    "u_seq.energy_first[5]$_DFFE_PP_",
    "u_seq.energy_first[6]$_DFFE_PP_",
    "u_seq.energy_first[7]$_DFFE_PP_",
    "u_seq.energy_first[8]$_DFFE_PP_",
    "u_seq.energy_first[9]$_DFFE_PP_",
    "u_seq.measured$_DFFE_PP_",
    "rebuffer2415",
    "rebuffer2416",
    "u_ring._0794_",
    "u_ring._0819_",
    "u_ring._0824_",
    "u_ring._0827_",
    "u_ring._0831_",
    "u_ring._0832_",
    "u_ring._0834_",
    "u_ring._0835_",
    "u_ring._0837_",
    "u_ring._0838_",
    "u_ring._0839_",
    "u_ring._0841_",
    "u_ring._0842_",
    "u_ring._0843_",
    "u_ring._0844_",
    "u_ring._0846_",
    "u_ring._0847_",
    "u_ring._0848_",
    "u_ring._0849_",
    "u_ring._0850_",
    "u_ring._0851_",
    "u_ring._0852_",
    "u_ring._0853_",
    "u_ring._0854_",
    "u_ring._0855_",
    "u_ring._0856_",
    "u_ring._0857_",
    "u_ring._0858_",
    "u_ring._0859_",
    "u_ring._0860_",
    "u_ring._0861_",
    "u_ring._0862_",
    "u_ring._0863_",
    "u_ring._0864_",
    "u_ring._0865_",
    "u_ring._0866_",
    "u_ring._0867_",
    "u_ring._0868_",
    "u_ring._0869_",
    "u_ring._0870_",
    "u_ring._0871_",
    "u_ring._0872_",
    "u_ring._0873_",
    "u_ring._0874_",
    "u_ring._0875_",
    "u_ring._0876_",
    "u_ring._0877_",
    "u_ring._0878_",
    "u_ring._0879_",
    "u_ring._0880_",
    "u_ring._0881_",
    "u_ring._0882_",
    "u_ring._0883_",
    "u_ring._0884_",
    "u_ring._0885_",
    "u_ring._0886_",
    "u_ring._0887_",
    "u_ring._0888_",
    "u_ring._0889_",
    "u_ring._0890_",
    "u_ring._0891_",
    "u_ring._0892_",
    "u_ring._0893_",
    "u_ring._0894_",
    "u_ring._0895_",
    "u_ring._0896_",
    "u_ring._0897_",
    "u_ring._0898_",
    "u_ring._0899_",
    "u_ring._0900_",
    "u_ring._0901_",
    "u_ring._0902_",
    "u_ring._0903_",
    "u_ring._0904_",
    "u_ring._0905_",
    "u_ring._0906_",
    "u_ring._0907_",
    "u_ring._0908_",
    "u_ring._0910_",
    "u_ring._0911_",
    "u_ring._0912_",
    "u_ring._0913_",
    "u_ring._0914_",
    "u_ring._0915_",
    "u_ring._0916_",
    "u_ring._0917_",
    "u_ring._0918_",
    "u_ring._0919_",
    "u_ring._0920_",
    "u_ring._0921_",
    "u_ring._0922_",
    "u_ring._0923_",
    "u_ring._0924_",
    "u_ring._0925_",
    "u_ring._0926_",
    "u_ring._0927_",
    "u_ring._0928_",
    "u_ring._0929_",
    "u_ring._0930_",
    "u_ring._0931_",
    "u_ring._0932_",
    "u_ring._0933_",
    "u_ring._0934_",
    "u_ring._0935_",
    "u_ring._0936_",
    "u_ring._0937_",
    "u_ring._0938_",
    "u_ring._0939_",
    "u_ring._0940_",
    "u_ring._0941_",
    "u_ring._0942_",
    "u_ring._0943_",
    "u_ring._0944_",
    "u_ring._0945_",
    "u_ring._0946_",
    "u_ring._0947_",
    "u_ring._0948_",
    "u_ring._0949_",
    "u_ring._0950_",
    "u_ring._0951_",
    "u_ring._0952_",
    "u_ring._0953_",
    "u_ring._0954_",
    "u_ring._0955_",
    "u_ring._0956_",
    "u_ring._1330_",
    "u_ring._1331_",
]

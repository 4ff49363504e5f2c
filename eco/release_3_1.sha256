5cd2895042717bad4f3a6b8d60a8c7e502429342922d9c2303f851430b5aea4a  wide/final/babbitt_dpd.def
d2e56775c8bca55db340e50a19b5bee7eb625a72b3be59d81dc224fa3317e317  wide/final/babbitt_dpd.gds

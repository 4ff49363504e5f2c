f77207d0172ba260aa8f0da0bc6b40aac3b715b36d58dbf5c4e0b8e7064f0915  eco2/final/babbitt_dpd.def
bcd048fa3b1a7e55d102c060672996e0c3fb1161d5f8b6c0c4a329746d517261  eco2/final/babbitt_dpd.gds

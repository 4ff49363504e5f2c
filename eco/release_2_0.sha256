e048d71e5161f6c14a916978b3038cfeb2a19b81d37dafee7e3c0a5d6fc4f5a2  grade_1229mhz/final/babbitt_dpd.def
53c50049e345fbd63e3f5060ca88e4beb69a05da883e05dea3459f9d529aab9c  grade_1229mhz/final/babbitt_dpd.gds

a9b55b9604a6d1f0159308d5202b86bee4635df805937cffb1dc0bb9992f6dc7  compact/final/babbitt_dpd.def
9fa7b48e4f58ee448e542eabd010c65398c755752c386592fa61e276c33b70e0  compact/final/babbitt_dpd.gds

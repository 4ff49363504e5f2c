6eb290696680b9ca703fe9b98ca1649ee8cc82d66eddaa27d152efa80a1cbc13  synth/babbitt_dpd.v

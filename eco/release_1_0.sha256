23ab7370280d96e1434895fc83e2f112abba77ba1af5871b108a2f7c08b7cbe0  final/babbitt_dpd.def
79e344481778bc21c20520a46fc1fd60c315e69984dbbdca043da1314ae55617  final/babbitt_dpd.gds

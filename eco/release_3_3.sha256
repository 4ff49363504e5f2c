5cb81da87202b3dd42c8ad7760dd6062e381d0a2299b55f4c5d961e5c06c4551  eco3/final/babbitt_dpd.def
0ddbdedf9d732a6962172159a29a4ef92e784644fd589c613639e78b46fbe6ca  eco3/final/babbitt_dpd.gds

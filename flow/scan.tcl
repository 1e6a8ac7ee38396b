# SCAN FLOPS
# Every flop becomes its scan twin before the grid is built, since scan_replace fails on IHP
# once the grid exists. The chains are stitched after global placement.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

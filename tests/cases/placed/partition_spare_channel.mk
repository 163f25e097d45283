export SPARE_AREAS := band 0 34.6 54 41.4 4 2 channel 8.36 0 18.36 33.6 1 1
export SPARE_CLOCKS := band core_clk channel core_clk

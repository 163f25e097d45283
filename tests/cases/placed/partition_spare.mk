export SPARE_MIX := INVx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
export SPARE_TIE := TIELOx1_ASAP7_75t_R
export SPARE_AREAS := band 0 34.6 54 41.4 4 2
export SPARE_CLOCKS := band core_clk
export SPARE_REACH := 20
export SPARE_DRIFT := 3

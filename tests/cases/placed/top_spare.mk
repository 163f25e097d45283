export SPARE_MIX := INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R \
  TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
export SPARE_TIE := TIELOx1_ASAP7_75t_R
export SPARE_AREAS := spine 272 8 322 128 2 1 \
  column 592 0 614 128 1 1
export SPARE_CLOCKS := spine core_clk column fabric_clk
export SPARE_REACH := 20
export SPARE_DRIFT := 3

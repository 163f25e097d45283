export SPARE_AREAS := spine 272 8 322 128 2 1

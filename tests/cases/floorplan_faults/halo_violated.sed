# target: def
# expect: halos
0,/ SDFHx[1-4]_ASAP7_75t_[A-Z]* .*PLACED/{/ SDFHx[1-4]_ASAP7_75t_[A-Z]* .*PLACED/s/PLACED ( [0-9]* [0-9]* )/PLACED ( @HALO_X@ @HALO_Y@ )/}

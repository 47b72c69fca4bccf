# Give the first flop a cell that no library holds
0,/^\( *\)SDFHx1_ASAP7_75t_R /s//\1SDFHx9_ASAP7_75t_R /

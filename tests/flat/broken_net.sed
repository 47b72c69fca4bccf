# Take the first flop's data input off its net
0,/\.D([^)]*)/s//.D(flat_open_net)/

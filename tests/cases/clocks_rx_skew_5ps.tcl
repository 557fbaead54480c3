# Partition rx_clk skew budget of 5 ps, which no built tree meets, for the
# clock report's failing case
set budget(cagg_port,rx_clk,skew) 5.0

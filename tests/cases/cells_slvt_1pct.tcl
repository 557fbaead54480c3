# Partition SLVT budget of 1% of cells, which the partition exceeds, for the
# cell report's failing case
set budget(cagg_port,slvt_cells) 1.0

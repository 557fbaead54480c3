# A ninth partition copy (u_port8), which the top netlist lacks, for the flat
# timing's failing case
set partition_copies {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7 u_port8}

# The front end writes the partition's default RULES onto each black-box
# instance, which the netlist readers downstream don't accept, so it goes.
setparam -unset RULES t:cagg_port

# A register named *_copy_q holds equal copies of one value, each driving one
# slice of a wide load. The front end makes one multi-bit flop of it and the
# optimizer would merge the equal bits back into one, so each bit becomes a
# cell of its own, marked keep.
splitcells c:*_copy_q*
setattr -set keep 1 c:*_copy_q*

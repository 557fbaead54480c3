# A bad shift SDC for the scan shift run: a hold false path to the scan-in
# pins of chain flops. The run holds those pins at X and must fail.
set_false_path -hold -to [get_pins {u_fifo_read.commit_q*/SI}]

# Physical budgets of both levels, held by the report scripts (ps, percent)

# Hold buffers and delay cells, as a share of standard-cell area
set budget(cagg_port,hold_area) 8.0
set budget(cagg,hold_area) 10.0

# SLVT standard cells, as a share of the cell count
set budget(cagg_port,slvt_cells) 35.0
set budget(cagg,slvt_cells) 35.0

# Clock trees: insertion at SS and skew at every corner
# A level's mean insertion may sit up to half the skew budget from its target,
# so that every register still falls inside the window that the neighbours'
# trees are built to. An empty entry is reported without a verdict.
set budget(cagg_port,core_clk,insertion) ""
set budget(cagg_port,core_clk,skew) 100.0
set budget(cagg_port,rx_clk,insertion) 350.0
set budget(cagg_port,rx_clk,skew) 80.0

set budget(cagg,core_clk,insertion) 600.0
set budget(cagg,core_clk,skew) 100.0
for {set port 0} {$port < 8} {incr port} {
  set budget(cagg,rx${port}_clk,insertion) 350.0
  set budget(cagg,rx${port}_clk,skew) 80.0
}
set budget(cagg,ts_clk,insertion) ""
set budget(cagg,ts_clk,skew) ""
set budget(cagg,cfg_clk,insertion) ""
set budget(cagg,cfg_clk,skew) ""

# Flat timing: least slack of every path group, in each mode and at every corner
set budget(flat,setup_slack) 0.0
set budget(flat,hold_slack) 0.0

# Settings of a test case or a trial, named by REPORT_SETTINGS, replace the above.
if {[info exists ::env(REPORT_SETTINGS)]} {
  if {![file readable $::env(REPORT_SETTINGS)]} {
    error "settings file $::env(REPORT_SETTINGS) is missing"
  }
  source $::env(REPORT_SETTINGS)
}

cagg_port 05: the CI flow from a clean folder
=============================================

``make ci-flow`` removed build/flow/cagg_port and ran the four-rule partition
from synthesis through detailed placement on 8 threads, then the placed
database checks in func and shift. It took 9 minutes 47 seconds, inside the
20 minutes that CI allows, and gave the figures of run 04 exactly.

================================ =========================================
check                            result
================================ =========================================
SDC read in func and shift       no warning (SDC CHECK PASSED)
check_setup, func                clean
check_setup, shift               clean apart from 1,072 endpoints behind
                                 clock gates held open by scan_en
macros                           2 legal, fixed, on grid, no overlap
supplies                         every pin connected, VDD and VSS grids
                                 connected (PSM-0040)
core_clk setup WNS, SS           +58.6 ps
rx_clk setup WNS, SS             +1,178.7 ps
hold WNS, FF (not yet repaired)  -7.5 ps on rx_clk, -0.5 ps on core_clk
================================ =========================================

The floorplan check passes on this database (54.1% utilization, pins in
order, register files MX and R180, four chains of 996 or 997 flops), and fails
as it must on tests/cases/cagg_port_utilization_70.mk (69% and a core that
differs from the database).

signoff --early was run with a configuration of our own, not the committed
one, while the latter was being written: lock, placement (taps), constrained,
exceptions and sdc passed once port entries matching the SDC's budgets were
given for the partition.

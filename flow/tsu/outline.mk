# Outline, fixed at the RTL freeze of commit 0e767af. It was derived once by
# 'make outline' from that commit's synthesized netlist (sha256 19cb91f507ebc185):
# 78,305 cells of 13,354.1 um2 with flops counted as SDFHx1, and 10,621.9 um2
# of macros, at 53% utilization and an aspect of 5:1.
TSU_DIE_WIDTH = 478.710
TSU_DIE_HEIGHT = 94.500

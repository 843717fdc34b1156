# Outline, fixed at the RTL freeze of commit 7cbc913. It was derived once by
# 'make outline' from that commit's synthesized netlist (sha256 9fa58be6cec53319):
# 78,220 cells of 13,398.3 um2 with flops counted as SDFHx1, and 10,621.9 um2
# of macros, at 53% utilization and an aspect of 5:1. The second RTL freeze,
# for release 1.1, keeps it (the release note names that commit).
TSU_DIE_WIDTH = 479.628
TSU_DIE_HEIGHT = 94.500

# Outline of the compact derivative (release 2.1), fixed from its trials.
# Derived by 'make outline TSU_UTILIZATION=0.64' from the release 2.0 netlist
# (RTL 768ef69, synthesized netlist sha256 f5fd1fa7b1d8ef3e): 84,892 cells of
# 14,088.8 um2 with flops counted as SDFHx1, and 10,621.9 um2 of macros, at 64%
# utilization and an aspect of 5:1 (4.98). 326 rows; the macro row's bottom
# edge at 41.040 um is on a row and a multiple of 2.16 um.
TSU_DIE_WIDTH = 438.696
TSU_DIE_HEIGHT = 88.020

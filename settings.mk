# Thread counts of the build

# Stamped stages: synthesis, equivalence, every layout stage, the views and
# the fanout merge. Synthesis and the router repeat a result exactly only at
# the same thread count, so the count is recorded in each stage's stamp and
# is set here alone. Run 07's netlist and layout were built with 8.
BUILD_THREADS := 8

# Reports, simulations and checks, which no stamp records
THREADS ?= 4

# Core clock period of the layout in ns, which the functional SDC reads. The
# layout is built for the 1.2 GHz grade, and each sign-off configuration sets
# its own period.
PERIOD := 0.833
export PERIOD

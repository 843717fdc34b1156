Run 10: make signoff from a clean checkout of release 1.1
==========================================================

A fresh clone of commit be9cf28 ran ``make signoff`` with an empty build
folder. That commit holds the record of run 09 and the bench's new flush
cases, and differs from the second freeze (923523c) only in documents, run
records and the bench. In 49 minutes the flow rebuilt the same layout (cell
area 14,702.1 um2, the same slack figures), the sign-off command passed with
the record compared, and ``make signoff`` ended with status 0:

::

    PASS  coverage     4 of 4 items passed, 160 s
    PASS  mutants      2 of 2 items passed, 827 s
    SIGNOFF PASS tsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Coverage is back at 100% of lines and branches, because the degenerate run
now reaches the subtractor's flush branch. The mutant draw caught 29 of 30
(control 20 of 20); the survivor is the early gate mutant, which the early
gate proof shows equivalent with two lanes. Every own check passed: scan
shift 8 of 8 chains, the four-state reset check 16 of 16, the stage report
(slowest rank 744.1 ps, every rank within 162.0 ps), the fanout report (521
registers in 388 signals), the SLVT share (10.2%), the floorplan check and
the model check at SS and FF (0 of 2,304 figures outside 2 ps at each).

CI (.ci/run from a fresh clone with an empty HOME) passed 6 of 6 steps on
be9cf28 in 20 minutes and again on a964cc7, the last commit before a fix of
one table in a run record, in 17 minutes.

======================================================
r18: whole sign-off runs of the 900 MHz grade (S8, S9)
======================================================

1. S8, stopped
==============

S8 was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean
clone of commit 1f651a9, the 900 MHz grade with the trimmed macro clock
branch. Its layout stages reached GDS with the flow's own figures of F3b
and better (setup +95.0 ps after the tree, +97.4 ps after routing, hold
+7.3 ps at FF after fill). Every check of the sign-off command that reads
the final netlist could not run:

.. code-block:: none

   ERROR rtl          0 of 1 items passed, 29 s
           error run: yosys exited with 1: .../layout/final.v:68980: ERROR: Cannot add cell `\macro_clock_trim_10_1' because a signal with the same name was already created at .../layout/final.v:7101.7-7101.28!
   ERROR structure    0 of 1 items passed, 29 s
   ERROR crossings    0 of 1 items passed, 29 s
   ERROR equiv        0 of 1 items passed, 57 s
   ERROR power        0 of 1 items passed, 311 s
   ERROR ir           0 of 1 items passed, 311 s

The clock tree stage named each trim cell's input net after the cell
itself, so the written netlist held a wire and a cell of one name, seven
in all. Commit fa01e87 names the nets ``macro_clock_trim_in_*``. S8 was
stopped during its timing sessions, and its other checks were not run.
Trial F4 (commit fa01e87 on F3b's placement, 4 threads) gave the same
figures as S8 at the clock tree and global route (+95.0 and +92.2 ps).

The same day a CI rehearsal of commit 1f651a9 (``make test`` from a clean
clone, 4 threads) ended 13 passed and 1 failed: the front-end sign-off
checks failed on the testbench's ring run at 1.111 ns, which section 3
describes.

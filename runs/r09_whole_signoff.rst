=======================================================
r09: whole sign-off runs S4 and S5 from clean checkouts
=======================================================

1. Runs
=======

Both runs are ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh
clone of the repository with an empty ``build/``. The target builds every
stage from synthesis to GDS, runs the sign-off command on the final DEF and
GDS, and then the project's own checks, the hand-off views with their
check, and the bad inputs of the routing and final stages' gates. S4 ran on
commit ed52bd2 and S5 on commit b59a3f4, whose only change to the layout
is the ECO of section 2.

2. S4: slew on the scan enable tree
===================================

S4 ended ``SIGNOFF FAIL`` with 27 checks passed and one failed:

.. code-block:: none

   FAIL  electrical   11 of 13 items passed, 553 s
         fail slew/func/SS: 8 pins over; worst rebuffer5378/A 0.4247 ns (at most 0.32), rebuffer32/A 0.4243 ns (at most 0.32)
         fail slew/shift/SS: 8 pins over; worst rebuffer5378/A 0.4247 ns (at most 0.32), rebuffer32/A 0.4243 ns (at most 0.32)

The eight pins are the inputs of the inverters and buffers on one net of
the ``scan_en`` tree, driven by a single INVx1 (``rebuffer5379``) that
placement repair had put there. The constraints hold ``scan_en`` by case
analysis in both modes, at 0 in func and at 1 in shift, so the stage
reports and the repairs after placement took the tree as a constant and
never saw its slew. Placement repairs the tree with ``scan_en`` free, but
on estimated wires, under which the net met the limit. The routed wires
took it to 425 ps. The layout flow's own report at the final stage said
"0 slew, capacitance or fanout violations".

Commit b59a3f4 has the ECO stage report the design rules with ``scan_en``
free, and repair them and reroute incrementally when any fail. The stage
reports count the tree the same way. On S4's routed database the ECO went
from 8 faults to 0 with setup and hold unchanged (+104.4 ps and +7.7 ps),
and rerouted with no violation.

3. S5
=====

S5 ended ``SIGNOFF PASS``:

.. code-block:: none

   PASS  electrical   13 of 13 items passed, 845 s
   PASS  slack        45 of 45 items passed, 847 s
   PASS  ir           2 of 2 items passed, 1113 s
   PASS  mutants      2 of 2 items passed, 1876 s
   SIGNOFF PASS flow_stage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO stage of S5 logged the repair:

.. code-block:: none

   eco: repairing slow setup WNS +104.4 ps, hold WNS +7.7 ps, 8 design rule faults with scan_en free
   eco: rerouted, no violation

Setup and hold by mode and corner, as the sign-off command measured them
on its own extraction with 5% OCV, are listed below (ps). TNS is 0 in
every mode and corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +108.5
     - +318.1
     - +391.9
     - +30.0
     - +18.8
     - +7.8
   * - shift
     - +735.0
     - +881.3
     - +960.1
     - +30.0
     - +18.8
     - +7.8

The other main figures of the sign-off command are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - S5
   * - Static drop, VDD and VSS
     - 1.04% (7.27 mV at ``macro_clock_buffer_8``), 0.95% (6.68 mV at
       ``u_buffer.u_macro0``), against 3%
   * - Worst slew at SS
     - 299.9 ps at ``rebuffer5379/A``, against 320 ps
   * - Power at the workload, TT
     - 139.2 mW, of which 128.1 mW in the macros
   * - DRC, router violations, LVS
     - 0, 0, pass
   * - Mutants caught
     - 29 of 30, and 20 of 20 of the control draw
   * - Coverage, lines and branches
     - 99.4%, 98.9%
   * - Synthesized cells, as the command counts them
     - 46,248
   * - Die area
     - 28,984 um2, against the goal of at most 28,985 um2

The mutant that survives is again a stuck bit in the upper half of a
REPLACEMENTS counter (``u_config.g_counter[4].u_counter.high[9]``), which
only 2^25 events reach.

4. Own checks on the final run
==============================

The project's own checks ran after the sign-off command on S5's
databases. Their lines for the specification's items 5 and 6 and for exit
criterion 1 are below.

.. code-block:: none

   PASS  setup_reserve_place           SS setup WNS +172.0 ps (TNS 0.0 ps) against a reserve of +118 ps
   PASS  setup_reserve_cts             SS setup WNS +92.9 ps (TNS 0.0 ps) against a reserve of +70 ps
   PASS  hold_cts_fast                 FF hold WNS +9.8 ps (TNS 0.0 ps), met at 0 or more
   PASS  rc_stage_delay                98.4 % of 7352 nets of 20 um or more within 10 % of the extracted stage delay, limit 90 %
   PASS  rc_wns                        SS setup WNS +109.4 ps estimated, +112.9 ps extracted, 3.5 ps apart, limit 30 ps
   PASS  setup_reserve_final           SS setup WNS +112.9 ps (TNS 0.0 ps) against a reserve of +0 ps
   PASS  hold_final_fast               FF hold WNS +7.5 ps (TNS 0.0 ps), met at 0 or more
   slvt_share: build/flow_stage/6_final.def: 53271 cells (L 1834  R 51437  SL 0  SRAM 0), SLVT 0.0%
   PASS  approved_cells                142630 instances, each a macro or a cell of an approved list
   PASS  m7_usage                      42501 um of M7 wire in 3784 segments on 2110 nets, 9.4 % of 452930 um over the die, limit 66.7 %
   PASS  m7_bands_empty      no wire, via or pin of the block in M7 inside a band
   PASS  placed_instances              50716 (21 macros), +16 against the planned 50700 +- 1500, 4974 taps, 0 end caps and 0 fill cells left out

The own checks' setup and hold come from the flow's own extraction with
OpenRCX and differ by a few ps from the sign-off command's. The scan shift
simulation through all eight chains, the four-state reset simulations of
the synthesized and final netlists, the reset path check, equivalence of
the final netlist with the RTL, the hand-off views with their check (and
its nine bad inputs) and the six bad inputs of the routing and final
stages' gates also passed.

The layer RC values in ``scripts/layer_rc.tcl`` were fitted to the
extraction of an earlier routed layout of this block (r03). A fit to S5's
routed layout with the same script (``make rc-fit``) gave wire values
within 5% of the kept ones (M7 capacitance 4.6% higher, M2 resistance 5.0%
lower) and via resistances up to 35% higher. The kept values meet both
correlation limits on S5 by a wide margin, so they were kept: a new fit
would change every estimate and so the layout that was signed off.

5. Before and after
===================

.. list-table::
   :header-rows: 1

   * - Figure
     - S3 (P6)
     - S5
   * - Verdict
     - SIGNOFF OPEN, drop on VDD
     - SIGNOFF PASS
   * - Static drop VDD / VSS
     - 4.68% / 2.35%
     - 1.04% / 0.95%
   * - Setup WNS, SS
     - +174.6 ps
     - +108.5 ps
   * - Hold WNS, FF
     - +7.6 ps
     - +7.8 ps
   * - Tightest global-route area
     - 113%
     - 98%
   * - Placed instances, taps left out
     - 49,541
     - 50,716
   * - Cells, final
     - 52,828
     - 53,292
   * - Power at the workload
     - 139.2 mW
     - 139.2 mW

6. Not run
==========

The sign-off command left six checks not applicable, each with its
reason: ``levels`` (no macro is a hardened block with a GDS and no
netlist, as this block has no level below it), ``antenna`` (the kit has no
antenna rules), ``frozen`` (the configuration freezes nothing), ``rebuilt``
(no committed view is listed), ``faults`` (no project fault is listed) and
``record`` (16 figures were written to ``runs/signoff.csv`` instead of
compared). No top was built with the block. Full-die DRC runs only inside
the sign-off command, with the flow's KLayout deck.

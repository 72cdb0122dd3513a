===================
flow_stage: runs
===================

1. Run table
============

Every run that reached a stage of the flow is listed below, with its
figures at the slow corner (SS, 0.63 V, 100 C) in ps. Cells are counted
without taps, end caps and fill. Hold, overflow and DRC columns stay empty
until the stage that measures them is reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - ALU_COUNT
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - GR overflow
     - DRC
     - Cells
     - Std cell area (um2)
     - Record
   * - P1
     - cdddbd4
     - 8
     - detailed placement
     - +56.2
     - 0
     -
     - 0
     -
     - 54,550
     - 8,321
     - `r01_first_synthesis`_
   * - P2
     - b0144ca
     - 6
     - detailed placement
     - +59.2
     - 0
     -
     - 0
     -
     - 49,546
     - 7,800
     - `r02_placement`_

   * - P3
     - 02e4f69
     - 6
     - GDS
     - +94.8
     - 0
     - +6.9
     - 0
     - 0
     - 53,159
     - 8,024
     - `r04_first_signoff`_
   * - S2
     - 02e4f69
     - 6
     - whole sign-off on P3
     - +109.1
     - 0
     - +5.4
     - 0
     - 0
     - 53,138
     - 8,024
     - `r04_first_signoff`_

   * - P4
     - 2b848a9
     - 6
     - GDS, M8 straps every third M6 period
     - +98.4
     - 0
     - +9.1
     - 0
     - 0
     - 52,495
     -
     - `r04_first_signoff`_
   * - T1
     - 611a3a4
     - 6
     - global route, repair to the 118 ps reserve
     - +108.4
     - 0
     - +8.7
     - 3
     - -
     - -
     - -
     - `r06_review_fixes`_
   * - T2
     - 611a3a4
     - 6
     - global route, T1 with a partial blockage
     - +98.7
     - 0
     - +9.3
     - 2
     - -
     - -
     - -
     - `r06_review_fixes`_
   * - T3
     - 8810c3f
     - 6
     - clock tree, review fixes
     - -123.1
     - -
     - +9.8
     - -
     - -
     - -
     - -
     - `r06_review_fixes`_
   * - T4
     - 2cc09cc
     - 6
     - GDS, masks tied high
     - +159.7
     - 0
     - +9.5
     - 0
     - 0
     - 53,512
     - 8,195
     - `r06_review_fixes`_
   * - T5
     - 5d2965c
     - 6
     - global route, enables buffered at the macros
     - +149.7
     - 0
     - +10.4
     - 2
     - -
     - -
     - -
     - `r06_review_fixes`_
   * - P6
     - 975edf0
     - 6
     - GDS, 15% of tracks kept back
     - +165.6
     - 0
     - +8.5
     - 0
     - 0
     - 52,828
     - 8,173
     - `r06_review_fixes`_
   * - S3
     - 975edf0
     - 6
     - whole sign-off on P6
     - +174.6
     - 0
     - +7.6
     - 0
     - 0
     - 52,828
     - 8,028
     - `r06_review_fixes`_
   * - P7
     - 9b86af4
     - 6
     - GDS, flow split into a library and block files
     - +165.6
     - 0
     - +8.5
     - 0
     - 0
     - 52,828
     - 8,173
     - `r07_flow_library`_
   * - C1
     - c8217c0, trial
     - 6
     - global route, key extractors kept apart
     - +147.9
     - 0
     - +10.0
     - 0
     - -
     - -
     - -
     - `r08_routing_room_and_grid`_
   * - C2
     - c8217c0, trial
     - 6
     - global route, C1 with crossbar padding
     - +136.0
     - 0
     - +11.1
     - 1
     - -
     - -
     - -
     - `r08_routing_room_and_grid`_
   * - C3
     - c8217c0, trial
     - 6
     - global route, C2 aimed at 90% demand
     - +93.6
     - 0
     - +11.0
     - 1
     - -
     - -
     - -
     - `r08_routing_room_and_grid`_
   * - C4
     - c8217c0, trial
     - 6
     - global route, C1 aimed at 90% demand
     - +123.7
     - 0
     - +9.1
     - 0
     - -
     - -
     - -
     - `r08_routing_room_and_grid`_
   * - C5
     - c8217c0, trial
     - 6
     - global route, C3 with the new grid
     - +104.2
     - 0
     - +9.7
     - 0
     - -
     - -
     - -
     - `r08_routing_room_and_grid`_
   * - C6
     - c8217c0, trial
     - 6
     - global route, C2 with the new grid
     - +103.3
     - 0
     - +10.0
     - 1
     - -
     - -
     - -
     - `r08_routing_room_and_grid`_
   * - C8
     - c8217c0, trial
     - 6
     - global route, C5's settings on P6's grid
     - +96.5
     - 0
     - +10.0
     - 0
     - -
     - -
     - -
     - `r08_routing_room_and_grid`_
   * - C5, 25% kept back
     - c8217c0, trial
     - 6
     - GDS, C5 with a quarter of the tracks kept back
     - +104.4
     - 0
     - +7.7
     - 0
     - 0
     - 53,291
     - -
     - `r08_routing_room_and_grid`_
   * - S4
     - ed52bd2
     - 6
     - whole sign-off from a clean checkout, FAIL on slew
     - +108.5
     - 0
     - +7.8
     - 0
     - 0
     - 53,291
     - 8,113
     - `r09_whole_signoff`_
   * - S5
     - b59a3f4
     - 6
     - whole sign-off from a clean checkout, PASS
     - +108.5
     - 0
     - +7.8
     - 0
     - 0
     - 53,292
     - 8,113
     - `r09_whole_signoff`_
   * - REL1
     - 44a7d42
     - 6
     - release run of v1.0 from a clean checkout, PASS
     - +108.5
     - 0
     - +7.8
     - 0
     - 0
     - 53,292
     - 8,113
     - `r10_release`_
   * - B1
     - 44a7d42
     - 6
     - GDS (power and drop only)
     - 
     - 
     - 
     - 
     - 
     - 53,292
     - 8,113
     - `r11_gated_macro_clocks`_
   * - K0
     - 0d0ef77
     - 6
     - clock tree
     - +100.0
     - 0
     - +9.2
     - 
     - 
     - 
     - 
     - `r11_gated_macro_clocks`_
   * - K4
     - 0d0ef77
     - 6
     - clock tree
     - +106.6
     - 0
     - +9.7
     - 
     - 
     - 
     - 
     - `r11_gated_macro_clocks`_
   * - K5
     - 0d0ef77
     - 6
     - clock tree
     - +96.2
     - 0
     - +9.6
     - 
     - 
     - 
     - 
     - `r11_gated_macro_clocks`_
   * - K6
     - 0d0ef77
     - 6
     - clock tree
     - +125.4
     - 0
     - +9.2
     - 
     - 
     - 
     - 
     - `r11_gated_macro_clocks`_
   * - K7
     - 0d0ef77
     - 6
     - clock tree
     - +102.4
     - 0
     - +9.5
     - 
     - 
     - 
     - 
     - `r11_gated_macro_clocks`_
   * - G1
     - 8750e20
     - 6
     - GDS
     - +126.8
     - 0
     - +8.9
     - 0
     - 0
     - 53,667
     - 
     - `r11_gated_macro_clocks`_
   * - S6
     - 0a4b0bd
     - 6
     - whole sign-off from a clean checkout, PASS
     - +133.1
     - 0
     - +7.5
     - 0
     - 0
     - 53,667
     - 8,144
     - `r12_whole_signoff`_
   * - REL2
     - 8107ab5
     - 6
     - release run of v1.1 from a clean checkout, PASS
     - +133.1
     - 0
     - +7.5
     - 0
     - 0
     - 53,667
     - 8,144
     - `r13_release`_
   * - L1
     - c767756
     - 6
     - GDS
     - +126.8
     - 0
     - +8.9
     - 0
     - 0
     - 53,667
     - 
     - `r14_header_pins`_
   * - H1
     - 243b705
     - 6
     - GDS
     - +131.3
     - 0
     - +8.4
     - 0
     - 0
     - 53,429
     - 
     - `r14_header_pins`_
   * - H2
     - 
     - 6
     - global route, stopped
     - +130.9
     - 0
     - +6.0
     - 2
     - 
     - 
     - 
     - `r14_header_pins`_
   * - H3
     - 581249f
     - 6
     - GDS
     - +131.3
     - 0
     - +8.4
     - 0
     - 0
     - 53,429
     - 
     - `r14_header_pins`_
   * - M1
     - 27693dc
     - 6
     - GDS
     - +131.3
     - 0
     - +8.4
     - 0
     - 0
     - 53,429
     - 
     - `r14_header_pins`_
   * - S7
     - 27693dc
     - 6
     - whole sign-off from a clean checkout, PASS
     - +135.2
     - 0
     - +7.1
     - 0
     - 0
     - 53,429
     - 8,129
     - `r15_whole_signoff`_
   * - REL3
     - 0893577
     - 6
     - release run of v1.2 from a clean checkout, PASS
     - +135.2
     - 0
     - +7.1
     - 0
     - 0
     - 53,429
     - 8,129
     - `r16_release`_
   * - E1
     - fdc04d5
     - 6
     - GDS, 1,176 ps, every stage DEF equal to S7's
     - +131.3
     - 0
     - +8.4
     - 0
     - 0
     - 53,429
     - 
     - `r17_speed_grade`_
   * - F1
     - dc7a34b
     - 6
     - clock tree, 1,111 ps
     - +60.2
     - 0
     - +8.7
     - 
     - 
     - 50,425 placed
     - 
     - `r17_speed_grade`_
   * - F2
     - 39002f2
     - 6
     - GDS, 1,111 ps
     - +97.6
     - 0
     - +6.1
     - 0
     - 0
     - 54,185
     - 
     - `r17_speed_grade`_
   * - F3a
     - 1284c35
     - 6
     - clock tree, 1,111 ps, stopped (a branch outside)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `r17_speed_grade`_
   * - F3b
     - 1284c35
     - 6
     - clock tree, 1,111 ps
     - +95.0
     - 0
     - +8.9
     - 
     - 
     - 
     - 
     - `r17_speed_grade`_
   * - S8
     - 1f651a9
     - 6
     - whole sign-off, stopped (netlist unreadable)
     - +96.8
     - 0
     - +7.3
     - 0
     - 0
     - 54,024
     - 
     - `r18_whole_signoff`_
   * - F4
     - fa01e87
     - 6
     - GDS, 1,111 ps
     - +96.8
     - 0
     - +7.3
     - 0
     - 0
     - 54,024
     - 
     - `r18_whole_signoff`_
   * - S9
     - 63ed55f
     - 6
     - whole sign-off from a clean checkout, OPEN (ring run)
     - +109.9
     - 0
     - +6.7
     - 0
     - 0
     - 54,024
     - 8,160
     - `r18_whole_signoff`_
   * - REL4
     - 396973e
     - 6
     - whole run of tag v1.3 from a clean checkout, OPEN (ring run)
     - +109.9
     - 0
     - +6.7
     - 0
     - 0
     - 54,024
     - 8,160
     - `r19_release`_
   * - Q1
     - bb58b8c
     - 6
     - GDS, trial of the fixed south pins and clock roots
     - +92.9
     - 0
     - +6.7
     - 0
     - 0
     - 53,483
     - 
     - `r20_whole_signoff`_
   * - S10
     - 056d22a
     - 6
     - whole sign-off from a clean checkout, PASS
     - +100.3
     - 0
     - +6.0
     - 0
     - 0
     - 53,483
     - 8,145
     - `r20_whole_signoff`_
   * - REL5
     - c4e1636
     - 6
     - release run of tag v1.3.1 from a clean checkout, PASS
     - +100.3
     - 0
     - +6.0
     - 0
     - 0
     - 53,483
     - 8,145
     - `r21_release`_
   * - X2
     - 22988fb
     - 6
     - ECO incremental global route, stopped
     - 
     - 
     - 
     - 114
     - 
     - 
     - 
     - `r22_eco_trials`_
   * - X5
     - 22988fb
     - 6
     - ECO detailed route
     - +67.5
     - 0
     - +6.8
     - 0
     - 0
     - 
     - 
     - `r22_eco_trials`_
   * - X7
     - 22988fb
     - 6
     - ECO detailed route
     - +67.5
     - 0
     - +6.8
     - 0
     - 0
     - 
     - 
     - `r22_eco_trials`_
   * - X8
     - 22988fb
     - 6
     - ECO detailed route, stopped (a pin without access)
     - 
     - 
     - 
     - 0
     - 
     - 
     - 
     - `r22_eco_trials`_
   * - X9
     - 22988fb
     - 6
     - ECO detailed route
     - +50.8
     - 0
     - +5.9
     - 0
     - 0
     - 
     - 
     - `r22_eco_trials`_
   * - X10
     - c57a274
     - 6
     - ECO final and GDS, sign-off layout checks PASS
     - +74.2
     - 0
     - +6.0
     - 0
     - 0
     - 53,788
     - 8,179
     - `r22_eco_trials`_
   * - X11
     - 76eb18b
     - 6
     - ECO detailed route
     - +69.5
     - 0
     - +6.8
     - 0
     - 0
     - 
     - 
     - `r22_eco_trials`_
   * - S11
     - 15bea8e
     - 6
     - whole sign-off run, stopped in the base's sign-off command
     - 
     - 
     - 
     - 0
     - 0
     - 
     - 
     - `r23_whole_signoff`_
   * - S12
     - 76eb18b
     - 6
     - whole sign-off run, base, PASS
     - +100.3
     - 0
     - +6.0
     - 0
     - 0
     - 53,483
     - 8,145
     - `r23_whole_signoff`_
   * - S12 ECO
     - 76eb18b
     - 6
     - whole sign-off run, ECO, PASS
     - +82.3
     - 0
     - +6.0
     - 0
     - 0
     - 53,802
     - 8,181
     - `r23_whole_signoff`_
   * - S13
     - 6c04bad
     - 6
     - whole sign-off run, base, PASS
     - +100.3
     - 0
     - +6.0
     - 0
     - 0
     - 53,483
     - 8,145
     - `r24_whole_signoff`_
   * - S13 ECO
     - 6c04bad
     - 6
     - whole sign-off run, ECO, PASS
     - +82.3
     - 0
     - +6.0
     - 0
     - 0
     - 53,802
     - 8,181
     - `r24_whole_signoff`_

The trials T1 to T5 and P6 are described in `r06_review_fixes`_; T1 and T2
ran in a copy of the tree on P4's netlist, and T2's blockage was never
committed. P3's, P4's, the trials' and P6's figures are the flow's own, from its extraction; S2's and S3's are the
sign-off command's, from its own extraction, worst over both modes and
the three corners. An earlier whole run (S1) on the same flow before the
fitted layer RC is described in r04 and is not in the table, because its
layout was rebuilt. The RC fit itself is recorded in `r03_rc_fit`_. P7
rebuilt the layout with the flow split into a library and the block's own
files, and every stage's DEF equals that of the flow before the split.
The trials C1 to C8 ran in copies of the tree of commit c8217c0 with the
changes that `r08_routing_room_and_grid`_ lists. Their WNS, hold and
overflow are those after the repair at global route. C7 was not run.
S4 and S5 are whole runs of ``make signoff`` from clean checkouts. Their
figures are the sign-off command's, worst over both modes and the three
corners, and their layouts are the same up to the ECO of S5. REL1 is the
release run of release 1.0, whose final DEF equals S5's.
B1 is tag v1.0 rebuilt and measured for power and drop only, over the
workload's vector phase. K0 to K7 are trials of the clock-tree stage on
the gated netlist (K1 to K3 did not finish the stage and have no
figures), and G1 is the first whole layout with the gated macro clocks,
whose figures are the flow's own. All are described in
`r11_gated_macro_clocks`_. S6 is the whole sign-off run of the gated
design (`r12_whole_signoff`_), whose layout equals G1's. REL2 is the
release run of release 1.1 (`r13_release`_), whose final DEF equals S6's.
L1 rebuilt release 1.1's layout with the block's last figures moved out
of the flow library, and every stage's DEF equals S6's. H1 to H3 are the
trials of the header pins in line, H2's placement margin was not
committed, and M1 is the merged tree of release 1.2, whose stage DEFs
equal H3's. Their figures are the flow's own, and all are described in
`r14_header_pins`_.
S7 is the whole sign-off run of release 1.2's code (`r15_whole_signoff`_),
whose final DEF equals M1's, with the sign-off command's figures. REL3 is
the release run of release 1.2 (`r16_release`_), whose final DEF equals
S7's.
E1 rebuilt release 1.2 at 1,176 ps with the period moved into one file,
and every stage's DEF equals S7's. F1 to F3b are the trials of the 900 MHz
grade at 1,111 ps, with the flow's own figures: F1 on release 1.2's RTL,
F2 with the packet buffer's write flag copied per macro, F3a and F3b with
the trimmed macro clock branch, F3a with the packet buffer's own advance
and F3b without it (`r17_speed_grade`_). F3a's and F3b's tolerances were
17 ps, and F3b's branch tolerance was then set to 15 ps. S8 is a whole
sign-off run of the grade that was stopped when the sign-off command could
not read its netlist, and F4 is the layout of its fix, with the flow's own
figures. S9 is the whole sign-off run of the grade (`r18_whole_signoff`_),
with the sign-off command's figures. REL4 is the whole run of tag v1.3
(`r19_release`_), whose final DEF equals S9's. Q1 is the trial of release
1.3.1's south pins and clock roots, with the flow's own figures, and S10
is the whole sign-off run of release 1.3.1 (`r20_whole_signoff`_), whose
final DEF equals Q1's, with the sign-off command's figures. REL5 is the
release run of tag v1.3.1 (`r21_release`_), whose final DEF equals S10's.
X1 to X11 are the trials of release 1.4's counter ECO on S10's final
layout as rebuilt here (`r22_eco_trials`_). X1 to X9 ran the ECO stage by
hand with its scripts as they stood in the working tree on commit 22988fb,
X10 is ``make eco-final`` at commit c57a274, and X11 ran the stage of
commit 76eb18b by hand. S12 is the whole sign-off run of release 1.4's
code (`r23_whole_signoff`_), with the base's final DEF equal to S10's and
the ECO's stage figures equal to X11's, with the sign-off command's
figures. S11 was stopped when X11 changed the ECO's placement. Their figures are the
flow's own, except X10's WNS, hold and cell area, which are the sign-off
command's. S13 is the whole sign-off run with the ECO configuration's four
faults, hold in both modes from the clock tree on and the hand-off
constraints of both modes (`r24_whole_signoff`_); both final DEFs equal
S12's, and its figures are the sign-off command's.

.. _r01_first_synthesis: r01_first_synthesis.rst
.. _r02_placement: r02_placement.rst
.. _r03_rc_fit: r03_rc_fit.rst
.. _r04_first_signoff: r04_first_signoff.rst
.. _r06_review_fixes: r06_review_fixes.rst
.. _r07_flow_library: r07_flow_library.rst
.. _r08_routing_room_and_grid: r08_routing_room_and_grid.rst
.. _r09_whole_signoff: r09_whole_signoff.rst
.. _r10_release: r10_release.rst
.. _r11_gated_macro_clocks: r11_gated_macro_clocks.rst
.. _r12_whole_signoff: r12_whole_signoff.rst
.. _r13_release: r13_release.rst
.. _r14_header_pins: r14_header_pins.rst
.. _r15_whole_signoff: r15_whole_signoff.rst
.. _r16_release: r16_release.rst
.. _r17_speed_grade: r17_speed_grade.rst
.. _r18_whole_signoff: r18_whole_signoff.rst
.. _r19_release: r19_release.rst
.. _r20_whole_signoff: r20_whole_signoff.rst
.. _r21_release: r21_release.rst
.. _r22_eco_trials: r22_eco_trials.rst
.. _r23_whole_signoff: r23_whole_signoff.rst
.. _r24_whole_signoff: r24_whole_signoff.rst

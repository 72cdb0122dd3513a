==================================================
r03: layer RC fitted to extraction
==================================================

1. Run
======

The fit ran on the routed database (5_2_route) of a run at ALU_COUNT 6
with 49,567 placed instances and 52,816 after routing, built with the
clock-tree and routing stages before they were committed. The commands
were ``make rc-fit``, then ``make check-rc`` with the platform's values
and with ``RC_VALUES=scripts/layer_rc.tcl``, all with 4 threads.
Extraction is OpenRCX with the platform's rules (rcx_patterns.rules), run
in OpenROAD on the routed DEF. All figures are at the slow corner.

The router's own extraction was not used. It prices resistance by the
layer values in force in the session, so a fit of those values to it
would be circular. On this database it gives a median net capacitance
15% above OpenRCX and a median resistance 2.5 times OpenRCX's, and a setup
WNS of +92.9 ps against +102.5 ps with OpenRCX.

2. Method
=========

Global-route estimates are linear in the layer values. One estimate per
routing layer (unit R and C on that layer, nothing elsewhere) and one per
via layer gives each net's length on every layer and its via count, as the
estimator counts them. Summed with the platform's values, these reproduce
the platform's estimate of every net within 0.01%.

The values are then fitted by least squares on the relative error of each
net's total capacitance and summed resistance against OpenRCX, over the
7,766 nets with 20 um or more of routed wire. Each value is held to the
platform's with a small weight, which matters only where few nets use a
layer, and none may be negative. M1 carries no global route and keeps the
platform's value.

The correlation takes the stage delay of a net as the slowest arc of its
driving cell plus the slowest wire to a load, from global-route estimates
and then from the OpenRCX SPEF, in one session. Nets whose driver has no
timed arc (tie cells and the scan enable buffers, which case analysis
holds) are left out, 230 of 7,749.

3. Fitted values
================

The table below gives the platform's values and the fitted ones, in
kohm/um and fF/um for layers and kohm per cut for vias. The fitted values
are kept in ``scripts/layer_rc.tcl``, which is meant to be sourced after
the platform's values.

.. list-table::
   :header-rows: 1

   * - Layer
     - R platform
     - R fitted
     - C platform
     - C fitted
   * - M2
     - 4.623E-02
     - 1.976E-02
     - 1.845E-01
     - 1.560E-01
   * - M3
     - 3.633E-02
     - 1.985E-02
     - 1.540E-01
     - 1.422E-01
   * - M4
     - 2.031E-02
     - 1.474E-02
     - 1.894E-01
     - 1.584E-01
   * - M5
     - 1.930E-02
     - 1.654E-02
     - 1.716E-01
     - 1.508E-01
   * - M6
     - 1.186E-02
     - 1.244E-02
     - 1.761E-01
     - 1.501E-01
   * - M7
     - 1.253E-02
     - 1.454E-02
     - 1.470E-01
     - 1.511E-01
   * - V1
     - 1.720E-02
     - 3.124E-03
     -
     -
   * - V2
     - 1.720E-02
     - 5.149E-03
     -
     -
   * - V3
     - 1.720E-02
     - 8.196E-03
     -
     -
   * - V4
     - 1.180E-02
     - 4.984E-03
     -
     -
   * - V5
     - 1.180E-02
     - 5.438E-03
     -
     -
   * - V6
     - 8.200E-03
     - 5.450E-03
     -
     -

4. Results
==========

The fit report and the correlation read as follows.

.. code-block:: none

   C platform  median |error|  11.6 %, mean +11.6 %, within 10 %:  43.9 %
   C fitted    median |error|   8.1 %, mean  -1.4 %, within 10 %:  60.8 %
   R platform  median |error|  75.1 %, mean +76.5 %, within 10 %:   6.2 %
   R fitted    median |error|   9.8 %, mean  -2.1 %, within 10 %:  50.9 %

   PASS  rc_stage_delay   97.4 % of 7519 nets of 20 um or more within 10 % of the extracted stage delay, limit 90 %
   PASS  rc_wns           SS setup WNS +98.2 ps estimated, +102.5 ps extracted, 4.3 ps apart, limit 30 ps

The specification's criteria against the platform's and the fitted values
are compared in the table below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Platform values
     - Fitted values
   * - Nets within 10% of the extracted stage delay
     - at least 90%
     - 85.8%
     - 97.4%
   * - Median stage-delay error
     -
     - 4.5%
     - 2.2%
   * - Global-route setup WNS
     -
     - +84.1 ps
     - +98.2 ps
   * - Gap to the extracted WNS (+102.5 ps)
     - at most 30 ps
     - 18.3 ps
     - 4.3 ps

5. Open points
==============

The fit and the correlation use the same database, so the values are not
yet confirmed on another layout. The layout scripts still source the
platform's values, and the correlation stands in signoff/pending until
they source the fitted ones. Once they do, repair after global routing
sees lower wire delays and the router's own extraction lower resistance,
so the next routed run should be fitted and correlated again.

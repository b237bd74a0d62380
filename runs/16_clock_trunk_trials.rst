Run 16: clock trunk trials
==========================

Cause
-----

Until commit 72e6569 the clock report timed the ECO stage on the router's own extraction, which
gives the clock trunk about twice the capacitance and a third of the resistance of sign-off's
(record of run 10). On the flow's extraction, which matches sign-off's, the layout of run 15
reads::

    clock_report: slow  registers  16889  insertion  386.4 ps  mean  374.7 ps  skew  27.4 ps
    clock_report: FAIL insertion over 380 ps
    clock_report: fast  registers  16889  insertion  275.3 ps  mean  263.9 ps  skew  21.9 ps

where the router's extraction had given 362.8 ps. Sign-off's setup report at SS shows where the
time goes on the clock path of its worst path: 26 ps to the first trunk buffer, 76 ps in each of
the two 200 um trunk spans to the band, 143 ps in four levels of the register tree, 48 ps in a
clock gate and 25 ps in the buffer behind it (with the 5% late derate).

Trials
------

Each trial ran the flow on a copy of run 15's build with one setting changed on the command line
(``THREADS=8``), and ``make clock-report`` on the ECO stage with the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Layout
     - Insertion SS, FF (ps)
     - Skew SS, FF (ps)
     - SRAM offset SS, FF (ps)
     - Setup SS, hold FF (ps)
     - Cells after routing
   * - run 15 (trunk buffer every 200 um, 0.16 um rule)
     - 386.4, 275.3
     - 27.4, 21.9
     - 54.0, 29.3
     - +15.2, +9.2
     - 89,621
   * - ``CLOCK_TRUNK_STEP=100``
     - 390.4, 271.8
     - 25.2, 26.6
     - 64.0, 28.2
     - +16.4, +8.9
     - 89,571
   * - ``CLOCK_TRUNK_WIDTH=0.32``
     - 411.9, 299.6
     - 27.4, 23.0
     - 72.7, 46.7
     - +16.8, +9.1
     - 90,637
   * - ``CLOCK_TRUNK_BUFFER=BUFx24_ASAP7_75t_SL``
     - 400.6, 292.3
     - 34.1, 32.2
     - 57.0, 32.9
     - +4.8, +9.5
     - 90,065
   * - ``CLOCK_TRUNK_WIDTH=0.08``
     - 377.6, 265.6
     - 29.5, 22.0
     - 53.7, 29.5
     - +22.1, +9.3
     - 89,819

All four routed with no overflow. A buffer every 100 um added two buffer delays for less than it
saved in wire. The wider rule made the trunk slower, which showed that its spans are loaded by
their own capacitance more than slowed by their resistance. A stronger trunk buffer did not help
either, probably because its larger input loads the span before it. The narrower rule cut the
capacitance and brought the insertion at SS to 377.6 ps, inside the limit, with setup and hold met
at the ECO stage. It was taken (commit 0b30a2d), and run 17 judges it.

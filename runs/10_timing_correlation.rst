Run 10: timing correlation between the flow and sign-off
========================================================

The flow's final timing report and the sign-off's timing checks were compared on one routed
layout: RTL ab209d5 with the grid that run 09 estimated but had not routed (2 um M9 straps,
four-column rail stacks, M8 straps every 4.86 um), 90,356 cells after the ECO. Sign-off ran
``signoff run --only parasitics,corners,slack -j 4`` with a copy of the configuration whose
files name that layout. It took 28 minutes and passed all three checks.

Figures before
--------------

In run 07 the flow's report gave setup +17.9 ps and hold +8.5 ps where sign-off gave +8.6 and
+2.7. On this layout the flow's report (commit abb33bd) and sign-off read:

=====================  ==================  ==================
Figure                 Flow (old report)   Sign-off
=====================  ==================  ==================
setup at SS            +4.7 ps             +10.12 ps
hold at SS             +23.2 ps            +23.07 ps
hold at FF             +9.2 ps             +9.18 ps
=====================  ==================  ==================

Both tools find the worst setup path at ``u_tuple.u_modulo.remainder_q[7][5]$_DFF_P_/D`` from
``modulus_q[6][1]``, and the worst hold at ``u_tuple.walk_b[6]$_DFFE_PP_/SI`` from ``walk_a[0]``,
in mode ``func`` (mode ``shift`` gives the same hold at FF). The sign-off's figures line::

    figures: period_ns=0.833 setup_slack_ns=0.010119 hold_slack_ns=0.009181

Cause
-----

Sign-off's parasitics (``parasitics/SS.spef``) and its Liberty were read into the router's
timer and into OpenROAD, with the flow's constraints, to separate the extraction from the rest.
Worst slack at SS and FF, in ps:

.. list-table::
   :header-rows: 1

   * - Timer, corners, order
     - Parasitics
     - Setup, SS
     - Hold, FF
   * - router, both corners, SDC before SPEF (old report)
     - router's
     - +4.70
     - +9.22
   * - router, both corners, SDC before SPEF
     - sign-off's
     - +8.73 (``u_ingress.u_beat1_gate`` enable)
     - +9.16
   * - router, one corner a session, SDC after SPEF
     - sign-off's
     - +6.07 (``scan_out[8]``)
     - +9.16
   * - router, both corners, SDC after SPEF
     - sign-off's
     - +6.06 (``scan_out[8]``)
     - +9.16
   * - OpenROAD, one corner a session, the flow's Liberty
     - sign-off's
     - +10.12
     - +9.18

Three things made the difference:

* Extraction. The router's own extraction, with the same ``rcx_patterns.rules``, gives 6.2% more
  capacitance over all nets than sign-off's (the median net 11.6% more) and 1.4% less
  resistance. On the clock's trunk and root nets, whose wires are wide or widely spaced, it
  gives twice the capacitance and a third of the resistance. The worst register path reads +4.70
  ps on the router's parasitics and +10.11 ps on sign-off's, in the same session.
* Port budgets. The SDC times the ports against the clock arrival at a register near the mean
  (``-reference_pin``). The router's timer takes that register's early arrival and gives
  reconvergence credit, where sign-off's timer takes its late arrival: ``scan_out[8]`` reads
  +6.07 ps in the router and +41.38 ps at sign-off, on the same parasitics.
* Order. The fill and ECO stages read the SDC before extraction, so the reference register was
  picked on unextracted wires. The clock gate enable ``u_ingress.u_beat1_gate.u_cell/ENA``, fed
  from ``s_axis_tvalid``, read +8.73 ps that way and +20.01 ps with the SDC read after the SPEF, in
  the same session with both corners. Sign-off gives +20.27 ps.

These did not differ. Sign-off writes one SPEF for SS, TT and FF from the single model of the
rules (its corners check notes "one set of RC rules serves the slow and the fast corner"), as
the flow reads one for both corners. Derates, the SRAMs' 10% among them, come from the same SDC.
Both propagate every clock after reading it. The SRAMs have one typical view at every corner in
both. OpenROAD with the flow's Liberty gave sign-off's figures to 0.01 ps, although sign-off
also reads the SLVT logic cells and a copy of the sequential views. In the router, both corners
in one session gave the same worst figures as one corner a session. The fast RVT views of XOR2,
XNOR2 and HAxp5 have arcs that the slow views lack, and with both corners loaded the timer can't
map them to the slow cells and may time those cells with the slow arcs at FF (OpenROAD warns
with STA-1111), so the final timing now loads one corner a session.

Fix
---

``flow/extract.tcl`` extracts a stage's DEF in OpenROAD with the platform's rules and via
resistance, which gives sign-off's SPEF byte for byte apart from its date. The fill stage now
only fills and saves. Its extraction and ``flow/stage_timing.tcl`` follow in the same make step,
one OpenROAD session a corner, each reading the SPEF before the SDC. The slow session writes
the setup, area and group lines of ``timing_STAGE.txt``, the fast one its hold line. The ECO
stage reads the fill stage's SPEF at both corners ahead of the SDC, repairs on it, and its
result is extracted and timed the same way.

Figures after
-------------

The new final timing on the same layout, against sign-off:

=====================  ==================  ==================
Figure                 Flow (new report)   Sign-off
=====================  ==================  ==================
setup at SS            +10.1 ps            +10.12 ps
hold at SS             +23.1 ps            +23.07 ps
hold at FF             +9.2 ps             +9.18 ps
outputs at SS          +41.4 ps            +41.38 ps
=====================  ==================  ==================

The summary::

    worst setup slack 10.1 ps, total negative 0.0 ps
    worst hold slack at slow 23.1 ps, total negative 0.0 ps
    worst hold slack at fast 9.2 ps, total negative 0.0 ps

The fill and ECO stages were then run again with the new flow (commit 80e8fd8) from the same
routed database. At the fill stage the new report gives hold -11.0 ps at FF, where the old one
gave -2.3 ps, and setup +10.1 ps. The ECO found the same hold miss in the router's timer on the
new extraction (``before the ECO: setup 6.1 ps, hold -11.1 ps``, the setup figure being the
router's reading of ``scan_out[8]``), resized 15 cells and inserted 41 hold buffers, where the
old ECO had resized 9 and inserted 29. The router left no violation and no antenna fault. Its
final report:

=====================  ==================  ==================
Figure                 Flow (new report)   Sign-off
=====================  ==================  ==================
setup at SS            +10.1 ps            +10.12 ps
hold at SS             +23.1 ps            +23.07 ps
hold at FF             +9.2 ps             +9.18 ps
=====================  ==================  ==================

Sign-off's three timing checks passed on this ECO layout (26 minutes), with the same figures
line as above, ``setup_slack_ns=0.010119 hold_slack_ns=0.009181``, on the same worst paths; the
flow's SPEF of the stage equals sign-off's apart from its date. The layout has 90,368 cells. Its GDS was not merged again.

The extraction takes 75 to 85 seconds and each corner's timing session two to three minutes.

Not checked
-----------

The gap of run 07 was not reproduced: its layout is no longer built, and the causes above act
in both directions. The flow's report does not time the TT corner or mode ``shift``, which
sign-off's figures include; on this layout neither was the worst. The ECO's repair still runs
in the router's timer with both corners loaded, so its port budgets and the fast RVT XOR arcs
read as above, although on sign-off's parasitics. The hand-off views and the clock report
still use the router's extraction. No whole sign-off was run.

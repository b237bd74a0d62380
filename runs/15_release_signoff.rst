Run 15: whole sign-off of release 1.0
=====================================

``make signoff THREADS=8 SIGNOFF_JOBS=4`` on a fresh clone of commit 0a8d692 (RTL ab209d5, the
grid of commit a682406), with an empty build folder and an empty ``HOME``. The run took 96
minutes: 12 to rebuild the layout, 5 for the views, 76 for the whole sign-off and 3 for the
project's own checks.

Verdict
-------

::

    SIGNOFF PASS rq_decoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: bench_cycles=70167 bench_peak_share_pct=68.41 synth_cells=74790 die_area_um2=1.0955e+05
      core_area_um2=1.0669e+05 cell_area_um2=13795 wire_length_um=1.4535e+06 power_mw=131.29
      period_ns=0.833 setup_slack_ns=0.015185 hold_slack_ns=0.009231 timed_endpoints=78582
      exceptions=28

The check that failed in run 14, and the drop on the changed grid::

    PASS  drc          3 of 3 items passed, 2999 s
            deck: ran 258 rules; markers in build/signoff/rq_decoder/drc/violations.txt
            figures: drc_violations 0, drc_stock_markers 204425 (in 20 rules that stock blocks break too)
            note: the deck ran on 222 of the die's 1110 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 4238 s
            drop/VDD: 1.2806 % (at most 2), 8.96 mV at u_bank7.u_sram.u_macro (349.751, 44.28)
            drop/VSS: 1.2507 % (at most 2), 8.76 mV at u_bank7.u_sram.u_macro (349.751, 44.28)

The checks that were open before run 14 passed again::

    PASS  electrical   13 of 13 items passed, 2497 s
    PASS  slack        39 of 39 items passed, 2499 s
            setup/func/SS: 0.015185 ns (at least 0), m_axis_tready to u_egress.u_data_gate.u_cell/ENA
            hold/func/FF: 0.009231 ns (at least 0), scan_in[15] to u_apb.prdata[23]$_DFFE_PP_/SI
    PASS  clocks       16 of 16 items passed, 3745 s
    PASS  constrained  19 of 19 items passed, 3745 s
    PASS  sdc          21 of 21 items passed, 3746 s

The flow's clock report on the ECO stage, with extracted wires::

    clock_report: slow  registers  16889  insertion  362.8 ps  mean  350.1 ps  skew  29.9 ps
    clock_report: slow  SRAM clock pins  264.2 to  273.5 ps, spread   9.4 ps
    clock_report: slow  SRAM offset  44.0 ps before the earliest of 3841 launching registers (317.5 ps)
    clock_report: fast  registers  16889  insertion  243.1 ps  mean  233.4 ps  skew  21.1 ps
    clock_report: fast  SRAM clock pins  171.3 to  181.4 ps, spread  10.1 ps
    clock_report: fast  SRAM offset  32.6 ps before the earliest of 3841 launching registers (213.9 ps)

This clock report timed the router's own extraction. On the flow's extraction, which matches
sign-off's, the same layout reads 386.4 ps of insertion at SS, over the limit (record 16).

The project's steps (``build/checks/signoff.txt``)::

    rebuild          passed     705 s
    views            passed     279 s
    signoff-whole    passed    4569 s
    check-floorplan  passed      11 s
    check-reports    passed       0 s
    xcheck           passed       1 s
    vt-share         passed       2 s
    equiv            passed      35 s
    scan-shift       passed       1 s
    clock-report     passed      10 s
    feed-points      passed       3 s
    model-tests      passed       6 s
    unit-tests       passed     135 s
    13 passed, 0 failed

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14 (0f35408)
     - Run 15 (0a8d692)
   * - setup slack, every mode and corner (sign-off)
     - +16.75 ps
     - +15.19 ps
   * - hold slack, every mode and corner (sign-off)
     - +9.17 ps
     - +9.23 ps
   * - setup at SS and hold at FF (flow's report)
     - +16.8 ps, +9.2 ps
     - +15.2 ps, +9.2 ps
   * - cells synthesized, after routing
     - 74,790, 89,620
     - 74,790, 89,621
   * - utilization at the start, after routing
     - 55.9%, 57.3%
     - 55.9%, 57.3%
   * - clock insertion and skew at SS (flow's clock report, extracted)
     - 362.4 ps, 29.9 ps
     - 362.8 ps, 29.9 ps
   * - clock insertion and skew at FF
     - 242.7 ps, 21.0 ps
     - 243.1 ps, 21.1 ps
   * - SRAM clock offset at SS and FF, as built
     - 44.0 ps, 32.5 ps
     - 44.0 ps, 32.6 ps
   * - SLVT share
     - 2.0%
     - 2.0%
   * - overflow, die and crossbar region
     - 0, 0
     - 0, 0
   * - bank to engine, engine to bank
     - +339.0 ps, +241.2 ps
     - +338.8 ps, +241.1 ps
   * - workload power
     - 131.28 mW
     - 131.29 mW
   * - static drop, VDD and VSS
     - 1.17%, 1.15%
     - 1.28%, 1.25%
   * - drc
     - fail, 430 markers of M8.S.5
     - pass
   * - coverage, lines and branches
     - 95.5%, 92.5%
     - 95.5%, 92.5%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - ``peak_share_pct``
     - 68.41
     - 68.41

The 0.28 um M8 straps carry less current sideways than the 0.38 um straps of run 14, so the drop
rose by 0.1 point on each rail. It stays under the flow's estimate for this grid (1.58% and
1.59%), which counts the SRAMs' current at their pins only. The routed layout was rebuilt from
the RTL, so its signal wires differ slightly from run 14's. Before the ECO stage, hold at FF read
-6.9 ps (the fill stage's report). The ECO stage resized 16 cells and added 101 hold buffers,
and the flow's report and sign-off then agree to 0.1 ps.

SRAM supply connections
-----------------------

The worst node of run 06 lay at an SRAM (509 mV at ``u_peel.u_bi0``). ``make sram-cuts`` counts,
on this layout, the V4 cuts of each supply net that land inside each SRAM's M4 supply pin shapes.
Every pin shape of every SRAM is reached. The drop at each SRAM is the sign-off's ir check:

.. list-table::
   :header-rows: 1

   * - SRAMs
     - M4 pin shapes, VDD and VSS
     - V4 cuts, VDD and VSS
     - Drop, VDD and VSS (mV)
   * - ``u_bank3``, ``u_bank7`` (east column)
     - 109, 110
     - 872, 880
     - 8.81 to 8.96, 8.58 to 8.76
   * - ``u_bank2``, ``u_bank6``
     - 109, 110
     - 872, 880
     - 7.10 to 7.38, 6.89 to 7.25
   * - ``u_bank0``, ``u_bank1``, ``u_bank4``, ``u_bank5``
     - 109, 110
     - 1,090, 880
     - 4.63 to 4.90, 5.36 to 5.79
   * - ``u_dm0`` to ``u_dm3``
     - 109, 110
     - 872, 880 or 1,100
     - 3.61 to 4.37, 4.06 to 5.00
   * - ``u_bi0`` to ``u_bi3``
     - 109, 110
     - 436, 440
     - 4.35 to 7.08, 3.67 to 7.19
   * - ``u_bk0``, ``u_bk1``
     - 55, 55
     - 220, 220
     - 6.18 to 7.32, 7.01 to 7.95
   * - ``u_cr0``, ``u_cr1``
     - 217, 217
     - 868 or 1,302
     - 2.74 to 4.97, 3.30 to 5.43

The drop does not follow the cut count. It follows mostly the distance to the feed points: the last
column of the 50 um feed grid lies at x = 328 um, and the east symbol banks sit beyond it, at
x = 350 um, on the east edge.

What the run did not cover
--------------------------

* The lock check had nothing to compare in the clean clone, which holds no locked limits beside
  it, so it is not applicable there. ``signoff lock`` in the working checkout of the same commit
  passed (0 of 1 locked files missing or changed).
* The deck ran on 222 of the die's 1,110 windows, drawn by the sign-off command.
* The four SRAM types have no layout in the kit. The GDS and the deck take them as their LEF
  pins, and their timing and power rest on typical-only views, so those figures are estimates.
* One mutant survives (``u_peel.append3_valid`` stuck at 0 in ``build_idle``), argued equivalent
  in "Decoder testbench", section "Mutants that no test reaches", without a proof.
* ``runs/signoff.csv`` still holds the figures recorded from run 07. The record check found every
  figure of this run within its tolerance of them.

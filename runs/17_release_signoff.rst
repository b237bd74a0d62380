Run 17: whole sign-off of release 1.0
=====================================

``make signoff THREADS=8 SIGNOFF_JOBS=4`` on a fresh clone of commit 0b30a2d (RTL ab209d5), with
an empty build folder and an empty ``HOME``. Against run 15 it carries three changes: the clock
trunk's rule is 0.08 um wide instead of 0.16 um (record 16), the clock report times the flow's
extraction of the ECO stage, and the hand-off views carry that extraction too. The run took
106 minutes.

Two earlier starts did not finish. The first, on commit 72e6569, stopped at once with ``SIGNOFF
ERROR`` because a row of ``signoff/pending`` used the configuration's name for an item of the
project's own. The second, on af9e2c6, was stopped during the rebuild when the narrower trunk
met the insertion limit, so that the release run would judge it.

Verdict
-------

::

    SIGNOFF PASS rq_decoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: bench_cycles=70167 bench_peak_share_pct=68.41 synth_cells=74790 die_area_um2=1.0955e+05
      core_area_um2=1.0669e+05 cell_area_um2=13785 wire_length_um=1.4535e+06 power_mw=131.26
      period_ns=0.833 setup_slack_ns=0.022136 hold_slack_ns=0.009346 timed_endpoints=78582
      exceptions=28

Among the checks:

::

    PASS  electrical   13 of 13 items passed, 2812 s
    PASS  slack        39 of 39 items passed, 2816 s
            setup/func/SS: 0.022136 ns (at least 0), m_axis_tready to u_egress.u_data_gate.u_cell/ENA
            hold/func/FF: 0.009346 ns (at least 0), u_apb.u_busy_sync.u_stage0/QN to u_apb.u_busy_sync.u_stage1/D
    PASS  drc          3 of 3 items passed, 3227 s
            deck: ran 258 rules; markers in build/signoff/rq_decoder/drc/violations.txt
    PASS  clocks       16 of 16 items passed, 4131 s
    PASS  sdc          21 of 21 items passed, 4132 s
    PASS  ir           2 of 2 items passed, 4644 s
            drop/VDD: 1.2806 % (at most 2), 8.96 mV at u_bank7.u_sram.u_macro (349.751, 44.28)
            drop/VSS: 1.2507 % (at most 2), 8.76 mV at u_bank7.u_sram.u_macro (349.751, 44.28)

The flow's clock report on the ECO stage, on the flow's extraction::

    clock_report: slow  registers  16889  insertion  377.6 ps  mean  364.8 ps  skew  29.5 ps
    clock_report: slow  SRAM clock pins  263.8 to  277.0 ps, spread  13.2 ps
    clock_report: slow  SRAM offset  53.7 ps before the earliest of 3841 launching registers (330.7 ps)
    clock_report: fast  registers  16889  insertion  265.6 ps  mean  254.5 ps  skew  22.0 ps
    clock_report: fast  SRAM clock pins  187.8 to  203.9 ps, spread  16.1 ps
    clock_report: fast  SRAM offset  29.5 ps before the earliest of 3841 launching registers (233.3 ps)

The project's steps (``build/checks/signoff.txt``)::

    rebuild          passed     803 s
    views            passed     398 s
    signoff-whole    passed    4968 s
    check-floorplan  passed      13 s
    check-reports    passed       0 s
    xcheck           passed       0 s
    vt-share         passed       3 s
    equiv            passed      32 s
    scan-shift       passed       1 s
    clock-report     passed       8 s
    feed-points      passed       2 s
    model-tests      passed       6 s
    unit-tests       passed     134 s
    13 passed, 0 failed

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15 (0a8d692)
     - Run 17 (0b30a2d)
   * - setup slack, every mode and corner (sign-off)
     - +15.19 ps
     - +22.14 ps
   * - hold slack, every mode and corner (sign-off)
     - +9.23 ps
     - +9.35 ps
   * - setup at SS and hold at FF (flow's report)
     - +15.2 ps, +9.2 ps
     - +22.1 ps, +9.3 ps
   * - cells synthesized, after routing
     - 74,790, 89,621
     - 74,790, 89,819
   * - clock insertion and skew at SS (flow's clock report, the flow's extraction)
     - 386.4 ps, 27.4 ps
     - 377.6 ps, 29.5 ps
   * - clock insertion and skew at FF
     - 275.3 ps, 21.9 ps
     - 265.6 ps, 22.0 ps
   * - SRAM clock offset at SS and FF, as built
     - 54.0 ps, 29.3 ps
     - 53.7 ps, 29.5 ps
   * - SLVT share
     - 2.0%
     - 2.0%
   * - overflow, die and crossbar region
     - 0, 0
     - 0, 0
   * - bank to engine, engine to bank
     - +338.8 ps, +241.1 ps
     - +342.1 ps, +239.4 ps
   * - workload power
     - 131.29 mW
     - 131.26 mW
   * - static drop, VDD and VSS
     - 1.28%, 1.25%
     - 1.28%, 1.25%
   * - drc
     - pass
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

Run 15's insertion and skew in this table are those of its layout on the flow's extraction
(record 16). Its own clock report had read the router's extraction (362.8 ps).

What the run did not cover
--------------------------

* The lock check had nothing to compare in the clean clone, which holds no locked limits beside
  it, so it is not applicable there. ``signoff lock`` in the working checkout passed.
* The deck ran on the windows drawn by the sign-off command, not on the whole die.
* The four SRAM types have no layout in the kit. The GDS and the deck take them as their LEF
  pins, and their timing and power rest on typical-only views, so those figures are estimates.
* One mutant survives (``u_peel.append3_valid`` stuck at 0 in ``build_idle``), argued equivalent
  in "Decoder testbench", section "Mutants that no test reaches", without a proof.
* ``runs/signoff.csv`` still holds the figures recorded from run 07. The record check compares
  every figure of this run with them, within its tolerance.

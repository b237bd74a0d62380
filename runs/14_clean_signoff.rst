Run 14: whole sign-off from a clean checkout
============================================

``make signoff THREADS=8 SIGNOFF_JOBS=4`` on a fresh clone of commit 0f35408 (RTL ab209d5), with
an empty build folder and an empty ``HOME``. The run took 136 minutes: 13 to rebuild the layout,
5 for the views, 114 for the whole sign-off and 4 for the project's own checks.

Verdict
-------

::

    SIGNOFF FAIL rq_decoder (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_cycles=70167 bench_peak_share_pct=68.41 synth_cells=74790 die_area_um2=1.0955e+05
      core_area_um2=1.0669e+05 cell_area_um2=13795 power_mw=131.28 period_ns=0.833
      setup_slack_ns=0.01675 hold_slack_ns=0.009166 timed_endpoints=78582 exceptions=28

Every check but drc passed, among them those that were open before this run:

::

    PASS  electrical   13 of 13 items passed, 2393 s
    PASS  slack        39 of 39 items passed, 2396 s
    PASS  sdc          21 of 21 items passed, 3806 s
    PASS  ir           2 of 2 items passed, 4055 s
            drop/VDD: 1.1679 % (at most 2), 8.17 mV at u_bank7.u_sram.u_macro (349.751, 44.28)
            drop/VSS: 1.1521 % (at most 2), 8.06 mV at u_bank7.u_sram.u_macro (349.751, 44.28)
    FAIL  drc          3 of 4 items passed, 6832 s
            fail rule/M8.S.5: 430 of 'Min. spacing between two M8' edges, when one of the edges
            is >= 80 nm and < 120 nm : 80nm' at (227.48, 127.38) ... and 427 more; stock blocks have none
            note: the deck ran on 222 of the die's 1110 windows; --seed draws others

The project's steps (``build/checks/signoff.txt``)::

    rebuild          passed     762 s
    views            passed     326 s
    signoff-whole    FAILED    6847 s
    check-floorplan  passed      15 s
    check-reports    passed       0 s
    xcheck           passed       1 s
    vt-share         passed       3 s
    equiv            passed      36 s
    scan-shift       passed       1 s
    clock-report     passed      15 s
    feed-points      passed       2 s
    model-tests      FAILED       1 s
    unit-tests       passed     135 s
    11 passed, 2 failed

The model tests failed because this machine's Python had no pytest (``No module named pytest``).
The packages of ``model/requirements.txt`` were then installed, as the README asks, and the same
tests passed (58 passed). The step failed in the run, and it is recorded so.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
   * - setup slack, every mode and corner (sign-off)
     - +16.75 ps
   * - hold slack, every mode and corner (sign-off)
     - +9.17 ps
   * - setup at SS and hold at FF (flow's report)
     - +16.8 ps, +9.2 ps
   * - cells synthesized, after routing
     - 74,790, 89,620
   * - utilization at the start, after routing
     - 55.9%, 57.3%
   * - clock insertion and skew at SS (flow's clock report, extracted)
     - 362.4 ps, 29.9 ps
   * - clock insertion and skew at FF
     - 242.7 ps, 21.0 ps
   * - SRAM clock offset at SS and FF, as built
     - 44.0 ps, 32.5 ps
   * - SLVT share
     - 2.0%
   * - overflow, die and crossbar region
     - 0, 0
   * - bank to engine, engine to bank
     - +339.0 ps, +241.2 ps
   * - workload power
     - 131.28 mW
   * - static drop, VDD and VSS
     - 1.17%, 1.15%
   * - coverage, lines and branches
     - 95.5%, 92.5%
   * - mutants, all and control
     - 29 of 30, 20 of 20
   * - ``peak_share_pct``
     - 68.41

The flow's report and sign-off agree to 0.1 ps on setup and hold, as run 10 showed they would.
The SRAM clock offset of 32.5 ps at FF meets hold at every SRAM input with the hold buffers the
flow adds, so the open row for it was dropped before this run.

Cause of the drc failure
------------------------

The markers lie on edges that run along whole rows of the band (x from 87.6 to 367.4 um), 40 nm
apart. They are the 0.08 um M8 rails that run 12 drew beside the M8 straps of the other net. The
flow had taken 40 nm as the M8 spacing, which holds for wider wires, but a wire from 80 to 120 nm
wide needs 80 nm. The grid builder's own shapes and the other M8 wires broke no judged rule.

Fix
---

Two grids were routed side by side from commit 0f35408 and compared with the flow's estimate,
using the instance power of this run:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD worst
     - VSS worst
   * - rails beside a strap left out again (0.38 um straps)
     - 2.26%
     - 1.42%
   * - 0.28 um straps, rails beside them 0.18 um wide
     - 1.58%
     - 1.59%

The first loses the rail ends beside the straps and misses the limit, so the second was taken
(commit a682406). No M8 wire is now narrower than 120 nm. It routed with no overflow and no
router marker. Run 15, a new ``make signoff`` from a clean clone of that commit, judges it.

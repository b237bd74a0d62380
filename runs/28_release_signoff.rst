Run 28: one clean sign-off of release 1.3's commit
==================================================

Run 28 is ``make signoff THREADS=8 SIGNOFF_JOBS=4``, started at 02:44 UTC on a fresh clone of
commit ed27e9e, with an empty build folder and HOME set to a new, empty folder. The packages of
``model/requirements.txt`` were installed as the README says (``python3 -m pip install --user -r
model/requirements.txt``, which found them already present on the machine's Python). The clone
lay beside the locked files, so the lock check was judged, and the run had no ``--record``, so
the record check compared each configuration's figures with the committed ``runs/signoff.csv``
(run 27's figures). Nothing in the clone changed while it ran. A first start of the same run on
commit e746ee2 was stopped after eight minutes, in the flow, so that the release run would take
the dense unit bench's new mutant.

The rebuilt netlist and the routed DEF of the ECO stage equal, byte for byte, those of run 27.

Verdicts
--------

::

    SIGNOFF PASS rq_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rq_decoder_1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both configurations passed their lock check with the locked bench and limits. Each record check
compared 20 figures with ``runs/signoff.csv`` and passed every one, for example at 769 ps::

    power_mw 81.34, recorded as 81.34 (within 1.63)
    setup_slack_ns 0.037062, recorded as 0.037062 (within 0.0154)

and at 833 ps::

    power_mw 77.782, recorded as 77.782 (within 1.56)
    setup_slack_ns 0.10106, recorded as 0.10106 (within 0.0167)

The goals checks passed all six goals of each configuration::

    power_mw 81.34 (at most 105.2)             power_mw 77.782 (at most 105.2)
    workload_energy_nj 5579.5 (at most 5988.5)  workload_energy_nj 5777.3 (at most 5988.5)
    bench_cycles 70167 (at most 70868)          bench_cycles 70167 (at most 70868)

The mutant check of each named the two known survivors, ``u_peel.append3_valid`` (draw ``all``)
and ``fetch_stream[3]`` in ``u_dense.u_backsub`` (draw ``control``), at 96.7% and 95.0% against
bars of 85% and 70%. The worst setup path of both is the port budget from ``m_axis_tready`` to
``u_egress.spare_valid``::

    setup/func/SS 0.037062 ns (at least 0), m_axis_tready to u_egress.spare_valid$_SDFF_PP0_/D
    setup/func/SS 0.10106 ns (at least 0), m_axis_tready to u_egress.spare_valid$_SDFF_PP0_/D


Project steps
-------------

The run wrote each step's result to ``build/checks/signoff.txt``::

    rebuild          passed     888 s
    views            passed     510 s
    signoff-whole    passed    5431 s
    signoff-whole-1300 passed    5315 s
    port-paths       passed       3 s
    check-floorplan  passed      12 s
    check-reports    passed       0 s
    xcheck           passed       1 s
    vt-share         passed       2 s
    equiv            passed      43 s
    scan-shift       passed       2 s
    clock-report     passed       7 s
    feed-points      passed       3 s
    model-tests      passed       7 s
    unit-tests       passed     190 s
    unit-mutants     passed      80 s
    lockstep         passed      33 s
    build-invariant  passed       8 s
    sram-read-proofs passed     445 s
    register-proofs  passed     215 s
    activity         passed       5 s
    power-breakdown  passed      24 s
    power-breakdown-1300 passed      28 s
    23 passed, 0 failed

``make port-paths`` found 270 register endpoints behind ``m_axis_tready`` at 769 ps and no clock
gate's enable, the worst +33.8 ps at ``u_egress.pin_esi[5]``. ``make unit-mutants`` saw all three
unit benches fail on their mutants, the dense unit bench among them. ``make lockstep`` gave ``27
passed, 0 failed`` against the RTL of commit ac3b6e9. Every induction proof passed, the
equivalence step proved the routed netlist equal to the RTL, ``make scan-shift`` shifted all 16
chains through, and the view check found 92,869 cells in the hand-off netlist, equal to the
database, the 20 SRAMs included. The power breakdowns add up to 77.782 mW and 81.340 mW, each
equal to its sign-off's ``power_mw``.

The run took 221 minutes, from 02:44 UTC to 06:25 UTC, of which the two whole sign-offs took 179.


Figures
-------

The layout is run 27's, so every figure of the layout and of the power, drop and bench checks
equals run 27's:

::

    clock_report: slow  registers  17269  insertion  367.0 ps  mean  351.3 ps  skew  30.9 ps
    clock_report: slow  SRAM offset  48.0 ps before the earliest of 3841 launching registers (319.9 ps)
    clock_report: fast  registers  17269  insertion  259.4 ps  mean  246.7 ps  skew  30.3 ps
    clock_report: fast  SRAM offset  27.3 ps before the earliest of 3841 launching registers (226.6 ps)

.. list-table::
   :header-rows: 1

   * - Figure
     - 769 ps
     - 833 ps
     - Measured by
   * - setup SS, hold FF
     - +37.06, +7.79 ps
     - +101.06, +7.79 ps
     - sign-off (slack)
   * - workload power
     - 81.34 mW
     - 77.78 mW
     - sign-off (power)
   * - internal, switching, leakage, SRAMs
     - 32.20, 14.37, 2.77, 47.77 mW
     - 29.74, 13.27, 2.77, 46.76 mW
     - sign-off (power)
   * - workload energy
     - 5,579.5 nJ over 68,595.05 ns
     - 5,777.3 nJ over 74,275.05 ns
     - sign-off (power, goals)
   * - drop VDD, VSS
     - 1.22% (8.51 mV), 0.90% (6.30 mV)
     - 1.13% (7.90 mV), 0.83% (5.84 mV)
     - sign-off (ir)
   * - bench cycles, ``peak_share_pct``
     - 70,167, 68.41
     - 70,167, 68.41
     - sign-off (bench)
   * - cells synthesized, placed, hand-off netlist
     - 76,858, 92,849, 92,869
     - the same layout
     - sign-off (size, placement), view check
   * - hand-off read, setup SS and hold FF
     - +38.6, +7.8 ps
     - +102.6, +7.8 ps
     - view check, new timer sessions

The flow timed the ECO stage at +37.1 ps of setup at SS and +7.8 ps of hold at FF, with 0
router violations and no overflow in the crossbar region. The power and SRAM figures rest on
the typical-only SRAM views, so they are estimates.


After run 28
------------

The commits after ed27e9e change no input of the layout or the views, and each step that they
touch was run again on its own on commit cbf429e, after run 28:

* ``make build-invariant`` now also proves the tuple generator's operating rule on the peeling
  unit's requests, and on the egress's under one assumption (see "Formal proofs", section
  "Build invariants and the tuple rule"):
  ``peel`` and ``egress`` pass (sby exit 0) in 5 s each. With
  ``tests/cases/mutants/rule_egress_request_reset.patch`` the ``egress`` proof fails (sby exit 2),
  and with ``tests/cases/mutants/rule_ctrl_init_j.patch`` both are undecided (exit 4), which the
  target counts as a failure.
* ``make register-proofs``, whose tuple proof now reads the rule from its own module, passes all
  three proofs (tuple in 141 s).
* ``make lockstep LOCKSTEP_PATCH=tests/cases/mutants/lockstep_enable.patch`` fails all 27 runs
  (``0 passed, 27 failed``), as it must.
* ``make mutant-proof MUTANT=backsub_stream_zero`` proves the survivor of the sign-off's control
  mutants equal to the back-substitution unit's RTL from reset at two engines, and finds the
  difference at four.

What was not run
----------------

The run had no ``--record``, so ``runs/signoff.csv`` keeps run 27's figures, which the record
checks judged equal. The sign-off's deck judged the 222 windows of the die that it draws, not all
1,110. The proof of the tuple generator's operating rule, which ``make build-invariant`` holds
from commit e51a44c on, was not part of this run and ran on its own, as listed above. CI ran on a
clean clone of commit cf18481 during the run's first sign-off and passed 10 of 10 steps in 15
minutes.


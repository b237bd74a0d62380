Run 19: release 1.1, clean rebuild and sign-off of both releases
================================================================

Run 19 signed off both releases, but release 1.1's result is not that of one ``make signoff`` of
one commit: the clone moved forward while it ran, and release 1.1's sign-off was started again by
hand after a fix, as this record tells. Run 20 (``runs/20_release_signoff.rst``) repeats the whole
run as one ``make signoff`` of one commit, and the README, the release notes and the integration
notes take release 1.1's figures from run 20. This record keeps what run 19 gave.

Run 19 is ``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record``, started on a fresh
clone of commit dfe2464 with an empty build folder and an empty HOME. The clone lay beside the
locked limits, so the lock check was judged. While release 1.0's whole sign-off ran, and before
any step of release 1.1 began, the clone's working tree was brought forward to commit 1acf702.
The commits between change the ECO's cone copy, which read its sources from release 1.0's
synthesized netlist and so gave a netlist that differed from the patched RTL (record 18), and
the ECO's check targets, which rebuilt release 1.0's stages in the ECO's folder. They also add
the mutant proof and its patch in ``tests/cases/mutants``. Release 1.0's later steps read four of
the changed files: ``Makefile``, whose clock report became a macro for both releases,
``checks.mk``, which includes the mutant proof's make file, ``views.mk``, whose key names take a
prefix that is empty for release 1.0, and the model test of the vectors, which now leaves the
mutant patch's folder out of the vectors that it compares. Release 1.0's views were built
before the change, and its layout and sign-off read none of these files.

Verdicts
--------

::

    SIGNOFF PASS rq_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rq_decoder_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check is not applicable in a run with ``--record``, which wrote the figures of both
configurations into ``runs/signoff.csv`` instead of comparing them. The file is committed from
this run.

Project steps
-------------

Release 1.0's steps ran in one ``make signoff``, with the times of ``build/checks/signoff.txt``:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - rebuild
     - passed
     - 919
   * - views
     - passed
     - 371
   * - signoff-whole
     - passed
     - 4,435
   * - check-floorplan, check-reports, xcheck, vt-share
     - passed
     - 13, 0, 0, 3
   * - equiv, scan-shift, clock-report, feed-points
     - passed
     - 36, 2, 7, 3
   * - model-tests, unit-tests
     - passed
     - 7, 159
   * - eco1-rebuild, eco1-views
     - passed
     - 404, 309
   * - eco1-signoff-whole
     - failed, stopped
     - about 2,960

Release 1.0's 13 steps took 5,955 s, about 99 minutes. Release 1.1's first sign-off failed its
electrical check, with 66 pins over the slew limit at SS, the worst 533 ps at ``eco1_122085/B``.
The ECO had put new loads on nets of release 1.0 and repaired only timing. The run was stopped
there, and commit 1850bd8 added a repair of slew and capacitance ahead of the ECO's timing
repair. In the same clone, at 1850bd8, ``make eco1-rebuild`` then rebuilt the ECO in about seven
minutes. The ECO's whole sign-off with ``--record`` took 4,661 s, and its 11 checks of
``make signoff-eco1-checks`` ran beside it and all passed: eco1-views (334 s),
eco1-check-floorplan, eco1-check-reports, eco1-xcheck, eco1-vt-share, eco1-equiv (38 s),
eco1-scan-shift, eco1-clock-report, eco1-feed-points, eco1-frozen-except and eco1-unit-tests
(164 s).

Frozen check
------------

Release 1.1's layout against release 1.0's routed layout, with the goals that record 18 derived
before this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Run 19
   * - cells_added
     - at most 879
     - 714
   * - cells_removed
     - at most 162
     - 162
   * - cells_resized
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - at most 3,000
     - 1,472

Ports, pins, pin order, outline, placement and clock tree showed no change beyond the listed
exceptions, and every exception matched a change.

Release 1.0 and release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Measured by
   * - setup at SS, hold at FF
     - +22.14 ps, +9.35 ps
     - +20.57 ps, +8.01 ps
     - sign-off (slack)
   * - insertion SS, FF
     - 377.6, 265.6 ps
     - 377.4, 265.6 ps
     - flow (clock report)
   * - skew SS, FF
     - 29.5, 22.0 ps
     - 29.5, 22.2 ps
     - flow (clock report)
   * - drop VDD, VSS
     - 1.28%, 1.25%
     - 1.28%, 1.25%
     - sign-off (ir)
   * - workload power
     - 131.26 mW
     - 131.48 mW
     - sign-off (power)
   * - cells synthesized, placed (without taps, fill and SRAMs)
     - 74,790, 89,819
     - 75,208, 90,371
     - sign-off (size)
   * - scan chain lengths
     - 1,125 to 1,126 (0 to 14), 338 (15)
     - 1,129 to 1,130 (0 to 14), 370 (15)
     - flow (scan chains)
   * - bank to engine, engine to bank
     - +342.1 ps, +239.4 ps
     - +340.0 ps, +239.4 ps
     - flow
   * - crossbar overflow
     - 0
     - 0
     - flow (global route, and the ECO's route)

The figures of release 1.0 are those of run 17, to the last digit, so the clean rebuild repeats.

What was not run or stays open
------------------------------

* Release 1.1's result is not one ``make signoff`` of one commit, and release 1.0's views were
  built by the ``flow/views.tcl`` of dfe2464. Run 20 repeats the whole run on one commit.
* The mutant ``u_peel.append3_valid`` stuck at 0 survives. It is proved equal only in the
  peeling unit with ``peel_start`` held at 0; the proof of the whole design gave no answer.
* Review finding F7, a DONE_CLEAR in the cycle in which DONE rises, had no test in this run.
* SRAM timing, power and drop rest on typical-only SRAM views and are estimates.
* The deck judged 222 of the die's 1,110 windows, the sample that the sign-off command draws.

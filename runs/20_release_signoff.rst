Run 20: one clean sign-off of release 1.1's commit
==================================================

Run 20 is ``make signoff THREADS=8 SIGNOFF_JOBS=4``, started at 15:39 UTC on a fresh clone of
commit c9848f2, with an empty build folder and an empty HOME. The packages of
``model/requirements.txt`` were installed as the README says (``python3 -m pip install --user -r
model/requirements.txt``, which found them already present on the machine's Python). The clone
lay beside the locked limits, so the lock check was judged, and the run had no ``--record``, so
the record check compared the run's figures with the committed ``runs/signoff.csv`` of run 19.
Nothing in the clone changed while it ran. The one invocation rebuilt release 1.0 from the RTL,
its views and its whole sign-off, then release 1.1's ECO on that layout, its views and its whole
sign-off, and the project's checks of both.

Commit c9848f2 differs from run 19's final tree (1850bd8 and the records of b09f260) in the
control unit test of release 1.1, which gained the DONE_CLEAR cases of review finding F7 inside
``eco/cycles.patch``, in the mutant patch that it was seen to fail on, and in documents. The RTL
of both releases is unchanged.

Verdicts
--------

::

    SIGNOFF PASS rq_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rq_decoder_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check passed in both (``0 of 1 locked files are missing or changed`` for release
1.1). The record check compared 19 items for release 1.0 and 20 for release 1.1 with
``runs/signoff.csv`` and passed every one, with each figure equal to run 19's, for example::

    bench_cycles: 70167, recorded as 70167 (within 1.4e+03)
    bench_decode_share_pct: 54.21, recorded as 54.21 (within 1.08)

Release 1.0's sign-off has one more check than in run 19 (record), and release 1.1's too.

Project steps
-------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - rebuild
     - passed
     - 1,023
   * - views
     - passed
     - 447
   * - signoff-whole
     - passed
     - 5,502
   * - check-floorplan, check-reports, xcheck, vt-share
     - passed
     - 13, 0, 1, 2
   * - equiv, scan-shift, clock-report, feed-points
     - passed
     - 38, 2, 8, 2
   * - model-tests, unit-tests
     - passed
     - 9, 163
   * - eco1-rebuild
     - passed
     - 515
   * - eco1-signoff-whole
     - passed
     - 5,807
   * - eco1-views, eco1-check-floorplan, eco1-check-reports, eco1-xcheck
     - passed
     - 380, 28, 3, 0
   * - eco1-vt-share, eco1-equiv, eco1-scan-shift, eco1-clock-report
     - passed
     - 3, 38, 2, 7
   * - eco1-feed-points, eco1-frozen-except, eco1-unit-tests
     - passed
     - 4, 0, 180

All 26 steps passed (``26 passed, 0 failed``). The control unit test of release 1.1, inside
eco1-unit-tests, ran the DONE_CLEAR cases of review finding F7 on all six seeds. Both equivalence
steps proved the routed netlists equal to their RTL (``7_1_eco is equivalent to the RTL`` and
``eco1_2_repair is equivalent to the RTL``). The view checks found 89,839 cells in release 1.0's
hand-off netlist and 90,391 in release 1.1's, each equal to its database, the 20 SRAMs included
and taps and fill aside.

The steps ran slower than in run 19 because CI ran on a clean clone of the same commit for 41
minutes early in the run, and proofs of the surviving mutant ran beside it on three to five
cores.

The run took 236 minutes, from 15:39 UTC to 19:36 UTC. Release 1.0's steps took 120 minutes and
release 1.1's 116.

Frozen check
------------

Release 1.1's layout against release 1.0's routed layout of the same run, with the goals of
record 18:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Run 20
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

The frozen check passed all seven items: ports, pins, pin order, outline, placement and clock
tree with ``0 changes`` beyond the listed exceptions, and ``0 frozen.except names that match no
change``.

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
     - sign-off (slack, mode ``func``)
   * - insertion SS, FF
     - 377.6, 265.6 ps
     - 377.4, 265.6 ps
     - flow (clock report, extracted)
   * - skew SS, FF
     - 29.5, 22.0 ps
     - 29.5, 22.2 ps
     - flow (clock report, extracted)
   * - drop VDD, VSS
     - 1.28% (8.96 mV), 1.25% (8.76 mV)
     - 1.28% (8.96 mV), 1.25% (8.76 mV)
     - sign-off (ir)
   * - workload power
     - 131.26 mW
     - 131.48 mW
     - sign-off (power)
   * - standard cells synthesized
     - 74,790
     - 75,208
     - sign-off (size)
   * - standard cells placed, taps, fill and SRAMs aside
     - 89,819
     - 90,371
     - sign-off (size)
   * - scan chain lengths, chains 0 to 14 and chain 15
     - 1,125 to 1,126, and 338
     - 1,129 to 1,130, and 370
     - flow (scan chains)
   * - bank to engine, engine to bank
     - +342.1 ps, +239.4 ps
     - +340.0 ps, +239.4 ps
     - flow
   * - crossbar overflow
     - 0
     - 0
     - flow (global route; the ECO's route)

Every figure equals run 19's. The flow's own timing report of release 1.1's repair stage gave::

    worst setup slack 20.6 ps, total negative 0.0 ps
    cells 90371, cell area 13860 um2, utilization 57.3% with 47312 um2 of SRAM
    bank_to_engine        340.0 ps
    engine_to_bank        239.4 ps
    worst hold slack at fast 8.0 ps, total negative 0.0 ps

and its clock report::

    clock_report: slow  registers  16955  insertion  377.4 ps  mean  364.8 ps  skew  29.5 ps
    clock_report: fast  registers  16955  insertion  265.6 ps  mean  254.5 ps  skew  22.2 ps

After the run, one OpenSTA session on release 1.1's ``func`` views at SS read +21.3 ps from
``m_axis_tready`` to the egress data clock gate, against +20.57 ps in sign-off. The hand-off
constraints count the budgets of ``clk`` from ``u_dispatch.queue_term[0][2][24]$_DFFE_PP_`` at
383.6 ps, and sign-off from ``u_dense.u_backsub.fetch_row[1][3]$_DFF_P_`` at 384.3 ps, which
gives the 0.7 ps. ``make picture`` then drew ``doc/layout.png`` from the ECO's layout of the run.

What was not run or stays open
------------------------------

* The mutant ``u_peel.append3_valid`` stuck at 0 at build idle still counts as surviving in
  both mutant checks (29 of 30). While the run went on, an induction proof on the peeling unit
  and the control, with every other unit's output and the SRAM read data free, proved that the
  third append stage never holds up the build alone and that the control never lets peeling meet
  a build, so the mutant is equivalent (``make build-invariant``, added after c9848f2; it fails
  on a control that stops waiting for the build). The equivalence checker had given no answer on
  the peeling unit with peeling free (453 s) or with the control (1,413 s). Neither the run nor
  CI runs the proof.
* SRAM timing, power and drop rest on typical-only SRAM views and are estimates.
* The deck judged 222 of the die's 1,110 windows, the sample that the sign-off command draws.
* The port-side bounds of CYCLES hold exactly only in a simulation without delays.

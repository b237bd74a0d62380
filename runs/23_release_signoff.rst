Run 23: one clean sign-off of release 1.2's commit
==================================================

Run 23 is ``make signoff THREADS=8 SIGNOFF_JOBS=4``, started at 01:05 UTC on a fresh clone of
commit ac3b6e9, with an empty build folder and HOME set to a new, empty folder. The packages of
``model/requirements.txt`` were installed as the README says (``python3 -m pip install --user -r
model/requirements.txt``, which found them already present on the machine's Python). The clone
lay beside the locked files, so the lock check was judged, and the run had no ``--record``, so
the record check compared the run's figures with the committed ``runs/signoff.csv`` (run 21's
figures, renewed by run 22 for the bench, size, slack, power, constrained, exceptions and routing
checks). Nothing in the clone changed while it ran. CI ran on a second clean clone of the same
commit, with an empty HOME, during the run's first ten minutes, and passed 9 of 9 steps.

The rebuilt layout's DEF equals, byte for byte, the candidate of run 22 in main's build folder.

Verdict
-------

::

    SIGNOFF PASS rq_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check passed with the locked bench and limits. The record check compared 20 figures
with ``runs/signoff.csv`` and passed every one, for example::

    power_mw 76.786, recorded as 76.786 (within 1.54)
    setup_slack_ns 0.009349, recorded as 0.009349 (within 0.0167)
    cell_area_um2 13834, recorded as 13911 (within 278)

The cell area was recorded by run 21, since run 22 left the placement check out. The goals
check passed all six goals::

    power_mw 76.786 (at most 105.2)
    workload_energy_nj 5703.3 (at most 7812.3)
    bench_cycles 70167 (at most 70167)

Project steps
-------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - rebuild, views
     - passed
     - 798, 397
   * - signoff-whole
     - passed
     - 4,760
   * - check-floorplan, check-reports, xcheck, vt-share
     - passed
     - 17, 0, 1, 3
   * - equiv, scan-shift, clock-report, feed-points
     - passed
     - 44, 2, 8, 3
   * - model-tests, unit-tests
     - passed
     - 8, 179
   * - lockstep, build-invariant, sram-read-proofs
     - passed
     - 36, 7, 408
   * - activity, power-breakdown
     - passed
     - 7, 29

All 18 steps passed (``18 passed, 0 failed``). ``make lockstep`` gave ``27 passed, 0 failed``
with no port difference against the RTL of commit d32f7ce. Both induction proofs passed
(``build_invariant``, and ``bank``, ``lemmas`` and ``core`` of ``make sram-read-proofs``). The
equivalence step proved the routed netlist equal to the RTL, and the view check found 89,907
cells in the hand-off netlist, equal to the database, the 20 SRAMs included.

The run took 112 minutes, from 01:05 UTC to 02:58 UTC.

Release 1.1 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 20)
     - Release 1.2 (run 23)
     - Measured by
   * - workload power
     - 131.48 mW
     - 76.79 mW
     - sign-off (power)
   * - internal, switching, leakage
     - 83.10, 14.03, 2.67 mW (run 21)
     - 29.17, 12.95, 2.67 mW
     - sign-off (power)
   * - macro power, with the fixed 32 mW
     - 101.10 mW (run 21)
     - 46.81 mW
     - sign-off (power)
   * - SRAM groups SB, DM, BI, CR, BK
     - 43.1, 21.4, 17.1, 8.5, 8.5 mW (run 21)
     - 22.2, 10.1, 5.0, 3.9, 3.1 mW
     - ``make power-breakdown``
   * - registers, clock tree and gates, units' logic
     - 12.0, 9.2, 9.4 mW (run 21)
     - 11.9, 8.8, 9.2 mW
     - ``make power-breakdown``
   * - workload energy
     - 9,765.4 nJ
     - 5,703.3 nJ
     - sign-off (power), over 74,275.05 ns
   * - bench cycles
     - 70,167
     - 70,167
     - sign-off (bench)
   * - setup SS, hold FF
     - +20.57, +8.01 ps
     - +9.35, +9.28 ps
     - sign-off (slack)
   * - insertion SS, FF
     - 377.4, 265.6 ps
     - 377.4, 273.2 ps
     - flow (clock report, extracted)
   * - skew SS, FF
     - 29.5, 22.2 ps
     - 40.5, 36.6 ps
     - flow (clock report, extracted)
   * - SRAM offset SS, FF
     - 53.8, 29.5 ps
     - 43.0, 29.1 ps
     - flow (clock report, extracted)
   * - mean arrival SS, FF
     - 364.8, 254.5 ps
     - 354.0, 253.6 ps
     - flow (clock report, extracted)
   * - drop VDD, VSS
     - 1.28% (8.96 mV), 1.25% (8.76 mV)
     - 1.06% (7.40 mV), 0.97% (6.79 mV)
     - sign-off (ir)
   * - cells synthesized, placed, hand-off netlist
     - 75,208, 90,371, 90,391
     - 75,402, 89,887, 89,907
     - sign-off (size, placement), view check
   * - clock gates
     - 767
     - 787, 20 of them on the SRAMs
     - synthesized netlist
   * - SLVT share
     - 2.0%
     - 2.1%
     - flow (vt-share)
   * - crossbar overflow
     - 0
     - 0
     - flow (global route)
   * - bank to engine, engine to bank
     - +340.0, +239.4 ps
     - +355.7, +242.1 ps
     - flow

Rows marked run 21 give release 1.1's function re-spun with its flow, since run 20's power
check kept no parts. The worst setup path is now an SRAM gate's enable::

    setup/func/SS 0.009349 ns, u_dense.u_gauss.factor_d[1]$_DFF_P_/QN to u_dense.u_dm1.u_gate.u_cell/ENA

and the clock report::

    clock_report: slow  registers  16955  insertion  377.4 ps  mean  354.0 ps  skew  40.5 ps
    clock_report: slow  SRAM offset  43.0 ps before the earliest of 3841 launching registers (317.6 ps)
    clock_report: fast  registers  16955  insertion  273.2 ps  mean  253.6 ps  skew  36.6 ps
    clock_report: fast  SRAM offset  29.1 ps before the earliest of 3841 launching registers (230.5 ps)

The skew grew by 11 and 14 ps, within the limit of 60 ps, because the SRAM gates changed the
placement and the tree builder found another tree (record of run 22). The drop fell with the
power, and its worst node moved from a symbol bank to the cells just west of the band.

Power breakdown
---------------

``make power-breakdown``, a step of the run, grouped the power check's instances with the
activity of the run's RTL from ``make activity``:

::

    SRAM SB                                                    22.163  28.9%
    registers: internal power, clock and data pins together    11.901  15.5%
    SRAM DM                                                    10.059  13.1%
    clock network: tree buffers and clock gates                 8.840  11.5%
    SRAM BI                                                     4.972   6.5%
    cells without hierarchy: synthesis logic                    4.377   5.7%
    SRAM CR                                                     3.937   5.1%
    SRAM BK                                                     3.098   4.0%
    leakage of every cell and macro                             2.665   3.5%
    ...
    power_breakdown: pass, the parts add up to 76.786 mW against power_mw 76.786 mW

Largest parts before (run 21) and after: the symbol banks from 43.1 to 22.2 mW, the dense
memories from 21.4 to 10.1 mW, the binary inactive memories from 17.1 to 5.0 mW, the registers
from 12.0 to 11.9 mW and the clock tree and gates from 9.2 to 8.8 mW. Each SRAM now draws
only in the cycles that access it, 2.7 to 3.4 pJ a clocked cycle, as before.

Abstract
--------

The abstract of the run, ``build/views/rq_decoder.lef``, equals release 1.0's of commit 3907250
byte for byte (built there by ``make build/views/rq_decoder.lef``), which release 1.1 kept, so
outline, pins, pin shapes and obstructions are release 1.1's. The other views are rebuilt.

What was not run or stays open
------------------------------

* The sign-off's mutant check counts ``u_peel.append3_valid`` stuck at 0 at build idle as
  surviving (29 of 30). ``make build-invariant``, a step of this run, proves it equivalent.
* The deck judged 222 of the die's 1,110 windows, the sample that the sign-off command draws.
* SRAM timing, power and drop rest on typical-only views and are estimates.
* The induction proofs leave test mode out.

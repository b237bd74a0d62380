Run 21: release 1.2's baseline, the folded RTL with release 1.1's flow
=======================================================================

Run 21 is ``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record`` on a fresh clone of
commit 31263ea, with an empty build folder and an empty HOME, started at 22:14 UTC. The commit
holds the cycle register folded into the RTL and the testbench (d32f7ce) and release 1.1's flow
settings, so the run rebuilds release 1.1's function from the RTL instead of patching release
1.0's layout. It is the baseline that release 1.2's power recovery starts from, and its
``--record`` wrote the figures of ``runs/signoff.csv`` (commit 9dbbc61).

Verdict
-------

::

    SIGNOFF PASS rq_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check passed with the locked bench. All 13 project steps passed, the unit benches
among them.

Release 1.1 patched against release 1.1 re-spun
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, run 20 (ECO)
     - Run 21 (re-spun)
     - Measured by
   * - setup at SS, hold at FF
     - +20.57 ps, +8.01 ps
     - +19.68 ps, +8.87 ps
     - sign-off (slack, ``func``)
   * - insertion SS, FF
     - 377.4, 265.6 ps
     - 375.3, 269.3 ps
     - flow (clock report, extracted)
   * - mean arrival SS, FF
     - 364.8, 254.5 ps
     - 362.9, 256.7 ps
     - flow (clock report, extracted)
   * - skew SS, FF
     - 29.5, 22.2 ps
     - 29.9, 26.5 ps
     - flow (clock report, extracted)
   * - SRAM offset SS, FF
     - 53.8, 29.5 ps
     - 52.8, 34.2 ps
     - flow (clock report, extracted)
   * - drop VDD, VSS
     - 1.28%, 1.25%
     - 1.28%, 1.25%
     - sign-off (ir)
   * - workload power, energy
     - 131.48 mW, 9,765.4 nJ
     - 131.80 mW, 9,789.7 nJ
     - sign-off (power), over 74,275.05 ns
   * - standard cells synthesized
     - 75,208
     - 75,208
     - sign-off (size)
   * - standard cells placed, taps, fill and SRAMs aside
     - 90,371
     - 90,491
     - sign-off (placement)
   * - scan chains
     - 15 of 1,129 to 1,130, one of 370
     - 15 of 1,129 to 1,130, one of 370
     - flow (scan chains)
   * - bank to engine, engine to bank
     - +340.0, +239.4 ps
     - +302.0, +258.6 ps
     - flow
   * - crossbar overflow
     - 0
     - 0
     - flow (global route)

Run 20's energy is its power times the workload's 74,275.05 ns, which the power check reports for
both releases. The function is the same, and ``bench_cycles`` is 70,167 in both. The figures
differ because the re-spin synthesizes the whole RTL once and places, clocks and routes it from
scratch, while release 1.1 kept release 1.0's placement, tree and wires and added the cycle
register's 714 cells beside them. Synthesis gives the same 75,208 cells, but placement differs,
so the tree builder and the repairs find other solutions: 120 more cells, 0.9 ps less setup
slack, again on a path from ``m_axis_tready`` to a clock gate's enable, and a register tree
2 ps earlier at SS.

Power breakdown
---------------

``make power-breakdown`` grouped the power check's ``power/instances.tsv`` of the run, with the
activity of d32f7ce's RTL from ``make activity ACTIVITY_COMMIT=d32f7ce``. Each macro counts with
the specification's fixed power (2 mW for a 256x256, 1 mW for the others), which the sign-off
adds to its instance. The file gives each instance's internal power, not each pin's, so the
registers' clock pins can't be told from their data pins.

.. list-table::
   :header-rows: 1

   * - Part
     - mW
     - Share
   * - SRAM SB (8 symbol banks, 256x256)
     - 43.115
     - 32.7%
   * - SRAM DM (4 dense memories, 256x256)
     - 21.351
     - 16.2%
   * - SRAM BI (4 binary inactive memories, 256x128)
     - 17.060
     - 12.9%
   * - registers, internal power of clock and data pins
     - 12.007
     - 9.1%
   * - clock network, tree buffers and clock gates
     - 9.246
     - 7.0%
   * - SRAM CR (2 column lists, 2048x39)
     - 8.503
     - 6.5%
   * - SRAM BK (2 bucket memories, 256x64)
     - 8.493
     - 6.4%
   * - logic and register outputs of the units, with the cells that drive them
     - 9.356
     - 7.1%
   * - leakage
     - 2.672
     - 2.0%
   * - total
     - 131.803
     - 100%

Of the SRAMs' 98.5 mW, 32 mW is the specification's fixed power and 64.6 mW the views' clock pin
power: 3.23 mW for each macro, 1.345 pJ on each edge of its clock, whether or not the macro is
accessed. The workload clocks every macro on all of its 89,165 cycles, but accesses it on far
fewer (``make activity``, the bench's workload window of 88,551 cycles):

.. list-table::
   :header-rows: 1

   * - Group
     - Clocked
     - Accessed, per macro
     - Accessed share
   * - CR
     - every cycle
     - 27,138 and 25,247
     - 29.6%
   * - BK
     - every cycle
     - 14,168 and 15,354
     - 16.7%
   * - BI
     - every cycle
     - 6,047 to 6,377
     - 7.0%
   * - DM
     - every cycle
     - 6,033 to 26,740
     - 14.1%
   * - SB
     - every cycle
     - 17,472 to 19,938
     - 21.1%

The units' work cycles in the same window are the control 100%, dispatcher 78.3%, peeling unit
76.7% (31,279 cycles of it serving the table port for the dense eliminator and the egress), each
engine 72.2%, dense eliminator 63.7% (14,624 forwarding DM requests while peeling), crossbar
63.5%, each bank 42 to 46%, tuple generator 32.9% (10,168 on port B for the egress), ingress 15.2%
and egress 11.5%. The units' logic together takes about 9.4 mW, the registers 12 mW and
the tree 9 mW, against 64.6 mW at the SRAM clock pins, so the recovery starts at the SRAM
clocks.

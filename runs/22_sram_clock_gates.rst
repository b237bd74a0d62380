Run 22: SRAM clock gates, from the first layout to the candidate
================================================================

Run 22 takes release 1.2's first lever, one clock gate for each SRAM in its wrapper (commit
93ce6c9), through the flow in main's build folder at ``THREADS=8``, one stage at a time, and
ends with sign-off's bench, size, slack, power, constrained, exceptions and routing checks on
the candidate layout with ``--record`` (commit ac3b6e9 holds its figures). The clocks,
electrical and power checks ran once more on the same layout beside it. Each trial below
restarted from the stage that its change touched.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - a
     - gates as synthesis gives them (``ICGx1``), where placement left them
     - The SRAM branch took 550 ps, because the gate of ``u_peel.u_cr1`` sat 150 um from its
       macro and its output wire took 282 ps at SS with a slew of 996 ps, and the tree builder
       padded the other 19 gates to match. Hold -287 ps, setup -158 ps after the tree.
   * - b
     - each gate moved beside its macro's clock pin before the tree is built
     - branch 321 to 336 ps, slew 384 ps at the SRAM pins, because ``ICGx1`` drives the pin's
       25 fF
   * - c
     - SRAM gates sized to ``ICGx4``
     - branch 182 to 204 ps. Routed: setup +14.4 ps, hold +9.1 ps, 76.96 mW, but insertion
       399.3 ps at SS, over the limit of 380 ps
   * - d
     - clock gates of more than 64 registers (29 gates) sized to ``ICGx4``
     - insertion 370.0 ps after the tree, 382.6 ps routed
   * - e
     - those 29 gates as ``ICGx8DC`` instead
     - 378.2 ps after the tree, worse than d, so they stay ``ICGx4``
   * - f
     - SRAM gates as ``ICGx8DC``, the 29 gates as ``ICGx4``
     - insertion 377.4 ps, setup +0.6 ps on the enable of ``u_dense.u_dm1``'s gate
   * - g
     - routed repair keeps 5 ps of setup
     - setup +9.3 ps, hold +9.3 ps: the candidate, commit 42ff1fc

In trial c the register tree came out two levels deeper than in run 21 (path depth 9 to 11
against 8 to 9), since the placement had changed. Its latest registers were the write and read
words of banks 6 and 7, whose branch runs through the bank's own clock gate into a root buffer
for 256 registers. ``ICGx1`` takes 50 ps into that buffer and ``ICGx4`` 37 ps, and every other
branch is balanced to the latest one, so sizing the gates of the wide groups pulled the whole
tree in. The ``ICGx8DC`` gate has twice the input capacitance, and into one buffer it is no
faster than ``ICGx4``.

At the SRAM pins the trade is the other way. ``ICGx8DC`` drives the 25 fF pin in about 32 ps at
SS, where ``ICGx4`` takes 52 ps and ``ICGx5`` 49 ps, and that keeps the SRAMs' offset at FF
(29.1 ps, against 29.5 ps in release 1.1). Its enable setup is 100.6 ps, 35 ps more than the
smaller gates, and the gate is clocked from the SRAM branch, ahead of the registers that launch
its enable. The worst path of trial f was therefore::

    u_dense.u_gauss.factor_d[1]$_DFF_P_/CLK   379.9 ps
    ... six gates of the dense memories' enable logic ...
    u_dense.u_dm1.u_gate.u_cell/ENA           912.7 ps, required 913.1 ps, slack +0.38 ps

The routed repair had stopped at its margin of 0. With a margin of 5 ps it resized that path,
and the flow and sign-off then agree within 0.1 ps.

Candidate against the baseline
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21 (baseline)
     - Run 22 (candidate)
     - Measured by
   * - workload power
     - 131.80 mW
     - 76.79 mW
     - sign-off (power)
   * - workload energy
     - 9,789.7 nJ
     - 5,703.3 nJ
     - sign-off (power), over 74,275.05 ns
   * - SRAM groups SB, DM, BI, CR, BK
     - 43.1, 21.4, 17.1, 8.5, 8.5 mW
     - 22.2, 10.1, 5.0, 3.9, 3.1 mW
     - ``make power-breakdown``
   * - setup SS, hold FF
     - +19.68, +8.87 ps
     - +9.35, +9.28 ps
     - sign-off (slack)
   * - insertion SS, FF
     - 375.3, 269.3 ps
     - 377.4, 273.2 ps
     - flow (clock report, extracted)
   * - mean arrival SS, FF
     - 362.9, 256.7 ps
     - 354.0, 253.6 ps
     - flow (clock report, extracted)
   * - skew SS, FF
     - 29.9, 26.5 ps
     - 40.5, 36.6 ps
     - flow (clock report, extracted)
   * - SRAM offset SS, FF
     - 52.8, 34.2 ps
     - 43.0, 29.1 ps
     - flow (clock report, extracted)
   * - cells synthesized
     - 75,208
     - 75,402
     - sign-off (size)

Every SRAM is now clocked only in the cycles that access it, 22 edges of reset aside, and each
draws 2.7 to 3.4 pJ a clocked cycle, as before. The clock network and the registers moved little
(9.2 to 8.8 mW and 12.0 to 11.9 mW). The goal of at most 105.2 mW is met with 28 mW to spare, so
the other levers of the plan (idle terms in the units' gate enables, loads of valid data only,
downsizing) were not taken: the units' logic is 9.4 mW in all, and the registers' 11.9 mW
would need a second level of gates, which the plan rules out.

The goals check of the partial run failed only on the die area, which the placement check
measures and the run left out. The power, energy and bench cycle goals passed. The abstract,
built by ``make views`` from the candidate, equals release 1.0's byte for byte, and so release
1.1's. ``make views``, the floorplan, report, four-state, Vt, equivalence, scan shift, clock
report and feed point checks all passed on it, and ``make lockstep`` found no port difference in
27 runs.

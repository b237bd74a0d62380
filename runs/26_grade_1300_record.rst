Run 26: whole sign-offs of both speed grades with --record
==========================================================

Run 26 is the whole sign-off of the layout that run 25 closed, commit c846c15, built in a build
folder of its own at ``THREADS=8`` and judged by both configurations with ``--record``:
``make signoff-whole-1300 SIGNOFF_RECORD=--record SIGNOFF_JOBS=4`` from 06:43 UTC, and ``make
signoff-whole SIGNOFF_RECORD=--record SIGNOFF_JOBS=4`` from 08:01 UTC beside its last checks. The
locked files lay beside the checkout, so the lock was judged. The record check was not, since
``--record`` writes the figures instead. The project's own checks ran on the same layout
(``make check-floorplan``, ``check-reports``, ``xcheck``, ``vt-share``, ``clock-report``,
``scan-shift``, ``equiv``, ``port-paths``, ``views``, ``power-breakdown-1300``) and on the RTL of
the same commit (``model-tests``, ``unit-tests``, ``unit-mutants``, ``build-invariant``,
``sram-read-proofs``, ``register-proofs``, ``lockstep``), and all passed.

An earlier whole sign-off of grade 1300 on the layout of commit de385ce failed its electrical
check on four pins over the slew limit, and its run then stopped without a report. Run 25's fifth
attempt mended the slew, and this run started again from that layout.

Verdicts
--------

::

    SIGNOFF PASS rq_decoder_1300: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rq_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 23, 833 ps)
     - Grade 1300 at 769 ps
     - Specification's grade at 833 ps
   * - setup, worst path (sign-off, ``func`` SS)
     - +9.35 ps, ``u_dense.u_gauss.factor_d[1]`` to ``u_dense.u_dm1``'s gate enable
     - +10.22 ps, ``u_peel.u_buckets.summary[24][14]`` to ``u_peel.u_bk0.u_macro/addr_in[1]``
     - +74.22 ps, u_peel.u_buckets.summary[24][14]$_SDFFE_PP0P_/QN to u_peel.u_bk0.u_macro/addr_in[1]
   * - hold, worst path (sign-off, FF)
     - +9.28 ps
     - +9.34 ps, ``scan_in[15]`` to ``u_apb.prdata[23]``'s scan input
     - +9.34 ps, scan_in[15] to u_apb.prdata[23]$_DFFE_PP_/SI
   * - paths from ``m_axis_tready`` (``make port-paths``)
     - worst at ``u_egress.u_data_gate``'s enable
     - 270 register endpoints, no gate, worst +33.9 ps at ``u_egress.pin_last``
     - the same paths, 64 ps longer period
   * - insertion SS, FF
     - 377.4, 273.2 ps
     - 359.5, 263.2 ps
     - the same layout
   * - skew SS, FF
     - 40.5, 36.6 ps
     - 25.4, 30.4 ps
     - the same layout
   * - SRAM offset SS, FF
     - 43.0, 29.1 ps
     - 1.6, 10.2 ps
     - the same layout
   * - mean arrival SS, FF
     - 354.0, 253.6 ps
     - 344.7, 244.7 ps
     - the same layout
   * - SLVT share
     - 2.1%
     - 8.7%
     - the same layout
   * - cells synthesized, placed
     - 75,402, 89,887
     - 76,936, 93,225
     - the same layout
   * - power
     - 76.79 mW
     - 81.73 mW
     - 78.14 mW
   * - internal, switching, leakage, SRAMs
     - 29.17, 12.95, 2.67, 46.81 mW
     - 32.61, 14.38, 2.74, 47.63 mW
     - 30.12, 13.28, 2.74, 46.63 mW
   * - energy of the workload
     - 5,703.3 nJ over 74,275.05 ns
     - 5,606.4 nJ over 68,595.05 ns
     - 5,804.0 nJ over 74,275.05 ns
   * - bench cycles
     - 70,167
     - 70,167
     - 70,167
   * - drop VDD, VSS
     - 1.06%, 0.97%
     - 1.12%, 0.96%
     - 1.03%, 0.89%
   * - crossbar overflow
     - 0
     - 0
     - 0
   * - bank to engine, engine to bank (flow)
     - +355.7, +242.1 ps
     - +208.9, +192.8 ps
     - +272.9, +240.4 ps
   * - mutants, coverage
     - 29 of 30, 95.5% and 92.6%
     - 96.7% and 95.0% of mutants, 95.6% and 92.6%
     - 96.7% and 95.0% of mutants, 95.6% and 92.6%

The clock figures come from ``make clock-report`` on the extracted layout, and bank to engine and
engine to bank from the flow's timing of the final stage, at 769 ps and, for the last column, at
833 ps on the same layout and wires. The power breakdown of grade 1300 (``make
power-breakdown-1300``) gives SB 22.5, registers 13.2, clock network 10.4, DM 10.2, BI 5.1, CR 4.1
and BK 3.2 mW. The power of the SRAMs, their timing and the static drop rest on the typical-only
SRAM views and are estimates.

Reading
-------

At 769 ps the worst path moved from the dense eliminator's SRAM gate enable to the peeling unit's
bucket pick into the BK address, one of the classes of run 24 that the flow closed with SLVT and
sizing. Every path from ``m_axis_tready`` ends at a register, with 34 ps or more to spare.

The SRAMs now arrive only 1.6 ps at SS and 10.2 ps at FF ahead of their earliest launching
register, against 43.0 and 29.1 ps in release 1.2. The SRAM branch arrives as before (284 to
314 ps at SS), but the register tree is 18 ps faster. Setup and hold into the SRAMs are met at
every corner, which is what the specification requires, and the offset is recorded as built. It
is not the designed offset of about 50 ps at FF, which the clock tree section of the specification
describes, so it stays an open item.

Bank to engine lost about 80 ps against release 1.2 at the same period, since the placement of the
crossbar changed. It keeps +272.9 ps at 833 ps and +208.9 ps at 769 ps.

What was not run
----------------

Run 26 is not the release run: the build folder was not empty at the start of the sign-offs, the
record was written rather than judged, and HOME was not emptied. The release run of release 1.3
is still to come.

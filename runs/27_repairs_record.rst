Run 27: three repairs in a new layout, signed off whole by both grades
=======================================================================

Run 27 builds a new layout for three repairs and signs it off whole by both configurations. The
layout is that of commit ff6dd40, rebuilt from synthesis in a build folder of its own at
``THREADS=8`` (``make gds``), and judged with ``--record``: ``make signoff-whole-1300
SIGNOFF_RECORD=--record SIGNOFF_JOBS=4`` from 21:40 UTC, and ``make signoff-whole
SIGNOFF_RECORD=--record SIGNOFF_JOBS=4`` from 23:27 UTC. The locked files lay beside the checkout,
so the lock was judged. The record check was not, since ``--record`` writes the figures instead.
The commits after ff6dd40 change no input of the layout.

The repairs
-----------

An orphaned decode lost its abort at a core reset. After ``presetn`` the APB side knows of a
running decode only through the core's synchronized busy level. The core drops busy at its first
``clk`` edge in reset, and that level crossed to the APB side at the same ``pclk`` edge as the core
reset, or earlier where the reset's first synchronizer stage resolves late, so no abort was
raised and DONE never rose. The APB side now keeps a running decode's busy level for two cycles
and raises the abort from it. The new scenario of the control unit test (a decode or a drain
orphaned by ``presetn``, then ``rst_n`` pulsed for 200 ps to 2 ns with IRQ_ENABLE set) failed in
5 of 6 seeds on the old RTL, with DONE never rising, and passes in all 6.

MULADDS fell short after RANK. The dense eliminator reported RANK in the cycle after the failed
pivot search, while its first term queue still held the last pivot's row updates, which the
abort then flushed. It now lets the queue empty first, as it does before a normal end. The new
vector ``k101_rank`` (K' = 101, ESI 0 lost, no repair) read MULADDS 4,182 against the model's
4,184 on the old RTL and reads 4,184 now. The 24 decodes with one of ESI 0 to 23 lost, run once
outside the committed vectors, read 2 to 8 operations short in 22 cases on the RTL of commit
0ccd957 and all equal the model now.

The clock trunk's rule asked for 0.08 um on M6 and M7, whose width table has 0.032, 0.16, 0.288,
0.416 and 0.544 um. A rebuild of commit 0ccd957, whose layout inputs are those of c846c15,
showed how the router drew it:
the routed DEF gives the rule ``WIDTH 80 SPACING 64`` on M6 and M7, but writes the rule's M6 and
M7 wires as tapers, which take the least width (150 taper segments on the net ``clock_trunk_1``
alone), and the detailed route warned that it kept the least width without the rule's spacing
(the warning is quoted in ``tools/``). The rule now asks for the least width, 0.032 um, with
double spacing. The new layout's detailed route gives no such warning, and none of the 9 nets
with the rule has a taper on M6 or M7.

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
     - Run 26, 769 ps
     - Run 27, 769 ps
     - Run 27, 833 ps
   * - setup, worst path (sign-off, ``func`` SS)
     - +10.22 ps, into ``u_peel.u_bk0``'s address
     - +37.06 ps, ``m_axis_tready`` to ``u_egress.spare_valid``
     - +101.06 ps, ``m_axis_tready`` to ``u_egress.spare_valid``
   * - hold, worst path (sign-off, FF)
     - +9.34 ps, ``scan_in[15]``
     - +7.79 ps, ``scan_in[15]`` to ``u_apb.prdata[23]``'s scan input
     - +7.79 ps, the same path
   * - paths from ``m_axis_tready`` (``make port-paths``)
     - 270 registers, worst +33.9 ps
     - 270 registers, worst +33.8 ps at ``u_egress.pin_esi[5]``
     - the same paths
   * - insertion SS, FF
     - 359.5, 263.2 ps
     - 367.0, 259.4 ps
     - the same layout
   * - skew SS, FF
     - 25.4, 30.4 ps
     - 30.9, 30.3 ps
     - the same layout
   * - SRAM offset SS, FF
     - 1.6, 10.2 ps
     - 48.0, 27.3 ps
     - the same layout
   * - mean arrival SS, FF
     - 344.7, 244.7 ps
     - 351.3, 246.7 ps
     - the same layout
   * - SLVT share
     - 8.7%
     - 11.7%
     - the same layout
   * - cells synthesized, placed
     - 76,936, 93,225
     - 76,858, 92,849
     - the same layout
   * - power
     - 81.73 mW
     - 81.34 mW
     - 77.78 mW
   * - internal, switching, leakage, SRAMs
     - 32.61, 14.38, 2.74, 47.63 mW
     - 32.20, 14.37, 2.77, 47.77 mW
     - 29.74, 13.27, 2.77, 46.76 mW
   * - energy of the workload
     - 5,606.4 nJ
     - 5,579.5 nJ over 68,595.05 ns
     - 5,777.3 nJ over 74,275.05 ns
   * - bench cycles
     - 70,167
     - 70,167
     - 70,167
   * - drop VDD, VSS
     - 1.12%, 0.96%
     - 1.22%, 0.90%
     - 1.13%, 0.83%
   * - crossbar overflow
     - 0
     - 0
     - 0
   * - bank to engine, engine to bank (flow)
     - +208.9, +192.8 ps
     - +213.0, +102.4 ps
     - +277.0, +166.4 ps
   * - mutants, coverage
     - 96.7% and 95.0% of mutants, 95.6% and 92.6%
     - 96.7% and 95.0% of mutants, 95.6% and 92.6%
     - 96.7% and 95.0% of mutants, 95.6% and 92.6%

The clock figures come from ``make clock-report`` on the extracted ECO stage. Bank to engine and
engine to bank come from the flow's timing of the ECO stage at 769 ps, and at 833 ps from the
same timing script on the same wires with ``CORE_PERIOD_PS=833``. The power breakdown of grade
1300 (``make power-breakdown-1300``) gives SB 22.6, registers 13.2, DM 10.2, clock network 10.0,
BI 5.1, CR 4.1 and BK 3.2 mW. SRAM power, timing and drop rest on the typical-only SRAM views and
are estimates.

Reading
-------

The new layout met 769 ps before its ECO stage: the fill stage read +37.1 ps of setup and +2.7 ps
of hold, where the rebuild of 0ccd957 read -25.8 ps of setup there, and the ECO stage brought
hold to +7.8 ps. The worst setup path is now the port budget from ``m_axis_tready`` into the
spare entry's valid flag. Why the placement came out faster was not analysed: the RTL change
moves the placement, and the trunk's wires now keep double spacing. Engine to bank reads
102.4 ps, against 192.8 ps in run 26, and keeps its margin at both periods.

The trunk at the least width with double spacing gives 367.0 ps of insertion at SS, 7.5 ps more
than run 26's trunk at the least width with single spacing, inside the 380 ps limit. The SRAM
branch now leads the earliest launching register by 48.0 ps at SS and 27.3 ps at FF, close to
release 1.2's 43.0 and 29.1 ps. The specification's aim of about 50 ps at FF is still not reached,
and setup and hold into the SRAMs are met at every corner.

Other checks
------------

On the RTL of ff6dd40, with the SRAM read proofs' lemmas updated for the dense eliminator's new
state (commit 88c23e9): ``model-tests``, ``unit-tests``, ``unit-mutants``, ``lockstep`` (27 runs
pass, as before), ``register-proofs``, ``sram-read-proofs``, ``build-invariant`` and the
sign-off command's CI checks (``make signoff-ci``) passed. Before the lemma update the SRAM read
proofs' lemma run was undecided, because the lemmas named the dense eliminator's run states by
value. On the layout: ``check-floorplan``, ``check-reports``, ``xcheck``, ``vt-share``,
``clock-report``, ``scan-shift`` (16 chains), ``equiv``, ``port-paths``, ``feed-points``,
``views``, ``power-breakdown-1300``, ``activity`` and ``power-breakdown`` passed. The views' abstract equals byte for byte
the abstract of release 1.2, rebuilt from commit ac3b6e9 with ``make gds views`` for this comparison.

What was not run
----------------

Run 27 is not a release run: the build folder held the rebuild of 0ccd957 before the new layout
was built over it, the record was written rather than judged, and HOME was not emptied. The
early sign-offs of both grades run in CI only.

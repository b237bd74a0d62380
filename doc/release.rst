Release 1.3
===========

Release 1.3 adds speed grade 1300: the same layout, closed at 769 ps, is signed off both by the
specification's limits at 833 ps (configuration ``rq_decoder``) and by grade 1300's limits at
769 ps (``rq_decoder_1300``).

Verdict
-------

Release 1.3 is commit ed27e9e, tagged ``v1.3``. Run 28, one ``make signoff THREADS=8
SIGNOFF_JOBS=4`` of that commit on a fresh clone with an empty build folder and an empty HOME,
beside the locked files and without ``--record``, so that the lock and the record were judged,
ended::

    SIGNOFF PASS rq_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rq_decoder_1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every project step of the run passed (23 of 23, record of run 28). The rebuilt layout equals run
27's byte for byte.

What changed
------------

* The functional constraints take the core period from the speed grade (``CORE_PERIOD_PS``), and
  the bounds of one core period follow it. The port budgets stay in ps.
* The output stream's pin registers load through a hold multiplexer on the live
  ``m_axis_tready`` and take no clock gate. The egress pushes beats on a registered space, with a
  spare entry for the beat in flight, so no beat is sent twice. With ``m_axis_tready`` held high
  every beat leaves at the same edge as in release 1.2. Under back-pressure a decode ends no later
  than in release 1.2 (interface document, section "Ports").
* The input stream's word gates open on the registered ``s_axis_tready``, and ``s_axis_tvalid``
  selects a hold. The tuple generator's degree and Horner step, and the control's parameter check,
  are shorter paths with the same cycles. ``bench_cycles`` stays 70,167.
* Timing repair may swap SLVT logic cells onto critical paths, each scan chain ends on the flop
  nearest its output, and the routed ECO repairs slew with the scan enable let go from case
  analysis.
* The glue between the control, the peeling unit and the dense eliminator is the module
  ``rqd_core_glue``, which the SRAM read proofs instantiate.
* ``make signoff`` runs both whole sign-offs, ``make port-paths``, ``make unit-mutants``, ``make
  register-proofs`` and ``make power-breakdown-1300``, and ``make lockstep`` compares the ports
  with release 1.2's RTL (commit ac3b6e9).
* The views hold one functional SDC for each grade. The abstract equals release 1.2's byte for
  byte.
* A core reset during a decode or drain that an APB reset orphaned ends it with DONE and ABORTED,
  as the interface document states in section "Resets". Release 1.2 raised no DONE in that case.
* After RANK, MULADDS equals the reference model's. Release 1.2 could report RANK with the last
  pivot's row updates still queued and left them out of the count (2 to 8 too few in the
  decodes at K' = 101 with one source lost).
* The clock trunk's rule takes M6 and M7's least width, 0.032 um, with double spacing, which the
  router draws as asked.

Figures
-------

From run 28, against release 1.2's in run 23. Bank to engine and engine to bank at 833 ps come
from run 27's timing of the same wires with ``CORE_PERIOD_PS=833``, since the flow times its
stages at 769 ps. Power and SRAM figures rest on the typical-only SRAM views, so they are
estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 23)
     - 1.3 at 769 ps
     - 1.3 at 833 ps
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - setup SS, hold FF (sign-off)
     - +9.35 ps, +9.28 ps
     - +37.06 ps, +7.79 ps
     - +101.06 ps, +7.79 ps
   * - workload power
     - 76.79 mW
     - 81.34 mW
     - 77.78 mW
   * - workload energy
     - 5,703.3 nJ
     - 5,579.5 nJ
     - 5,777.3 nJ
   * - bench cycles
     - 70,167
     - 70,167
     - 70,167
   * - drop VDD, VSS
     - 1.06%, 0.97%
     - 1.22%, 0.90%
     - 1.13%, 0.83%
   * - insertion, skew, SRAM offset, mean arrival at SS
     - 377.4, 40.5, 43.0, 354.0 ps
     - 367.0, 30.9, 48.0, 351.3 ps
     - the same layout
   * - cells synthesized, placed
     - 75,402, 89,887
     - 76,858, 92,849
     - the same layout
   * - SLVT share
     - 2.1%
     - 11.7%
     - the same layout
   * - bank to engine, engine to bank
     - +355.7, +242.1 ps
     - +213.0, +102.4 ps
     - +277.0, +166.4 ps

The abstract equals release 1.2's byte for byte, so the outline, pins and pin shapes are
unchanged. The netlist, SPEF and Liberty models are new, and the functional SDC is written for
each grade.

Known limits
------------

* The SRAMs have a typical Liberty view only, so SRAM timing, the SRAM clock pins' insertion, the
  power and the static drop are estimates, and the GDS and the deck see only the SRAMs' pins.
* The SRAM branch leads the earliest launching register by 27.3 ps at FF, below the
  specification's aim of about 50 ps. Setup and hold are met at every corner.
* Two mutants survive the sign-off's mutant check. ``u_peel.append3_valid`` stuck at 0 is proved
  equivalent by ``make build-invariant``, and ``fetch_stream[3]`` stuck at 1 in the
  back-substitution unit by ``make mutant-proof MUTANT=backsub_stream_zero``. The dense unit
  bench catches the second at four engines.
* The tuple generator's register proof rests on an operating rule, which ``make
  build-invariant`` proves for the peeling unit's requests and, for the egress's, on one
  assumption about when the control leaves OUTPUT.
* ``make lockstep`` fails by construction on a RANK decode whose last row updates release 1.2
  left queued. No bench run has one.
* An ``rst_n`` within five ``pclk`` cycles after ``presetn`` rises can drop a decode that
  ``presetn`` orphaned without DONE (interface document, section "Resets").

Release 1.2
===========

Release 1.2 is a power recovery re-spin of the ``rq_decoder`` macro from the RTL, on release
1.1's outline, pins, macro placement and supply grid, so that the chip top can take its abstract
in place of release 1.1's. Its function is release 1.1's at every port and in every cycle. Each
SRAM wrapper gates its macro's clock to the cycles that read or write it, and the workload power
falls from 131.48 mW to 76.79 mW.

Verdict
-------

Release 1.2 is commit ac3b6e9, tagged ``v1.2``. Run 23, one ``make signoff THREADS=8
SIGNOFF_JOBS=4`` of that commit on a fresh clone with an empty build folder and an empty HOME,
beside the locked files and without ``--record``, so that the lock and the record were judged,
ended::

    SIGNOFF PASS rq_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every project step of the run passed (18 of 18, record of run 23).

What changed
------------

* CYCLES is part of the RTL, the testbench and the control unit's test, exactly as release 1.1's
  patch wrote them (commit d32f7ce). Release 1.1's ECO stages, its configuration
  ``rq_decoder_eco1`` and ``eco/`` are gone from the build, and stay in commit c9848f2.
* Each SRAM wrapper (``rqd_sram_*``) holds a clock gate behind ``rqd_clock_gate``, enabled in
  the cycles that read or write, forced on in reset, with its test enable from ``scan_en``
  (specification, section "Power"). No register gains a second level of gates.
* The clock tree stage hangs the 20 gates on the SRAM branch, moves each beside its macro's
  clock pin and sizes it for the pin, and sizes the 29 gates of more than 64 registers for the
  tree below them, which keeps the insertion delay within its limit. The routed repair keeps
  5 ps of setup for the gates' enables, which meet setup at the branch's early arrival.
* ``signoff/rq_decoder.toml`` has the release's goals: power at most 105.2 mW and workload
  energy at most 7,812.3 nJ, 20% below release 1.1's, and at most 70,167 bench cycles.
* ``make signoff`` also runs ``make lockstep`` (release 1.1's RTL from commit d32f7ce beside the
  current one on the bench, every port compared from reset), the induction proofs of ``make
  build-invariant`` and ``make sram-read-proofs``, ``make activity`` and ``make
  power-breakdown``.

Figures
-------

From run 23, against release 1.1's in run 20. Power and SRAM figures rest on the typical-only
SRAM views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 20)
     - Release 1.2 (run 23)
   * - workload power
     - 131.48 mW
     - 76.79 mW
   * - internal, switching, leakage
     - 83.10, 14.03, 2.67 mW (run 21)
     - 29.17, 12.95, 2.67 mW
   * - SRAM groups SB, DM, BI, CR, BK, with the fixed power
     - 43.1, 21.4, 17.1, 8.5, 8.5 mW (run 21, the same function re-spun)
     - 22.2, 10.1, 5.0, 3.9, 3.1 mW
   * - registers, clock tree and gates, units' logic
     - 12.0, 9.2, 9.4 mW (run 21)
     - 11.9, 8.8, 9.2 mW
   * - workload energy
     - 9,765.4 nJ
     - 5,703.3 nJ
   * - bench cycles
     - 70,167
     - 70,167
   * - setup SS, hold FF (sign-off)
     - +20.57 ps, +8.01 ps
     - +9.35 ps, +9.28 ps
   * - insertion SS, FF
     - 377.4, 265.6 ps
     - 377.4, 273.2 ps
   * - skew SS, FF
     - 29.5, 22.2 ps
     - 40.5, 36.6 ps
   * - SRAM offset SS, FF
     - 53.8, 29.5 ps
     - 43.0, 29.1 ps
   * - mean arrival SS, FF
     - 364.8, 254.5 ps
     - 354.0, 253.6 ps
   * - drop VDD, VSS
     - 1.28%, 1.25%
     - 1.06%, 0.97%
   * - cells synthesized, placed, in the hand-off netlist
     - 75,208, 90,371, 90,391
     - 75,402, 89,887, 89,907
   * - clock gates
     - 767
     - 787 (20 on the SRAMs)
   * - SLVT share
     - 2.0%
     - 2.1%
   * - crossbar overflow
     - 0
     - 0
   * - bank to engine, engine to bank
     - +340.0, +239.4 ps
     - +355.7, +242.1 ps

The abstract (``rq_decoder.lef``) equals release 1.1's byte for byte, so its outline, pins and
pin shapes are unchanged. The Liberty models, netlist, SPEF and SDC are rebuilt, and the
integration notes give the new clock arrivals, power and grid current.

Releases 1.1 and 1.0 below are rebuilt from their own commits, and their sign-off record is run
20. Their bench is the one before CYCLES was folded into the RTL, so a sign-off of either beside
the locked bench fails its lock check by construction. Without the locked files beside the
checkout it runs as in run 20.

Release 1.1
===========

Release 1.1 adds the read-only register CYCLES at 0x054, the number of ``clk`` cycles of each
decode, which firmware uses to set its fallback time-out and to measure the engines' share of
peak on silicon (interface document, section "Decode cycles"). It is made as a functional ECO on
release 1.0's signed-off layout, as a late change reaches a frozen block: the outline, pins, pin
order, placement and clock tree of release 1.0 stay, checked by the sign-off's frozen check, and
release 1.0 still rebuilds, unchanged, from the same checkout of commit c9848f2.

Verdict
-------

Release 1.1 is commit c9848f2, tagged ``v1.1``. Run 20, one ``make signoff THREADS=8
SIGNOFF_JOBS=4`` of that commit on a fresh clone with an empty build folder, rebuilt both
releases and signed both off, with the lock and the record judged::

    SIGNOFF PASS rq_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rq_decoder_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every project step of the run passed (record of run 20). Until CYCLES was folded into the RTL
for release 1.2 (commit d32f7ce), the commits after c9848f2 changed only the README, ``doc/``,
``runs/`` and the tools notes, and added the induction proof of ``make build-invariant``
(``tests/formal``), which changes no source of either release.

What changed
------------

The ECO's files and make targets below are those of commit c9848f2. Release 1.2 has removed them
from the build and keeps CYCLES in the RTL itself.

* ``eco/cycles.patch`` holds the RTL and bench change. Make applies it to a copy under
  ``build/eco1/src``, so ``rtl/``, ``tb/``, the constraints and the flow's stage scripts stay
  release 1.0's.
* ``make eco1`` synthesizes the patched copy with release 1.0's script, copies the changed
  registers' cones into release 1.0's routed database, places the new cells among the locked
  start cells, clocks them from leaves of the tree, stitches them into the scan chains, routes
  incrementally and repairs timing with release 1.0's cells kept as they are (specification of
  commit c9848f2, section "Release 1.1: decode cycle register").
* ``signoff/rq_decoder_eco1.toml`` is release 1.1's sign-off configuration, with the same locked
  limits, a frozen table against release 1.0's routed layout and goals for the ECO.
* The hand-off views are built from the ECO's layout by ``make eco1-views`` into
  ``build/eco1/views``. The abstract is release 1.0's, byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure (run 20)
     - Release 1.0
     - Release 1.1
   * - setup slack at SS, hold slack at FF (sign-off)
     - +22.14 ps, +9.35 ps
     - +20.57 ps, +8.01 ps
   * - clock insertion at SS and FF (flow's clock report)
     - 377.6, 265.6 ps
     - 377.4, 265.6 ps
   * - clock skew at SS and FF (flow's clock report)
     - 29.5, 22.0 ps
     - 29.5, 22.2 ps
   * - static drop, VDD and VSS (sign-off)
     - 1.28%, 1.25%
     - 1.28%, 1.25%
   * - workload power (sign-off)
     - 131.26 mW
     - 131.48 mW
   * - standard cells synthesized (sign-off)
     - 74,790
     - 75,208
   * - standard cells placed and routed, taps, fill and SRAMs aside (sign-off)
     - 89,819
     - 90,371: 714 added and 162 removed by the ECO
   * - cells in the hand-off netlist, the 20 SRAMs included (view check)
     - 89,839
     - 90,391
   * - scan chain lengths, chains 0 to 14 and chain 15 (flow)
     - 1,125 to 1,126, and 338
     - 1,129 to 1,130, and 370
   * - bank to engine, engine to bank (flow)
     - +342.1 ps, +239.4 ps
     - +340.0 ps, +239.4 ps
   * - crossbar overflow (flow)
     - 0
     - 0
   * - nets rerouted by the ECO (sign-off, frozen)
     - not applicable
     - 1,472 (goal at most 3,000)

The ECO adds 98 registers, 66 on ``clk`` and 32 on ``pclk``, with the logic that feeds them, and
rebuilds the input cones of the APB read data and error registers, whose 162 old cells it
removes. Its other added cells are the buffers of its repair.

Building the views
------------------

From a checkout of commit c9848f2 (tag ``v1.1``), run::

    make signoff THREADS=8 SIGNOFF_JOBS=4

In that checkout ``make signoff`` rebuilds release 1.0 and then release 1.1's ECO from the RTL,
writes both sets of views, runs the whole sign-off of each, one after the other, and the
project's own checks on both layouts. ``make eco1-gds`` and ``make eco1-views`` build release
1.1's layout and views alone, on release 1.0's layout, which they build first. Release 1.1's
views are:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS
     - ``build/eco1/flow/eco1_final.gds``
   * - abstract
     - ``build/eco1/views/rq_decoder.lef``
   * - timing models at SS and FF
     - ``build/eco1/views/rq_decoder_ss.lib``, ``rq_decoder_ff.lib``
   * - constraints of ``func`` and ``shift``
     - ``build/eco1/views/rq_decoder_func.sdc``, ``rq_decoder_shift.sdc``
   * - netlist
     - ``build/eco1/views/rq_decoder.v``
   * - parasitics
     - ``build/eco1/views/rq_decoder_ss.spef``, ``rq_decoder_ff.spef``

Run 20 took 236 minutes on 15 cores, of which release 1.1's ECO, its sign-off and its
checks took 116.

Known limits
------------

* The SRAMs have a typical Liberty view only, so SRAM timing, the SRAM clock pins' insertion, the
  power and the static drop are estimates. The kit has no layout for the four SRAM types, so the
  GDS and the deck see only their pins.
* One mutant survives the sign-off's mutant check (``u_peel.append3_valid`` stuck at 0 at build
  idle, 29 of 30). ``make build-invariant``, an induction proof on the peeling unit and the
  control added after run 20, proves it equivalent.
* The port-side bounds of CYCLES hold exactly in a simulation without delays. In silicon the
  crossing delays widen the lower bound, as the interface document states.
* The deck judged 222 of the die's 1,110 windows, the sample that the sign-off command draws.
* The hand-off views read 0.7 ps more setup slack at SS than sign-off on the path from
  ``m_axis_tready`` to the egress data clock gate, because the port budgets of ``clk`` count from
  another register in the hand-off constraints than in sign-off.
* The timing models exist at SS and FF only, their delay arcs carry no derate, and they leave
  out path exceptions with ``-through`` or ``-to``.

Release 1.0
===========

Release 1.0 delivers the ``rq_decoder`` macro as its repository: the RTL, frozen at commit
ab209d5, the testbench, the constraints of both modes, the flow and the sign-off configuration,
with the make targets that rebuild the layout and the hand-off views from them. Nothing built is
committed. You rebuild every view from the tag.

Verdict
-------

The macro is signed off. The whole sign-off of a clean rebuild (run 17, ``make signoff`` on a
fresh clone of commit 0b30a2d, RTL ab209d5) ended::

    SIGNOFF PASS rq_decoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

All 13 project steps of that run passed as well, the clock report among them (insertion 377.6 ps
at SS and 265.6 ps at FF, at most 380 ps). The tag ``v1.0`` sits on the commit that records the
run, which differs from 0b30a2d only in documentation (the README, ``doc/``, ``runs/``, the tools
notes and the layout picture). The record of run 17 gives the figures. Run 20 signed release 1.0
off once more, rebuilt from commit c9848f2 beside release 1.1, and is its sign-off record.

Building the views
------------------

From a checkout of commit 3907250 (tag ``v1.0``), run::

    make signoff THREADS=8 SIGNOFF_JOBS=4

``make signoff`` rebuilds every stage from the RTL, writes the views to ``build/views``, runs the
whole sign-off and the project's own checks, and writes each step's result to
``build/checks/signoff.txt``. Run 17 took 106 minutes with ``THREADS=8`` and four sign-off jobs.
``make gds`` followed by ``make views`` builds only the layout and the views, which took 20
minutes of that run.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS
     - ``build/flow/7_final.gds``
   * - abstract
     - ``build/views/rq_decoder.lef``
   * - timing models at SS and FF
     - ``build/views/rq_decoder_ss.lib``, ``rq_decoder_ff.lib``
   * - constraints of ``func`` and ``shift``
     - ``build/views/rq_decoder_func.sdc``, ``rq_decoder_shift.sdc``
   * - netlist
     - ``build/views/rq_decoder.v``
   * - parasitics
     - ``build/views/rq_decoder_ss.spef``, ``rq_decoder_ff.spef``

The integration notes say how the chip top uses them.

Known limits
------------

* The SRAMs have a typical Liberty view only, so SRAM timing, the SRAM clock pins' insertion, the
  power and the static drop are estimates. The kit has no layout for the four SRAM types, so the
  GDS and the deck see only their pins.
* One mutant survives, argued equivalent without a proof in "Decoder testbench", section
  "Mutants that no test reaches".
* The deck judged 222 of the die's 1,110 windows, the sample that the sign-off command draws.
* The hand-off views read 0.8 ps more setup slack at SS than sign-off on the path from
  ``m_axis_tready`` to the egress data clock gate. The gap comes from the register that the port
  budgets of ``clk`` count from, which the clock reaches earlier in the hand-off constraints than
  in sign-off.
* The timing models exist at SS and FF only, their delay arcs carry no derate, and they leave
  out path exceptions with ``-through`` or ``-to``.

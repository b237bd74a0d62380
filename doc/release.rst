Release 1.1
===========

Release 1.1 adds the read-only register CYCLES at 0x054, the number of ``clk`` cycles of each
decode, which firmware uses to set its fallback time-out and to measure the engines' share of
peak on silicon (interface document, section "Decode cycles"). It is made as a functional ECO on
release 1.0's signed-off layout, as a late change reaches a frozen block: the outline, pins, pin
order, placement and clock tree of release 1.0 stay, checked by the sign-off's frozen check, and
release 1.0 still rebuilds, unchanged, from the same checkout.

Verdict
-------

Both releases are signed off in run 19::

    SIGNOFF PASS rq_decoder: 28 passed
    SIGNOFF PASS rq_decoder_eco1: 29 passed

What changed
------------

* ``eco/cycles.patch`` holds the RTL and bench change. Make applies it to a copy under
  ``build/eco1/src``, so ``rtl/``, ``tb/``, the constraints and the flow's stage scripts stay
  release 1.0's.
* ``make eco1`` synthesizes the patched copy with release 1.0's script, copies the changed
  registers' cones into release 1.0's routed database, places the new cells among the locked
  start cells, clocks them from leaves of the tree, stitches them into the scan chains, routes
  incrementally and repairs timing with release 1.0's cells kept as they are (specification,
  section "Release 1.1: decode cycle register").
* ``signoff/rq_decoder_eco1.toml`` is release 1.1's sign-off configuration, with the same locked
  limits, a frozen table against release 1.0's routed layout and goals for the ECO.
* The hand-off views are built from the ECO's layout by ``make eco1-views`` into
  ``build/eco1/views``. The abstract is release 1.0's, byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure (run 19)
     - Release 1.0
     - Release 1.1
(figures in the README of release 1.1)

Building the views
------------------

::

    git checkout v1.1
    make signoff

``make signoff`` rebuilds release 1.0 and then release 1.1's ECO from the RTL, writes both sets
of views, runs the whole sign-off of each, one after the other, and the project's own checks on
both layouts. ``make eco1-gds`` and ``make eco1-views`` build release 1.1's layout and views
alone, on release 1.0's layout, which they build first. Release 1.1's views are:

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

Known limits
------------

(figures in the README of release 1.1)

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
notes and the layout picture). The record of run 17 gives the figures, and the README's table
takes them from it.

Building the views
------------------

::

    git checkout v1.0
    make signoff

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

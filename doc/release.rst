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

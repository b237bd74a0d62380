Release 1.0
===========

Release 1.0 delivers the ``rq_decoder`` macro as its repository: the RTL, frozen at commit
ab209d5, the testbench, the constraints of both modes, the flow and the sign-off configuration,
with the make targets that rebuild the layout and the hand-off views from them. Nothing built is
committed. You rebuild every view from the tag.

Verdict
-------

The macro is not signed off. The whole sign-off of a clean rebuild (run 14, ``make signoff`` on a
fresh clone of commit 0f35408) ended::

    SIGNOFF FAIL rq_decoder (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults

Timing, the static drop, the electrical checks, LVS, the bench, coverage and mutants all passed.
DRC failed on M8.S.5, and commit a682406 changes the supply grid's M8 shapes to remove the cause.
The record of run 14 gives the figures, and the README's table takes them from it.

Building the views
------------------

::

    git checkout v1.0
    make signoff

``make signoff`` rebuilds every stage from the RTL, writes the views to ``build/views``, runs the
whole sign-off and the project's own checks, and writes each step's result to
``build/checks/signoff.txt``. Run 14 took 136 minutes with ``THREADS=8`` and four sign-off jobs.
``make gds`` followed by ``make views`` builds only the layout and the views, which took 18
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

* DRC is open as above, and listed in ``signoff/pending``.
* The SRAMs have a typical Liberty view only, so SRAM timing, the SRAM clock pins' insertion, the
  power and the static drop are estimates.
* One mutant survives, argued equivalent without a proof in ``tb/README.rst``.
* The timing models exist at SS and FF only, their delay arcs carry no derate, and they leave
  out path exceptions with ``-through`` or ``-to``.

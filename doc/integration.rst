Integration notes
=================

``rq_decoder`` is a RaptorQ decoder for one decode context, delivered as a flat hard macro in
ASAP7 that runs at 1.2 GHz, or at 1.3 GHz in speed grade 1300. The chip carries eight of them
behind its packet parser. This guide
tells you what the macro gives you, how to build and check its views, and what your top must
provide at its pins, its clocks and its supply.

The current release is 1.3, commit ed27e9e (tag ``v1.3``), which adds speed grade 1300 to the
specification's grade. One layout serves both. Its release run is run 28, one ``make signoff`` of
commit ed27e9e on a fresh clone, whose sign-offs ended SIGNOFF PASS for both configurations,
``rq_decoder`` at 833 ps and ``rq_decoder_1300`` at 769 ps (record of run 28). Every figure in
this guide is release 1.3's, from run 28, unless the text names an earlier release. Each is
listed once, in the section "Release 1.3's figures (run 28)" at the end, which names the check
that measured it. Where a figure depends on the grade, both are given. The SRAMs have a typical
Liberty view only, so every figure that rests on them (SRAM timing, the insertion delay of their
clock pins, the power and the static drop) is an estimate.

Releases
--------

Release 1.3 closes the same macro with ``clk`` at 1.3 GHz (769 ps) as well as at 1.2 GHz (833
ps). Its views hold one GDS, abstract, netlist, SPEF and pair of Liberty models for both grades,
and a functional SDC for each (``rq_decoder_func.sdc`` at 833 ps and ``rq_decoder_1300_func.sdc``
at 769 ps). The abstract is release 1.2's, byte for byte, so the outline, pins and pin shapes are
unchanged. The port budgets are the same picoseconds in both grades. The macro draws |power_833|
at 1.2 GHz and |power_769| at 1.3 GHz with the workload, about |grid_current_833| and
|grid_current_769| in each rail, against release 1.2's 76.79 mW and 109.7 mA. The clock tree was
built anew, so the clock arrivals of "Clocks" have changed: the mean arrival of ``clk`` moves from
344.7 ps to |clk_mean_ss| at SS and from 247.9 ps to |clk_mean_ff| at FF, and the skew among its
registers is |clk_skew_ss| and |clk_skew_ff| against 40.5 and 36.6 ps. The timing models,
netlist and parasitics are new, and the scan chains are longer. At the ports, the output stream
behaves differently under back-pressure (interface document, section "Ports"), a core reset now
ends a decode that an APB reset orphaned with DONE and ABORTED (section "Resets"), and MULADDS
after a RANK result equals the reference model's count.

Release 1.2 keeps release 1.1's outline, pins, pin shapes and abstract, and the abstract is the
same file as release 1.0's and 1.1's, byte for byte. Inside the macro, each SRAM's clock is gated
by a clock gate of its own, open only in the cycles that read or write that SRAM. The workload
power fell to 76.79 mW from release 1.1's 131.48 mW, about 109.7 mA in each rail against 187.8
mA.

Release 1.1 added the register CYCLES at 0x054 to release 1.0 as a functional ECO on release
1.0's signed-off layout (see the interface document, section "Decode cycles"). A read of 0x054
completed with ``pslverr`` in release 1.0. The ECO added 714 cells and removed 162, and release
1.1's hand-off netlist held 90,391 cells. In release 1.2 CYCLES is part of the RTL, and one
layout is built from it, from synthesis to GDS. Release 1.1's ECO stages and its sign-off
configuration ``rq_decoder_eco1`` stay in commit c9848f2.

Release 1.0 is commit 3907250 (tag ``v1.0``), release 1.1 is commit c9848f2 (tag ``v1.1``) and
release 1.2 is commit ac3b6e9 (tag ``v1.2``). You build the views of release 1.3 from a checkout
of commit ed27e9e, and those of release 1.2 from a checkout of commit ac3b6e9, with ``make gds``
and ``make views``. You build the signed-off views of release 1.1 from a checkout of commit c9848f2
with ``make eco1-gds`` and ``make eco1-views``, which write them to ``build/eco1``, and those of
release 1.0 from a checkout of commit 3907250 with ``make gds`` and ``make views``, as the release
notes say.

Hand-off views
--------------

You build the views from the routed layout of the current design with::

    make gds
    make views

``make gds`` writes the GDS to ``build/flow/7_final.gds``. ``make views`` writes the views to
``build/views`` and then checks each of them against the routed design. Like every step of the
flow it is keyed on the content of its inputs: a view is written again only when its script, the
constraints or the layout change. Views built from commit ed27e9e are release 1.3's.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``build/flow/7_final.gds``
     - the layout, from ``make gds``
   * - abstract
     - ``rq_decoder.lef``
     - outline, signal pins, supply pins on the feed straps, obstructions on M1 to M9
   * - netlist
     - ``rq_decoder.v``
     - the routed netlist without taps and fill
   * - parasitics
     - ``rq_decoder_ss.spef``, ``rq_decoder_ff.spef``
     - the flow's extraction of the routed wires, with the kit's rules
   * - timing models
     - ``rq_decoder_ss.lib``, ``rq_decoder_ff.lib``
     - port arcs and clock insertion at SS and FF
   * - constraints
     - ``rq_decoder_func.sdc``, ``rq_decoder_1300_func.sdc``, ``rq_decoder_shift.sdc``
     - the constraints of mode ``func`` in each grade and of mode ``shift``, resolved on the
       routed layout

The parasitics files are the flow's extraction of the routed layout, made as sign-off makes its
own (see the run record "Run 10: timing correlation between the flow and sign-off"). The timing models and the
hand-off constraints are written on the same extraction. Earlier views carried the router's own
extraction, which gives the clock trunk about twice the capacitance and a third of the
resistance. The two parasitics files are the same extraction, since the kit's extraction rules
have a single corner. The abstract blocks M1 to M9 over the whole macro, so your router reaches
the macro only at its pins.

The constraints in ``constraints/`` count every port budget from the mean clock arrival at the
registers, and place it there with a procedure of the sign-off command that you don't have. The
hand-off constraints replace it with its result: each port delay names the register nearest the
mean arrival of its clock as its reference pin, and a comment gives the mean arrival in ps at SS
and FF. They also make the clocks propagated. Read them with the netlist, one corner's
parasitics and the kit's Liberty and LEF files, and OpenSTA gives the slack of the table below.
Your timer must accept ``-reference_pin`` on ``set_input_delay`` and ``set_output_delay``.

This read is close to sign-off's but not exact. In both grades sign-off's worst setup path at SS
runs from ``m_axis_tready`` to the valid flag of the egress's spare entry
(``u_egress.spare_valid``), with |signoff_setup_769| at 769 ps and |signoff_setup_833| at 833 ps,
and the hand-off read gives the same path |read_setup_769| and |read_setup_833|. The two differ
on paths from the inputs of ``clk``, because they count the port budgets from different
registers. The session that writes the hand-off constraints picks
``g_engine[1].u_engine.result[175]``, which the read reaches at |reference_handoff| at SS.
Sign-off picks ``u_peel.u_buckets.summary[29][4]``, which it reaches at |reference_signoff|. The
hand-off read is therefore |tready_gap| more optimistic on that path. Allow for a gap of that
size at the inputs of ``clk``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup and hold slack at SS
     - Setup and hold slack at FF
   * - ``func`` at 833 ps
     - |read_func_ss|
     - |read_func_ff|
   * - ``func`` at 769 ps (``rq_decoder_1300_func.sdc``)
     - |read_1300_ss|
     - |read_1300_ff|
   * - ``shift``
     - |read_shift_ss|
     - |read_shift_ff|

The constraints of mode ``shift`` add one line that ``constraints/shift.sdc`` does not have. They
hold the test enable (SE) of every clock gate at 0, because OpenSTA passes no clock edge through
a clock gate whose SE is held at 1, and would leave every register and SRAM behind the |clock_gates| gates
untimed. At 0 the clock passes as it does in the macro, where SE at 1 holds each gate open.
OpenSTA warns once a gate that the value differs from the 1 that ``scan_en`` brings.

Each timing model is written in a session that loads one corner only, because with both
corners loaded the fast model gets the slow clock-to-output and hides hold misses at your top.
The session reads the ``func`` constraints without their ``set_driving_cell`` lines, because the
model writer would count the clock port's driving cell into every arc.

``make views`` runs these checks on every view and fails if any of them fails:

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - constraints stand alone
     - a hand-off SDC sources a file, or calls the sign-off's procedure or a Tcl expansion
   * - new timer session
     - OpenROAD, started afresh with the kit and the views alone, refuses a hand-off SDC, warns
       while reading it (an object it can't find), or finds an unconstrained endpoint, in
       each mode and grade at either corner. Only the clock gates' warnings of mode ``shift`` pass, one
       a gate.
   * - abstract
     - the size, a pin, a direction, a signal pin's layer, place or edge differs from the routed
       DEF, a supply pin is not exactly the set of feed straps, a feed point lies off the pins,
       or an obstruction covers a supply pin
   * - netlist
     - a port or a cell count differs from the routed design
   * - timing models
     - a pin or a clock arc is missing, the FF clock-to-output is not below the SS one, or a
       port arc is more than 1 ps optimistic against the routed design's own timing
   * - hold inside the macro
     - the worst hold slack inside the macro at SS or FF is below 6 ps
   * - parasitics
     - a port is missing or the file holds no net
   * - pin table
     - the table in this guide differs from the one written from the routed DEF

Each check was seen to fail on a hand-edited copy of its input before it was relied on.

Pins
----

The input stream enters on the west edge and the output stream leaves on the east edge, both on
M4. The clocks, resets, APB, ``irq`` and the test ports are on the south edge on M5, with ``clk``
at its west end. Every port is registered next to its pin. The budget is the part of the clock
period that the constraints leave outside the macro, counted from the mean clock arrival at the
macro's registers, with a minimum of 0 for hold. The budgets are in picoseconds and the same in
both grades, since they are your neighbours' own delays. In grade 1300 a path from a ``clk`` input
to its register therefore keeps 64 ps less inside the macro, and the new timer session of
``rq_decoder_1300_func.sdc`` reads every such path again at 769 ps (see "Hand-off views"). In mode
``shift`` every port has 5 ns. The table is written from the routed DEF and the hand-off
constraints by ``make pin-table``, and ``make views`` checks that it still matches.

.. include:: pins.rst

Thirteen outputs, ``m_axis_tuser[23:11]``, are tied low, because an output ESI is below K, which
is at most 1,023. Eighteen inputs, ``paddr[1:0]`` and ``pwdata[31:16]``, are not read, because APB
accesses are word accesses and no register is wider than 16 bits above bit 8 of CTRL. These ports
have no arcs in the timing models.

Clocks
------

``clk`` is the core clock, 1.2 GHz in the specification's grade and 1.3 GHz in grade 1300. It
enters at the southwest corner of the macro, where the
chip's clock spine ends, 3.0 um from the corner on the south edge. A trunk on M6 and M7 takes it
to the middle of the datapath band, and the macro's own tree reaches every register and SRAM from
there. Each SRAM's clock pin is driven by a clock gate of its own, beside the pin, which passes
the clock only in the cycles that read or write the SRAM. ``pclk`` is the 200 MHz APB clock,
asynchronous to ``clk``, with a small tree of its own.

Balance your clock tree against the macro's insertion delay, so that the macro's registers see
the clock edge together with the registers that talk to them. The port budgets count from the
mean arrival, which is |clk_mean_ss| after the ``clk`` pin at SS and |clk_mean_ff| at FF. The
timing models give the insertion delay of each clock pin as a shortest and a longest clock-tree
path, against the slew at the pin:

.. list-table::
   :header-rows: 1

   * - Clock
     - Tree paths at SS
     - Tree paths at FF
     - Mean arrival, SS and FF
   * - ``clk``
     - |clk_tree_ss|
     - |clk_tree_ff|
     - |clk_mean_ss|, |clk_mean_ff|
   * - ``pclk``
     - |pclk_tree_ss|
     - |pclk_tree_ff|
     - |pclk_mean_ss|, |pclk_mean_ff|

The mean arrivals are those of the hand-off constraints, with the ``BUFx4`` driving cell of the
constraints on the clock pin. The tree paths are read from the models at a 20 ps slew at the pin.
The shortest path of ``clk`` is on the SRAM branch, which is clocked ahead of the registers and
reaches each SRAM through its gate. The flow's clock report times the same extraction as the
hand-off parasitics. With the same driving cell and without derates, it gives the latest
register of ``clk`` at |clk_insertion_ss| at SS and |clk_insertion_ff| at FF, with |clk_skew_ss|
and |clk_skew_ff| of skew among the registers, inside the specification's limits of 380 ps and
60 ps. It gives the SRAM clock pins at |sram_clk_ss| at SS and |sram_clk_ff| at FF. Both grades
share the layout, so every clock figure holds for both.

Resets
------

``rst_n`` and ``presetn`` are active-low asynchronous resets. The macro synchronizes the release
of each in both clock domains, so your top needs no synchronizer for them, and may assert either
reset alone at any time (see the interface document, section "Resets"). The hand-off constraints
bound each reset pin to one period of the domain that it enters, 833 ps into ``clk`` (769 ps in
grade 1300) and 5 ns into ``pclk``, and drop its hold check. Drive each reset so that it reaches the pin within that bound
of a clock edge. In ``test_mode`` the synchronizers are bypassed and each reset acts from its pin.

Scan
----

The macro has 16 scan chains, with ``scan_in[i]`` and ``scan_out[i]`` side by side on the south
edge. No chain mixes clocks, so you can shift all sixteen at once without lockup latches. In
functional operation ``scan_out`` shows the last register of each chain and has no specified
value.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Registers a chain
     - Ports
   * - 0 to 14
     - ``clk``
     - |chain_clk| (release 1.2: 1,129 or 1,130)
     - ``scan_in[14:0]``, ``scan_out[14:0]``
   * - 15
     - ``pclk``
     - |chain_pclk| (release 1.2: 370)
     - ``scan_in[15]``, ``scan_out[15]``

To shift, hold ``test_mode`` and ``scan_en`` at 1 and both resets released at 1, and run both
clocks at 100 MHz. The constraints of mode ``shift`` hold these settings by case analysis and
give every port 5 ns, half the shift period, from the mean clock arrival. In mode ``func``,
``test_mode`` and ``scan_en`` must be 0.

Timing at the ports
-------------------

The timing models hold the setup and hold of every timed input against its clock, the
clock-to-output of every driven output, and the insertion delay of both clock pins. Setup and
hold at the inputs include the derates of the constraints, 5% on cells and nets and 10% on the
SRAMs. The clock-to-output and insertion arcs carry no derate, since the model writer leaves it
out of delay arcs. Time the macro with your usual cell and net derates (5% early and late), which
apply to these arcs as to any cell, and with no check derate, since setup and hold already hold
the macro's own.

``make views`` holds a few port arcs of each model against the routed design's own timing in a new
OpenROAD session with the hand-off netlist and parasitics at the same corner, with no driving
cell and zero external delay. The input checks are compared at the derates and the
clock-to-output without them. The worst differences, model minus routed design, are:

.. list-table::
   :header-rows: 1

   * - Arc
     - SS
     - FF
   * - ``s_axis_tdata[0]`` setup, hold
     - |arc_sdata_ss|
     - |arc_sdata_ff|
   * - ``s_axis_tvalid`` setup, hold
     - |arc_svalid_ss|
     - |arc_svalid_ff|
   * - ``paddr[2]`` setup, hold
     - |arc_paddr_ss|
     - |arc_paddr_ff|
   * - ``pwdata[0]`` setup, hold
     - |arc_pwdata_ss|
     - |arc_pwdata_ff|
   * - ``m_axis_tdata[0]`` clock-to-output, late and early
     - |arc_mdata_ss|
     - |arc_mdata_ff|
   * - ``m_axis_tvalid`` clock-to-output, late and early
     - |arc_mvalid_ss|
     - |arc_mvalid_ff|
   * - ``prdata[0]`` clock-to-output, late and early
     - |arc_prdata_ss|
     - |arc_prdata_ff|
   * - ``pready`` clock-to-output, late and early
     - |arc_pready_ss|
     - |arc_pready_ff|

No arc of the models is more than |arc_optimism| optimistic. Where an input check differs by
more, the model is pessimistic and asks for more setup or hold than the macro needs, by up to
|arc_pessimism|. The clock-to-output arcs read |arc_derate_ss| beside the derated timing at SS and
|arc_derate_ff| at FF, which your derates restore.

Hold at the ports
~~~~~~~~~~~~~~~~~

Flat timing of a block inside a top reads hold 4 to 6 ps worse than the block alone does. Inside
the macro the worst hold slack is |hold_inside_ff| at FF and |hold_inside_ss| at SS, which covers
that loss, and ``make views`` fails if it drops below 6 ps. At the ports the macro has no such
margin to give: its models state the hold that each input needs and the earliest
clock-to-output of each output, against your clock. Meet hold on every path into the macro's
inputs and out of its outputs with at least 6 ps of slack against the models, on top of the 8 ps
hold uncertainty of the constraints, and apply your early derate to the clock-to-output arcs.
Without that derate the early clock-to-output reads up to |arc_early_gap| later than the
macro's own derated timing.

The sessions that write the models time the macro with no driving cell, and there the worst
input hold reads |hold_inputs_ss| at SS and |hold_inputs_ff| at FF, on ``scan_in[15]`` into the
first register of chain 15 (``u_apb.prdata[23]``). Without a driving cell this input misses hold
inside the macro by |hold_inputs_miss|, where release 1.2 missed it by 0.9 and 0.5 ps. The model of
``scan_in[15]`` asks for that hold, so a top that meets hold against the models covers it. With
the driving cell of the constraints the macro meets hold at every port, by at least
|read_hold_ss| at SS and |read_hold_ff| at FF.

Power
-----

The macro has one supply pair, VDD and VSS, at 0.7 V. Signals use M1 to M7, and the grid has straps
on M8 and M9. With the workload of the sign-off configurations the macro draws about
|power_833| at 1.2 GHz and |power_769| at 1.3 GHz, of which the twenty SRAMs take most, so each
rail carries about |grid_current_833| or |grid_current_769|. Each 256x256 SRAM is counted at
2 mW and each other SRAM at 1 mW on top of its view's pin power.

Your grid lands on the macro at feed points on a 50 um pitch: at each node of a 50 um grid over
the macro, one point of each net lies on that net's M9 strap nearest the node. The M9 straps are
2 um wide and 8 um apart for each net, so the points reach 7 of the straps of each net, and the
abstract gives VDD and VSS as pins on exactly those 14 straps, over the macro's full height. The
sign-off configuration lists the same points as its power sources.

The drop budget is 2% of the supply, 14 mV, on each rail. Sign-off measures it from the feed points
to the macro's cells, so the whole 2% is the macro's own share, and your grid's drop down to the
feed points comes on top of it, out of your chip's budget. In run 28 the macro took |ir_vdd_833|
on VDD at 1.2 GHz and |ir_vdd_769| at 1.3 GHz, at the clock trunk's second buffer at (100.6,
103.4) um, and |ir_vss_833| and |ir_vss_769| on VSS, at a clock buffer at (257.5, 139.3) um. In
grade 1300, about 0.78% of the supply, 5.5 mV, is therefore left to your grid on VDD if the chip
holds 2% in all. In release 1.2 the worst drop was 1.06% (7.4 mV).

Known limits
------------

* The hand-off constraints count the port budgets of ``clk`` from another register than sign-off
  does, so the hand-off read of a path from a ``clk`` input can be slightly more optimistic than
  sign-off, as "Hand-off views" says. The gap is |tready_gap| at SS on the path from
  ``m_axis_tready`` to ``u_egress.spare_valid``, in both grades.
* The SRAMs have a typical Liberty view only. SRAM timing is derated by 10% instead, and every
  figure that rests on the SRAMs is an estimate.
* The clock-to-output and insertion arcs of the models carry no derate, because the model writer
  leaves it out of delay arcs. Your derates must supply it.
* The model writer leaves out path exceptions with ``-through`` or ``-to``, so the arcs of the
  reset pins assume a single-cycle path and may be tighter than the constraints.
* There are models at SS and FF only.
* Your router reaches the supply only on the 14 feed straps. The other M9 straps lie under the
  abstract's obstruction.
* In mode ``shift`` the hand-off constraints hold the clock gates' SE at 0 against the 1 of
  ``scan_en``, for OpenSTA's sake, and your timer warns once a gate.
* The hand-off constraints need ``-reference_pin``. A timer without it must place each port
  delay at the mean arrival given in the comment for the corner it times.

Release 1.3's figures (run 28)
------------------------------

The figures below are release 1.3's. Its layout and views were built by run 28, one ``make
signoff`` of commit ed27e9e on a fresh clone with an empty build folder, whose sign-offs ended
SIGNOFF PASS for ``rq_decoder`` and ``rq_decoder_1300`` (record of run 28). ``make views`` wrote
and checked the views in that run, and ``make clock-report`` ran the clock report on its final
stage. The worst setup paths of the hand-off constraints and the arrivals at the two reference
registers were read in one further OpenSTA session of each grade on the same views, with
``report_checks`` added to the view check's session.

.. |cells| replace:: 92,869
.. |clock_gates| replace:: 791
.. |clk_mean_ss| replace:: 342.7 ps
.. |clk_mean_ff| replace:: 241.6 ps
.. |pclk_mean_ss| replace:: 116.9 ps
.. |pclk_mean_ff| replace:: 76.9 ps
.. |clk_tree_ss| replace:: 236.4 to 362.1 ps
.. |clk_tree_ff| replace:: 167.1 to 258.2 ps
.. |clk_insertion_ss| replace:: 367.0 ps
.. |clk_insertion_ff| replace:: 259.4 ps
.. |clk_skew_ss| replace:: 30.9 ps
.. |clk_skew_ff| replace:: 30.3 ps
.. |sram_clk_ss| replace:: 250.8 to 271.9 ps
.. |sram_clk_ff| replace:: 174.9 to 199.3 ps
.. |pclk_tree_ss| replace:: 106.7 to 116.5 ps
.. |pclk_tree_ff| replace:: 69.2 to 78.8 ps
.. |chain_clk| replace:: 1,150 or 1,151
.. |chain_pclk| replace:: 372
.. |read_func_ss| replace:: +102.6 ps, +22.1 ps
.. |read_func_ff| replace:: +225.9 ps, +7.8 ps
.. |read_1300_ss| replace:: +38.6 ps, +22.1 ps
.. |read_1300_ff| replace:: +161.9 ps, +7.8 ps
.. |read_shift_ss| replace:: +4,266.3 ps, +22.1 ps
.. |read_shift_ff| replace:: +4,625.0 ps, +7.8 ps
.. |read_setup_769| replace:: +38.6 ps
.. |read_setup_833| replace:: +102.6 ps
.. |hold_inputs_ss| replace:: -3.8 ps
.. |hold_inputs_ff| replace:: -2.0 ps
.. |hold_inputs_miss| replace:: 3.8 ps at SS and 2.0 ps at FF
.. |read_hold_ss| replace:: 22.1 ps
.. |read_hold_ff| replace:: 7.8 ps
.. |hold_inside_ss| replace:: +28.6 ps
.. |hold_inside_ff| replace:: +8.4 ps
.. |setup_ss| replace:: +37.1 ps
.. |hold_ff| replace:: +7.8 ps
.. |signoff_setup_769| replace:: +37.06 ps
.. |signoff_setup_833| replace:: +101.06 ps
.. |reference_signoff| replace:: 369.6 ps
.. |reference_handoff| replace:: 368.1 ps
.. |tready_gap| replace:: 1.5 ps
.. |arc_sdata_ss| replace:: +0.1 ps, -0.2 ps
.. |arc_sdata_ff| replace:: -0.0 ps, +0.1 ps
.. |arc_svalid_ss| replace:: +0.1 ps, +0.4 ps
.. |arc_svalid_ff| replace:: -0.0 ps, +0.1 ps
.. |arc_paddr_ss| replace:: +0.2 ps, -0.1 ps
.. |arc_paddr_ff| replace:: +0.2 ps, -0.0 ps
.. |arc_pwdata_ss| replace:: +0.4 ps, +0.7 ps
.. |arc_pwdata_ff| replace:: +0.2 ps, +0.2 ps
.. |arc_mdata_ss| replace:: +0.1 ps, -0.1 ps
.. |arc_mdata_ff| replace:: +0.3 ps, -0.2 ps
.. |arc_mvalid_ss| replace:: +0.0 ps, -0.1 ps
.. |arc_mvalid_ff| replace:: +0.2 ps, -0.1 ps
.. |arc_prdata_ss| replace:: +0.0 ps, -0.1 ps
.. |arc_prdata_ff| replace:: +0.1 ps, -0.1 ps
.. |arc_pready_ss| replace:: -0.0 ps, -0.2 ps
.. |arc_pready_ff| replace:: +0.1 ps, -0.1 ps
.. |arc_derate_ss| replace:: 11.7 to 28.5 ps
.. |arc_derate_ff| replace:: 6.6 to 19.2 ps
.. |arc_early_gap| replace:: 23.5 ps
.. |arc_optimism| replace:: 0.2 ps
.. |arc_pessimism| replace:: 0.7 ps (hold of ``pwdata[0]`` at SS)
.. |power_833| replace:: 77.78 mW
.. |power_769| replace:: 81.34 mW
.. |grid_current_833| replace:: 111.1 mA
.. |grid_current_769| replace:: 116.2 mA
.. |ir_vdd_833| replace:: 1.13% (7.9 mV)
.. |ir_vdd_769| replace:: 1.22% (8.5 mV)
.. |ir_vss_833| replace:: 0.83% (5.8 mV)
.. |ir_vss_769| replace:: 0.90% (6.3 mV)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Measured by
   * - cells of the hand-off netlist, the 20 SRAMs included, taps and fill aside
     - |cells|
     - view check, netlist against the routed database
   * - clock gates
     - |clock_gates|
     - view check, new timer sessions
   * - setup slack at SS at 769 ps, hold slack at FF
     - |setup_ss|, |hold_ff|
     - the flow's timing report of its final stage (``7_1_eco``), on extracted wires
   * - slack of the hand-off constraints
     - see "Hand-off views"
     - view check, new timer sessions
   * - worst setup slack at SS, sign-off, at 769 and 833 ps
     - |signoff_setup_769|, |signoff_setup_833|
     - the sign-off's slack checks of ``rq_decoder_1300`` and ``rq_decoder`` in run 28
   * - worst setup slack at SS, hand-off read, at 769 and 833 ps
     - |read_setup_769|, |read_setup_833|
     - view check, new timer sessions of mode ``func`` at SS in each grade
   * - clock arrival at the register that each counts the budgets of ``clk`` from, at SS,
       sign-off and hand-off, and the gap between the two reads
     - |reference_signoff|, |reference_handoff|, |tready_gap|
     - the sign-off's setup report of mode ``func`` at SS, and an OpenSTA session on the views
       of run 28 with ``report_checks -from`` ``m_axis_tready``
   * - hold slack inside the macro, SS and FF
     - |hold_inside_ss|, |hold_inside_ff|
     - view check, model sessions
   * - worst input hold without a driving cell, SS and FF
     - |hold_inputs_ss|, |hold_inputs_ff|
     - view check, model sessions
   * - mean clock arrival, ``clk`` at SS and FF
     - |clk_mean_ss|, |clk_mean_ff|
     - view check, hand-off constraints
   * - mean clock arrival, ``pclk`` at SS and FF
     - |pclk_mean_ss|, |pclk_mean_ff|
     - view check, hand-off constraints
   * - clock-tree paths of ``clk``, SS and FF
     - |clk_tree_ss| and |clk_tree_ff|
     - timing models at a 20 ps slew
   * - clock-tree paths of ``pclk``, SS and FF
     - |pclk_tree_ss| and |pclk_tree_ff|
     - timing models at a 20 ps slew
   * - ``clk`` insertion and skew among registers, SS and FF
     - |clk_insertion_ss| and |clk_skew_ss| at SS, |clk_insertion_ff| and |clk_skew_ff| at FF
     - clock report in run 28, on the flow's extraction
   * - SRAM clock pins, SS and FF
     - |sram_clk_ss| and |sram_clk_ff|
     - clock report in run 28, on the flow's extraction
   * - scan chain lengths
     - see "Scan"
     - the flow's scan chain report in run 28
   * - port arcs against the routed design
     - see "Timing at the ports"
     - view check, port arc sessions
   * - workload power at 833 and 769 ps
     - |power_833|, |power_769|
     - the sign-off's power checks of ``rq_decoder`` and ``rq_decoder_1300`` in run 28
   * - mean current in each rail, the workload power over 0.7 V, at 833 and 769 ps
     - |grid_current_833|, |grid_current_769|
     - the same power checks
   * - static drop, VDD and VSS, at 833 ps
     - |ir_vdd_833|, |ir_vss_833|
     - the sign-off's ir check of ``rq_decoder`` in run 28
   * - static drop, VDD and VSS, at 769 ps
     - |ir_vdd_769|, |ir_vss_769|
     - the sign-off's ir check of ``rq_decoder_1300`` in run 28

Run 18: trials of the release 1.1 ECO
=====================================

These trials built the release 1.1 ECO (``make eco1``) on the routed database of release 1.0
that run 17 left, at ``THREADS=8``, while its stages were written. Each was judged on the
ECO's extraction and final timing at SS and FF, and the last one also on the sign-off's frozen
check. The figures of the release come from run 19.

Cone copy
---------

The first patch took every register input whose cone differed in structure between release
1.0's synthesized netlist and that of the changed RTL. It changed 9,175 register inputs and
copied 37,227 gates, because synthesis maps the whole design anew and cones far from the change
come out in another structure with the same function. The router's own command that makes a
routed design take on a new netlist was tried too (tools/README.rst): it changed 36,928 nets and
removed 4,809 cells, repair buffers among them. Neither is an ECO. The patch now takes only the
registers whose next state the change alters (``ECO_REGISTERS``): 98 new registers and the 33
inputs of the APB read data and error registers, for 524 copied gates and 162 removed ones. The
equivalence proof of the ECO's netlist against the patched RTL shows that nothing is missing.

A source that names a synthesized gate of release 1.0 failed once (``_121139_``), because
repair had taken that gate out of the layout. Sources were then taken only from cells that kept
their name and function in the layout. The equivalence proof of CI on that patch failed at
``prdata[15]``, and a comparison of the ECO's netlist with the new synthesized netlist, registers
paired by name, found the APB read data and ``u_ctrl.status_cycles`` differing in 48 points:

::

    NOT-EQUIVALENT (mode strict)
      first difference: u_apb.prdata[0]$_DFFE_PP_:data in frame 1, differs-under-names
      diagnosis (unchecked): points that differ, with registers paired by name or behaviour (48)

Repair had changed cells that kept their names. The synthesized inverter ``_088795_`` takes
``_012178_``, and in the layout it takes ``net3312``, the output of the repair inverter
``rebuffer3312`` on ``_012178_``, so the cell of that name gives the opposite value. The patch
now reads the structure of its sources from the netlist of release 1.0's layout itself, with
buffers and inverter pairs read through. It copies 522 gates, and the proof passes.

Decode counter
--------------

With the count written as one 32-bit increment, synthesis built its carry as a chain of about
twenty gates. The first patch met setup at -493.8 ps before repair, and -25.3 ps after it:

::

    Startpoint: u_ctrl.cycle_count[6]$_DFFE_PP_
    Endpoint: u_ctrl.cycle_count[31]$_DFFE_PP_
                            1160.3   data arrival time
                             -25.3   slack (VIOLATED)

Drawing the new cells to their neighbours' mean six times before legalization changed this
little (-443.2 ps before repair), so the cause was the logic, not the placement. The count now
has a low and a high half, with the high half's carry and the stop taken from registered flags
(the specification's "Release 1.1" section). Before repair the worst path then read -135.3 ps,
and after repair +6.8 ps, on the low half's 16-bit carry. Repair with a 20 ps setup margin for
the new cells (``ECO1_SETUP_MARGIN``) brought that path above the design's worst, +22.2 ps.

Scan links
----------

Spreading the 66 new ``clk`` flops over all 15 chains put long links from the chains' far flops
to the new flops beside the control. The link was taken from the chain flop's functional output,
so ``u_bank7.read_data[183]``, in the east of the band, drove 30 fF of wire and pins on to
``u_ctrl.status_cycles[12]``,
and bank to engine fell from +342.1 ps to +235.9 ps:

::

    u_bank7.read_data[183]$_DFF_P_/QN  (SDFHx1)  30.0 fF  473.4 ps slew  273.2 ps
                             235.9   slack (MET)

A link longer than 60 um now runs through buffers, the first beside the net's driver, so the
functional net sees one buffer pin. 57 buffers were added, and bank to engine came back to
+331.7 ps (+340.0 ps with 59 buffers on the last trial's patch).

Clock leaves
------------

A limit of 30 um from a leaf's driver to a new register left no leaf for
``u_ctrl.status_cycles[11]``: the leaves near the control either arrive over 370 ps at SS or had
taken four new registers. With 60 um every register found a leaf, and the predicted insertion
and skew stayed at release 1.0's 377.6 ps and 29.5 ps.

Frozen check
------------

The sign-off's frozen check of the first trial layout, before its exceptions were written:

::

    FAIL  frozen       4 of 6 items passed, 321 s
            fail placement: 162 changes: _096067_ (removed), _096081_ (removed), ...
            fail clock_tree: 98 changes: u_apb.cycles[0]$_SDFFE_PP0P_ (added), ...

    cells_added 725, cells_removed 162, cells_resized 0, cells_moved 0, nets_rerouted 1490

Fill is not counted, and nothing but the swept cells and the new registers changed. The
configuration now excepts exactly these, from the lists that the patch stage writes, and the
goals are derived from these figures and the last patch: 522 gates and 98 registers of the cone
copy, 59 scan link buffers and an allowance of 200 repair buffers give at most 879 added cells,
the swept 162 are the most that may go, no cell may move or change size, and twice the trial's
1,490 bounds the rerouted nets.

Result of the last trial
------------------------

The last trial ran the fixed patch in the clean clone of CI's trial (commit e16e0a2 with the
patch of commit efdd972), on release 1.0's layout rebuilt there at ``THREADS=8``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 17)
     - Last trial
   * - worst setup at SS
     - +22.1 ps
     - +20.6 ps
   * - worst hold at FF
     - +9.3 ps
     - +8.0 ps
   * - bank to engine, engine to bank
     - +342.1 ps, +239.4 ps
     - +340.0 ps, +239.4 ps
   * - cells, cell area
     - 89,819, 13,785 um2
     - 90,369, 13,860 um2
   * - equivalence of the ECO's netlist with the patched RTL
     - (release 1.0's netlist with its RTL: proved)
     - proved, 20 s

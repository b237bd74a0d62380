Run 09: power grid as a mesh
============================

Flow run 09 on RTL ab209d5, flow commit e6a972b, ``signoff run --only grid,power,ir`` on its
routed layout.

Cause
-----

The whole sign-off of run 06 measured 72.7% of static drop on VDD and 37.4% on VSS at 131.6 mW.
The worst node was the BI0 SRAM, and the drop was high all along the channel between the
column-list SRAMs. The feed points reach one M9 strap in four, and the other straps were joined
to them only by 80 nm M8 straps every 12.42 um, about 60 ohm per span. The SRAMs draw 101 mW of
the 132 mW (their views' pin power plus the specification's 2 mW or 1 mW each), so every strap
over an SRAM carries several mA. A strap in a channel was fed only through its own length from
the rows at the south edge.

Fix
---

``flow/pdn.tcl`` builds the grid in three parts:

* The grid builder draws the M1 and M2 rails, M9 straps 1.6 um wide every 8 um for each net, and
  two-column stacks from the rails and from the SRAMs' M4 supply pins to M9.
* M8 straps 0.38 um wide, one net every 2.97 um, lie on rails of their own net in the rows and
  on the nearest supply pin of their own net over each SRAM, with a step in the halo. Each
  crossing with an M9 strap of the net gets three rows of eight cuts. They are drawn after the
  grid builder, which treats any earlier shape as a blockage and leaves the rails under it
  unjoined.
* Every other rail gets a 0.2 um M8 copy, so that the rows join the M9 straps of a net.

The flow's estimate (``make grid-report``, the measured instance power of run 06 and the same
feed points) was used to compare grids on one placement:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD worst (mV)
     - VSS worst (mV)
   * - run 07 grid
     - 240
     - 240
   * - M8 rails only
     - 191
     - not run
   * - M8 rails and straps every 6.21 um, M9 every 12 um
     - 25.0
     - 22.8
   * - as run 09 (M9 every 8 um, M8 straps every 2.97 um)
     - 15.3
     - 13.5
   * - 2 um M9, four-column rail stacks, M8 straps every 2.43 um (not routed)
     - 12.9
     - 11.7

Result
------

::

    FAIL  ir           1 of 2 items passed, 909 s
            fail drop/VDD: 2.1827 % (at most 2), 15.3 mV at clkbuf_leaf_3_clock_sram_0 (32.292, 292.41)
    figures: power_mw=131.99

VSS passes at 1.95%. The flow's estimate gave the same 15.3 mV at the same buffer. The layout
routes with no overflow, in the crossbar region too, and no router violation. Setup is +12.5 ps
and hold +8.5 ps in the flow's report, which did not change with the grid. Routing cost on M3
to M7 was not measured beyond the overflow. The remaining 1.3 mV over the limit is spread over
the rails, the stacks, M8 and M9 at the top of the channel; the stronger grid of the last row is
the next step. No whole sign-off was run on this layout.

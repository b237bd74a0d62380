Runs 10 to 12: stronger grid and stacks at rail ends
====================================================

Flow runs 10, 11 and 12 on RTL ab209d5, each with ``make gds`` at 8 threads from the same
synthesis. Run 10 was judged by ``signoff run --only grid,power,ir`` on its routed layout, runs 11
and 12 by the flow's estimate (``make grid-report``) with the instance power of that check.

Run 10: the stronger mesh
-------------------------

Run 10 took the variant that the estimate of run 09 ranked best: M9 straps 2.0 um wide, stacks of
four cut columns from the rails to M9, and M8 straps every 2.43 um (one net every nine rows, so
that the nets alternate). The copies of the M8 to M9 via now come from the four-column via when
the grid builder makes no two-column one, so each crossing keeps three rows of eight cuts.

::

    PASS  grid         7 of 7 items passed, 547 s
    PASS  power        4 of 4 items passed, 797 s
    OPEN  ir           1 of 2 items passed, 1190 s
            fail drop/VDD: 2.4047 % (at most 2), 16.8 mV at clkbuf_4_1__f_clock_sram_0 (245.97, 2.43)
    figures: power_mw=131.35

The mesh was stronger, yet the worst node got worse, and it moved from the top of the channel
between the column-list SRAMs to the south edge under the sixth symbol bank. The estimate showed
why. Along the VDD rail at y = 2.43 um the drop is 4 mV up to the last stack at x = 240.2 um and
then rises to 15.9 mV at the rail's end at x = 246.5 um, where a BUFx12 of the SRAM clock tree
sits. The rails are 18 nm wide, so 6 um of rail fed from one side carries that buffer's current
with about 9 mV of drop. The other hot spot of the estimate was also a rail end, in the channel
between the column-list SRAMs. The worst node of run 09 (a clock buffer on the top row) was the
same kind of fault, so a stronger mesh alone moves the worst node and doesn't remove it.

Runs 11 and 12: stacks at rail ends
-----------------------------------

``flow/pdn.tcl`` now copies a rail stack, without its cut to M9, to every rail end that lies more
than 2 um (``END_STACK_DISTANCE``) from the last stack of its net, so that the end is joined to
the M8 rail above it. Run 11 copied only the vias, and the router reported 8,934 "Rect Only"
markers on M6, because the grid builder adds M5 and M6 patches that make each layer of a stack a
rectangle. The copy now takes those patches too, and run 11 then routed with no marker.

In run 11, 1,264 of the rail ends had no M8 of their net above them. A rail beside an M8 strap of
the other net got no M8 copy, since a 0.2 um copy would break the spacing. Run 12 draws these
rails at the width that the spacing allows, down to the 0.08 um minimum, and only 537 rails are
left out. Every rail end that needs a stack then gets one (5,731 stacks).

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - VDD worst (mV)
     - VSS worst (mV)
     - Router markers
     - Setup, hold (ps)
   * - 09
     - 1.6 um M9, two-column stacks, M8 straps every 2.97 um
     - 15.3 (sign-off)
     - 13.6 (sign-off)
     - 0
     - +12.5, +8.5
   * - 10
     - 2.0 um M9, four-column stacks, M8 straps every 2.43 um
     - 16.8 (sign-off), 17.4 (estimate)
     - 11.8 (estimate)
     - 0
     - +4.7, +9.2
   * - 11
     - as 10, with stacks at rail ends, patches copied
     - not estimated
     - not estimated
     - 0 (8,934 without the patches)
     - +8.1, +9.9
   * - 12
     - as 11, with narrow M8 rails beside straps
     - 9.6 (estimate)
     - 12.2 (estimate)
     - 0
     - +17.1, +9.4

The estimates of runs 10 and 12 use the instance power of run 10's power check, 131.35 mW. On
run 09 the estimate and the sign-off's ir check agreed to 0.1 mV, and on run 10 to 0.6 mV.

Routing cost
------------

Every run routed with no overflow in global route, in the crossbar region too, and no router
marker after the ECO. The extra stacks stand at rail ends, which lie at macro halos and the core
edge, away from the band. Run 12 has 89,555 cells and a utilization of 57.3%, setup slack +17.1 ps
at SS and hold slack +9.4 ps at FF in the flow's report. Its clock tree (flow's clock report
after the tree, placement parasitics) has 365.1 ps of insertion and 18.8 ps of skew at SS, and
260.5 ps and 24.2 ps at FF. The SLVT share is 2.0%. Track use on M3 to M7 was not measured apart
from the overflow.

Not checked
-----------

Runs 11 and 12 had no sign-off ir check of their own. The whole sign-off from a clean build on
this grid is the judge, and its record gives its figures.

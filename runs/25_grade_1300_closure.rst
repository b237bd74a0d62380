Run 25: grade 1300 closed at 769 ps
===================================

Run 25 takes the failing classes of run 24 through the RTL and the flow, in build folders of their
own at ``THREADS=8``, in five attempts. Each attempt restarted from synthesis, since each changed the RTL or an
early stage, and was judged at placement and global route before anything was routed in detail.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Placement, global route (ps)
     - Result
   * - a
     - The tuple generator's degree encoded from the thermometer of its 29 compares, and its
       Horner step fed by a product multiplied a cycle ahead; the control's parameter sums held
       a check step before their compares; timing repair allowed to swap SLVT logic cells onto
       critical paths
     - -55.1, -85.3
     - The tuple generator fell from 146 failing endpoints to 19 (-11.9 ps, in the modulo
       stage) and the control passed. The new placement moved the ingress 220 um from the
       input stream's pins, and ``s_axis_tvalid`` into the ingress word gates became the worst
       class (14 endpoints, -87.0 ps), beside the egress gates (-59.6 ps) and the scan outputs
       (-35.9 ps). 85 endpoints, -1.62 ns.
   * - b
     - Finding S1 at the output stream (pin registers loaded through a hold multiplexer on the
       live ``m_axis_tready`` and left ungated, beats pushed on the registered space of a spare
       entry); the input stream's word gates opened on the registered ``s_axis_tready`` with
       ``s_axis_tvalid`` selecting a hold; each clock chain ended on the flop nearest its
       ``scan_out`` port
     - +12.4, +18.2
     - No failing endpoint at global route. Routed and filled: +4.2 ps setup, -7.7 ps hold at
       FF. After the timing ECO: +5.9 and +9.1 ps. SLVT 7.9% of cells.
   * - c
     - Slew repaired on the routed wires in the ECO, with 10% in hand and the scan enable's
       tree included
     - as b
     - Sign-off's electrical check of attempt b had found seven pins over the 320 ps slew limit,
       the test enables of the four odd bank gates (up to 364.5 ps) and three long chain hops.
       The ECO buffered 13 nets, and setup and hold stayed +5.9 and +9.1 ps.
   * - d
     - Each chain's last flop chosen before the stripes are split, so that the chains stay
       balanced
     - -11.2, +7.3
     - Attempt b took the 15 chain ends from the nearest chains' stripes, which left chain 0
       with 1,136 flops against 1,152, and the floorplan check failed. With the ends chosen first the chains hold 1,150 to
       1,151 flops. Routed and filled: -25.8 ps at the enable of ``u_dense.u_dm0``'s SRAM gate,
       the class that bound release 1.2, and -3.2 ps of hold at FF. After the timing ECO:
       +10.2 ps setup and +9.3 ps hold.
   * - e
     - Scan enable let go from case analysis while the routed ECO repairs slew
     - as d
     - The first whole sign-off of grade 1300 on attempt d failed its electrical check with four
       pins over the slew limit, the test enables of the gates of banks 4 to 7 (up to
       363.3 ps). They hang on one leaf of the scan enable's tree that spans about 100 um. The
       flow's timer gave that held net a constant's slew (255 ps), so the repair of attempt c
       never saw it, while without the case analysis it read 363.6 ps, as sign-off does. With
       the enable let go, the ECO found 17 nets over the limit with its margin and buffered
       them, and no pin is over a slew or load limit. Setup and hold stayed +10.2 and +9.3 ps.
       This is the layout of commit c846c15 that run 26 signs off.

Attempt b met every class that run 24 listed. The worst setup path at sign-off's SS corner in
attempt b was +5.9 ps, and sign-off's hold at FF +9.1 ps. Its power at 769 ps, from sign-off's
power check with the workload run at 0.769 ns, was 81.96 mW (internal 32.72, switching 14.53,
leakage 2.72, SRAMs 47.63 mW), and the workload's energy 5,622.2 nJ over 68,595.05 ns, within
the goal of 5,988.5 nJ. Leakage rose by 0.05 mW over release 1.2's, since repair swapped only
7.9% of the cells to SLVT.

What was not run
----------------

The attempts are judged by the flow's reports and by sign-off's bench, slack, electrical and
power checks alone. The whole sign-offs of both configurations are run 26.

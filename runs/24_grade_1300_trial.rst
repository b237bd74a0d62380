Run 24: release 1.2 placed and routed globally against 769 ps
==============================================================

Run 24 is the trial of speed grade 1300. It builds release 1.2's RTL and flow (commit 9888ee1,
whose RTL is that of ac3b6e9) with the core period set to 769 ps, in a build folder of its own
at ``THREADS=8``, from synthesis through the clock tree to global route (``make groute``). Scan
flops, clock gates, the 5% on-chip variation, the 10% SRAM derate and the uncertainty are all in,
as in the sign-off constraints. The failing endpoints were then listed at global route, with one
path each, by ``scripts/failing_paths.tcl`` and grouped by ``scripts/failing_classes.py``.

Timing by stage
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold SS, FF (ps)
   * - synthesis (estimate)
     - -213.7
     - -51.1
     -
   * - detailed placement
     - -45.1
     - -0.22
     - +40.3, -3.3
   * - clock tree
     - -114.7
     - -2.89
     - +17.4, +6.3
   * - global route
     - -79.8
     - -3.24
     - +30.5, +10.6

Synthesis reported that it missed 769 ps by 37 ps on its own layout estimate (FLOW-040), and
that the latest path ran from the core reset synchronizer to ``m_axis_tvalid``. That path met
timing after layout repair. Placed timing was 5.9% short of the period, just outside the 5% that
detailed routing waits for. The global route had no overflow, in the die or in the crossbar
region. Bank to engine kept +271.0 ps and engine to bank +136.0 ps, close to the +290 and
+180 ps that the plan expected.

Failing endpoints at global route
---------------------------------

187 endpoints failed, with a total of -3.27 ns. Logic depth counts the cells on the path other
than buffers and inverters. No failing path started at an SRAM output, so the SRAM share of
every class is 0.

.. list-table::
   :header-rows: 1

   * - Unit
     - Class
     - Start, end
     - Endpoints
     - Worst (ps)
     - Total (ps)
     - Depth
     - Cell, wire (ps)
   * - egress
     - port budget
     - ``m_axis_tready``, gate enable
     - 5
     - -80.6
     - -300.9
     - 3
     - 203.8, 27.3
   * - tuple generator
     - logic depth
     - register, register
     - 146
     - -75.2
     - -2,520.4
     - 13
     - 659.7, 2.9
   * - control
     - logic depth
     - register, register
     - 2
     - -48.8
     - -63.6
     - 15
     - 650.4, 2.2
   * - peeling unit
     - logic depth
     - register, SRAM pin
     - 14
     - -39.2
     - -222.4
     - 10
     - 504.8, 10.2
   * - peeling unit
     - logic depth
     - register, gate enable
     - 2
     - -37.7
     - -71.9
     - 8
     - 404.0, 26.1
   * - egress
     - port budget
     - ``m_axis_tready``, register
     - 1
     - -18.0
     - -18.0
     - 4
     - 275.8, 8.8
   * - scan outputs
     - wire
     - register, port
     - 4
     - -11.1
     - -16.2
     - 0
     - 198.2, 33.4
   * - dense eliminator
     - logic depth
     - register, register
     - 10
     - -7.8
     - -44.6
     - 7
     - 596.3, 18.1
   * - ingress
     - logic depth
     - register, register
     - 1
     - -6.6
     - -6.6
     - 16
     - 562.6, 3.2
   * - dense eliminator
     - logic depth
     - register, gate enable
     - 2
     - -2.7
     - -2.8
     - 7
     - 481.6, 18.4

The worst paths of each class::

    egress, m_axis_tready to gate enables
      -80.6  m_axis_tready -> clockgate$_716/ENA (ICGx1, 3 levels, 5 buffers)
      -77.2  m_axis_tready -> clockgate$_715/ENA (ICGx1, 3 levels, 6 buffers)
      -53.7  m_axis_tready -> u_egress.u_data_gate.u_cell/ENA (ICGx4, 3 levels, 4 buffers)
    tuple generator
      -75.2  u_tuple.b_rand[10] -> u_tuple.c_dividend[3] (13 levels)
      -67.3  u_tuple.multiply_digit[3] -> u_tuple.multiply_acc[31] (11 levels)
      -65.9  u_tuple.multiply_digit[2] -> u_tuple.multiply_acc[29] (15 levels)
    control
      -48.8  u_ctrl.cfg[101] -> u_ctrl.check_sum (15 levels)
    peeling unit, SRAM pins and gate enables
      -39.2  u_peel.u_buckets.summary[21][0] -> u_peel.u_bk1.u_macro/addr_in[0] (10 levels)
      -37.7  u_peel.peel_state[3] -> u_peel.u_bi1.u_gate.u_cell/ENA (ICGx8DC, 8 levels)
      -22.8  u_peel.peel_state[3] -> u_peel.u_cr0.u_macro/addr_in[8] (8 levels)
    egress, m_axis_tready to a register
      -18.0  m_axis_tready -> u_egress.m_axis_tvalid/D (4 levels, 6 buffers)
    scan outputs
      -11.1  u_bank6.read_data[184] -> scan_out[9] (6 buffers)
    dense eliminator
      -7.8   u_dense.u_gauss.factor_c[6] -> u_dense.u_gauss.result[154] (7 levels)

The two gates at the top of the list are the gates that synthesis inferred for the output pin
registers (their clocks reach ``u_egress``). With the data gate they are the design review's
finding S1: the live ``m_axis_tready`` reaches clock gate enables, whose clocks arrive about
136 ps ahead of the mean register arrival in this layout.

Reading
-------

Most of the total is the tuple generator, where two paths of 13 to 15 gate levels each take
about 660 ps of cell delay with almost no wire: the degree of RFC 6330 Section 5.3.5.2, computed
as a sum of 29 compares, and one Horner step that multiplies and adds in the same cycle. The
control's parameter check adds three 12-bit sums and compares them in one cycle. These are
register-to-register paths inside one unit, so the RTL can shorten them without a cycle more.
The peeling unit's misses end at SRAM address pins and at the SRAM clock gates' enables, where
the peeling loop's five-cycle bound leaves no cycle to add, and the scan outputs are far from
their flops. Both of those are left to the flow.

The layout of this trial, drawn again from a second build of the same commit at the same thread
count (which gave the same -79.8 ps at global route), has release 1.2's floorplan. The peeling
SRAMs fill the west columns, the dense eliminator's SRAMs and the symbol banks stand in the north
and south rows, and the logic fills the band between them in two clusters, the peeling and dense
logic in the west half and the crossbar, engines and banks' registers in the east half. The
estimated congestion map (RUDY) is highest over the crossbar cluster and in the channel beside
``u_dense.u_dm1``'s column, where the global route found enough tracks and no overflow. The input
stream's pins lie on the west edge, behind the peeling SRAMs, about 220 um from the ingress logic.

What was not run
----------------

Run 24 stops at global route, so it has no routed, extracted or sign-off figures. Its timing is
the flow's own, on global-route wires.

Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete
cases through it, and again later when the resets and the drain were added. Each row gives the
failing case, its severity, the fix, and the test or run that covers it. The status column gives
the final status and the run or test that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - Received source rows are rewritten by elimination. At K' = K = 10 with no loss, the row
       of ESI 0 holds an intermediate symbol after back-substitution and would be sent as
       ESI 0.
     - high
     - Every source sub-symbol is re-encoded from the intermediate symbols through the column
       table.
     - bench ``+test=small`` (k10_noloss), ``+test=workload``, every beat compared
     - passes in run 15, bench ``+test=small`` and ``+test=workload``
   * - R2
     - The HDPC rows' coefficients on the inactive columns were never formed. At K' = 10 with
       one loss every intermediate symbol came out wrong.
     - high
     - The dense eliminator accumulates f x BI[p] for each pivoted column into each HDPC dense
       row, reading BI directly. Its cycles count in the throughput derivation.
     - bench ``+test=small`` (k10_oneloss)
     - passes in run 15, bench ``+test=small``
   * - R3
     - Buckets 0 to 31 wrapped for LDPC rows of degree 32 to 52 (K' from 337 up), so a degree-33
       row sat in the degree-1 bucket and was pivoted on a wrong column.
     - high
     - Bucket 31 holds every degree from 31 on, with the exact degree in the row state. A pick
       from bucket 31 scans exact degrees.
     - bench ``+test=k405`` and ``+test=workload`` (pivot signature and u), assertion on each
       bucket move
     - passes in run 15, bench ``+test=k405`` and ``+test=workload``, no bucket assertion fired
   * - R4
     - The scoreboard saw only issued operations while the queue could reorder, so in a ripple
       of degree-one pivots an operation issued before the queued writer of its source.
     - high
     - A word is busy from the time its writer is queued until its write-back. Terms leave each
       stream in order, and no term passes an older writer of its source or destination.
     - bench ``+test=stalls`` and ``+test=k405`` (ripples, port stalls)
     - passes in run 15, bench ``+test=stalls``, whose stalls reach the dispatcher only through the ports
   * - R5
     - Only the store size capped the received rows, so at K' = 606 with 45% repair more than
       256 rows reached the dense memory and its address wrapped.
     - high
     - The ingress stores at most K + 128 received sub-symbols and drops and counts the rest.
     - bench ``+test=surplus``
     - passes in run 15, bench ``+test=surplus`` (734 stored, 144 dropped)
   * - R6
     - A reset of one domain alone could hang the start and done handshakes, and a START written
       during the core reset had no abort path.
     - high
     - Handshake synchronizers have no reset, each reset crosses as a level, the APB side
       withdraws a start request and reports ABORTED when the core is reset, and acknowledges
       a done request that it finds high after its own reset.
     - bench ``+test=presetn_sweep`` and ``+test=start_in_reset``
     - passes in run 15, bench ``+test=presetn_sweep`` and ``+test=start_in_reset``
   * - R7
     - Port handshake outputs were registered with a synchronous reset, so a transfer completed
       on the first edge after an asynchronous reset assertion.
     - medium
     - ``s_axis_tready``, ``m_axis_tvalid`` and ``pready`` are gated by the asynchronously
       asserted reset after their register. Clock-gate enables are forced on during reset.
     - bench ``+test=reset_edges``, with assertions on every port
     - passes in run 15, bench ``+test=reset_edges``
   * - R8
     - Per-row degree and column XOR in registers cost about 42,000 cells.
     - high
     - The row state lives in CR0. The cell count is reported by unit at synthesis, and
       NUM_ENGINES is set from it.
     - synthesis report, utilization check on the placed design
     - closed, 74,790 cells synthesized at NUM_ENGINES = 2, run 15
   * - R9
     - The west macro column stacked to 292.6 um in a 289 um core.
     - high
     - The west part is rearranged, and the macro placement script checks that every macro fits.
     - macro placement script, floorplan check, early sign-off on the floorplan
     - closed, every macro placed legally, and the floorplan check and sign-off placement pass
       in run 15
   * - R10
     - The grid pitch was derived from the SRAMs' power alone, so a grid sized for 2% read about
       4% with the cells' power.
     - high
     - The pitch is derived from the whole workload power with the band's current density and
       a margin.
     - grid analysis on the floorplan, sign-off IR check at the workload's activity
     - closed, the whole sign-off of run 15 reads 1.28% on VDD and 1.25% on VSS at 131.3 mW
       (runs records 09, 11, 14 and 15)
   * - R11
     - An SRAM clock offset of 40 ps at SS is about 24 ps at FF and leaves about -5 ps of hold at
       each of about 4,000 SRAM inputs.
     - medium
     - The offset is set at FF against the earliest launching register. Remaining hold buffers
       are budgeted in the cell count.
     - clock report of the project's own script at SS and FF, hold buffer count after repair
     - closed, offset 53.7 ps at SS and 29.5 ps at FF as built, with hold met at every corner
       in the whole sign-off of run 17 (+9.35 ps at worst)
   * - R12
     - After a parameter failure or a core reset, the next decode took the old block's input as
       its own: the parser still held block A's sub-symbols up to A's tlast.
     - high
     - A failure found before the input ends drains the input through tlast before DONE. A
       DRAIN command does the same after a core reset.
     - bench ``+test=drain`` and ``+test=failures``
     - passes in run 15, bench ``+test=drain`` and ``+test=failures``
   * - R13
     - A core reset pulse of 1 ns just after a ``pclk`` edge was released before the next
       ``pclk`` edge, so the APB side never saw it and waited for a done that never came.
     - high
     - The core reset sets a synchronizer of the ``pclk`` domain asynchronously, which holds
       the level for two ``pclk`` cycles. The APB side withdraws the start request and reports
       ABORTED from it.
     - bench ``+test=start_in_reset`` (1 ns pulse during a decode)
     - passes in run 15, bench ``+test=start_in_reset``
   * - R14
     - After an APB reset alone, firmware could start block B while block A still ran, and A's
       result was then reported as B's.
     - high
     - The core's busy level is synchronized to the APB side. START is refused while BUSY, and
       a result that arrives without a start since the APB reset is marked ORPHAN.
     - bench ``+test=presetn_sweep`` and ``+test=resets_midtraffic``
     - passes in run 15, bench ``+test=presetn_sweep`` and ``+test=resets_midtraffic``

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

Release 1.1: decode cycle register
----------------------------------

The plan of the CYCLES register and its ECO was reviewed against the requirements and the plan
before the work (E1 to E5), and the specification of the change once more, against the
requirements and the specification alone, once it was written (F1 to F14). Every finding was
accepted.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - E1
     - The window can't be checked exactly from the ports: DONE rises through a two-stage
       synchronizer, a RANK, INACTIVE, LIST or PARAMETER result sends no beat, the model has no
       cycles, and the stop needs 2^32 - 1 cycles.
     - high
     - The interface gives the window's bounds at the ports. The top-level bench checks them on
       every decode of every run, the gate-level runs included, and the control unit's bench
       checks the exact window and the stop with an 8-bit count.
     - every bench run, on RTL and netlists, and the control unit's bench
     - passes in runs 19 and 20
   * - E2
     - New flops appear in the frozen check only under clock tree, logic or netlist, so an
       exception under placement alone matches nothing.
     - high
     - The frozen table keeps the clock tree and excepts the new registers there, and the
       removed cone cells under placement.
     - the frozen check of release 1.1's sign-off
     - passes in runs 19 and 20
   * - E3
     - New sinks can break the 380 ps insertion limit (377.6 ps before). A flop on ``clk`` by
       name hangs ahead of the trunk, one more sink on the latest register's leaf adds about
       2.4 ps, and a new clock gate adds 40 to 90 ps.
     - high
     - Each new register goes to a leaf whose predicted arrival keeps insertion and skew within
       their limits, the stage stops on a predicted miss, and the clock report judges the
       ECO's extraction at SS and FF.
     - the clock report at SS and FF on the ECO's layout
     - passes in runs 19 and 20
   * - E4
     - Repair and legalization move start cells, and repair buffers and rerouted nets don't
       follow from the synthesized difference. The new ``pclk`` flops sit beside release 1.0's
       worst hold path.
     - high
     - Every start cell is locked around every legalization and kept from sizing. Goals:
       no cell moved or resized, cells added and removed from the patch with an allowance for
       repair buffers, rerouted nets bound at twice a trial's.
     - the frozen check's figures against the goals
     - passes in runs 19 and 20
   * - E5
     - A clock gate that synthesis infers for the counter has its test enable tied to 0, and
       the scan swap ran long before, so a chain through the counter would drop bits.
     - medium to high
     - New flops are scan flops, every new clock gate's test enable is ``scan_en``, and the
       flops are stitched into balanced chains of their clock, with the chain report.
     - the scan shift simulation through every chain of the ECO's layout
     - passes in runs 19 and 20
   * - F1
     - With any delay on the crossings the lower bound fails: a request that reaches the first
       stage 0.1 ns after a ``clk`` edge is taken 3.14 Tc after it rises.
     - medium
     - The lower bound subtracts D, the two requests' delays to their first stages, which is 0
       in the bench and bounded by the crossing constraints in the layout.
     - every bench run (D = 0)
     - passes in runs 19 and 20
   * - F2
     - A leaf defined as any net reached through buffers admits a branch above a leaf, where
       four new sinks delay the latest register to about 387.6 ps.
     - medium
     - A leaf drives register clock pins and nothing else.
     - the clock report at SS and FF on the ECO's layout
     - passes in runs 19 and 20
   * - F3
     - The prediction leaves out the wire to the new register, the rerouting of the leaf and
       the FF corner, and the latest register has less headroom than one pin's 2.5 ps.
     - medium
     - A leaf's driver lies within 60 um of the new register, margins of 10 ps cover what the
       prediction leaves out, and the clock report after repair judges both corners.
     - the clock report at SS and FF on the ECO's layout
     - passes in runs 19 and 20
   * - F4
     - A loaded leaf moves release 1.0's hold paths (+9.35 ps at FF), and the fix, a buffer
       between two cells of release 1.0, was not allowed.
     - medium
     - Repair may insert buffers on any net, and sizes only new cells.
     - hold at FF in release 1.1's sign-off
     - passes in runs 19 and 20
   * - F5
     - A core reset while the result crosses to the APB side had outcomes that the documents
       gave differently.
     - medium
     - The interface gives both outcomes (the result stands with its count, or ABORTED with
       0) and says that a decode is never reported twice.
     - bench ``+test=reset_edges``, ``+test=resets_midtraffic``
     - passes in runs 19 and 20
   * - F6
     - An APB reset while a START is pending or between DONE and its acknowledge had no stated
       CYCLES.
     - medium
     - CYCLES follows RESULT: it takes a decode's count whenever RESULT takes its result, reads
       0 with ABORTED and after an APB reset.
     - bench ``+test=presetn_sweep``, ``+test=resets_midtraffic``
     - passes in runs 19 and 20
   * - F7
     - A DONE_CLEAR in the cycle in which DONE rises had no stated outcome.
     - low to medium
     - The interface states that DONE stays set and the new result stands.
     - control unit test of release 1.1 (``tests/unit/ctrl``): a DONE_CLEAR whose access phase
       ends one edge before, at, and one edge after the edge at which DONE rises, with the aim
       checked on the APB side's own signals; DONE, RESULT, the registers from 0x040, CYCLES
       and ``irq`` are checked in each. It failed on a copy of the RTL that gives the clear
       precedence (``tests/cases/mutants/clear_precedence.patch``), in the case at the edge
     - passes in the unit test on six seeds, and in run 20
   * - F8
     - The interface left the registers from 0x040 without a value after ABORTED and also gave
       CYCLES 0.
     - low
     - The first statement covers 0x040 to 0x050.
     - document
     - closed
   * - F9
     - Only a START request was said to load the count.
     - low to medium
     - A taken START or DRAIN request loads it.
     - bench ``+test=drain``, the control unit's bench (DRAINED)
     - passes in runs 19 and 20
   * - F10
     - The bound's conditions could not be checked at the ports, and a START in the first
       cycle after a reset had no stated range.
     - medium
     - The conditions are stated in port terms (six ``pclk`` cycles after ``presetn`` rises and
       after the previous DONE), and only the upper bound holds for an earlier START.
     - every bench run, which counts the decodes that it bounds and those that it doesn't
     - passes in runs 19 and 20
   * - F11
     - The bound asked for more than 0xFFFFFFFF once the count stops.
     - low
     - The bound is stated on min(CYCLES, 2^32 - 1).
     - the control unit's bench (stop at 255)
     - passes in runs 19 and 20
   * - F12
     - The comparison of MULADDS / (CYCLES x NUM_ENGINES) with ``peak_share_pct`` mixed a
       fraction and a percentage.
     - low
     - The bench prints 100 times the ratio as ``decode_share_pct``.
     - bench ``+test=workload``
     - passes in runs 19 and 20
   * - F13
     - Taking out and putting back the fill would fail the frozen placement, and added cells
       were not mentioned.
     - low to medium
     - The frozen check counts no fill (seen in the trial of run 18), and new cells may be
       added anywhere.
     - the frozen check of release 1.1's sign-off
     - passes in runs 19 and 20
   * - F14
     - The order of repair, fill, extraction and the clock report was not written, and repair
       could buffer a loaded leaf after the clock report.
     - low
     - Release 1.1's specification gives the stages in order. Repair doesn't buffer clock nets,
       and the clock report runs on the final stage.
     - the clock report on the final stage
     - passes in runs 19 and 20

The second review also found statements that could not be checked as written: the leaf figures
without a derivation, the APB side's register and the crossing's constraint unnamed, the
counter's busy window, the scan groups and chain lengths, the placement of cells that connect
only to new cells, the ECO's goals outside the documents, and the clock trunk's rule given as
both 0.16 and 0.08 um. The specification of release 1.1 (commit c9848f2) states each of them.

Release 1.2: power recovery re-spin
-----------------------------------

The plan of release 1.2, a re-spin from the RTL on release 1.1's outline, pins, macro placement
and supply grid that lowers the workload power, was reviewed before the work (P1 to P5).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - P1
     - The planned levers can't reach the target. Each SRAM view charges 1.345 pJ on every rise
       and every fall of its clock pin, whatever ``ce_in`` is, which is 3.23 mW a macro at
       1.2 GHz and 64.6 mW for the 20, and the specification fixes 32 mW more. Gating
       ``ce_in`` saves about 2 mW, and the cells' other levers are largely spent, with 767 clock
       gates already in place.
     - high
     - One clock gate for each macro, in its wrapper on the SRAM branch, enabled by an access.
       The target is set from the access counts at 105.2 mW, 20% below release 1.1's
       131.48 mW.
     - the power of each SRAM against its clocked and accessed cycles, before and after, the
       clock report's SRAM offset at SS and FF, sign-off slack at the SRAM pins, and
       ``power_mw`` against its goal with ``bench_cycles`` at most 70,167
     - closed: records of runs 21 and 22 (each SRAM's power against its clocked and accessed
       cycles), run 23 (76.79 mW against 105.2 mW, 70,167 cycles, SRAM offset 43.0 and
       29.1 ps, the gates' enables met in sign-off's slack check)
   * - P2
     - A gate for each unit in series with the existing leaf gates adds about 48 ps. With
       insertion at 377.4 ps against the limit of 380 ps, balancing the gated subtrees moves
       every register past 380 ps. Left unbalanced they give about 78 ps of skew, and the SRAM
       clock offset grows to about 100 ps at SS.
     - high
     - No second level of gates. A unit's idle term joins the enables of the existing and
       inferred gates, and a new gate is added only where a group of registers has none.
     - the clock report at SS and FF after clock tree synthesis and on the final layout
       (insertion, skew, SRAM offset and mean arrival against run 20), and sign-off slack in
       both modes
     - closed: no unit gate was added, and the SRAM gates are the only gate on their paths.
       Record of run 22 (clock report after the tree and on the final layout) and run 23
       (377.4 and 273.2 ps, skew 40.5 and 36.6 ps, mean 354.0 and 253.6 ps, slack met in both
       modes)
   * - P3
     - A unit gated while it is idle in its own phase stops the work that it does for other
       units and its own clean-up. The peeling unit's table port serves the dense eliminator
       and the egress, the dense eliminator forwards column-list accesses to DM while peeling
       runs, the tuple generator's port B feeds the egress, and the peeling and dense units
       clear their request registers only on an abort, in their idle states.
     - high
     - Every gate enable includes the requests on the ports that the unit serves, its abort and
       start clean-up, and reset. A register whose enable can't include them stays ungated.
     - bench ``+test=small``, ``+test=k405`` and ``+test=failures`` (a decode after each
       failure), a peeling unit test that ends in INACTIVE with a tuple request pending and
       then decodes again, and the gated cycles of each unit on the workload
     - closed: the SRAM gates' enables are the macros' own enables, which every request on a
       port that a unit serves raises. Bench runs ``small``, ``k405`` and ``failures`` and the
       peeling unit's INACTIVE run (``tests/unit/peel``; no tuple request can be pending at
       INACTIVE, so it holds the last one and an operation, see the testbench notes) pass in
       run 23. ``make activity`` counts each unit's work cycles and each SRAM's gated cycles
       (record of run 21)
   * - P4
     - An equivalence proof of each changed unit against release 1.1 would answer "not equal",
       because the checker compares the SRAM pins and the change alters ``ce_in`` and the SRAM
       clocks. The checker also gave no answer on the peeling unit.
     - medium
     - The RTL of both releases is run in lockstep from reset and compared at the ports, on
       every bench run and on extra seeds. Induction proofs show that a skipped read or a held
       register is never used. The equivalence checker stays for the netlist against the RTL.
     - the lockstep comparison with no difference at the ports, seen to fail once on a changed
       enable, the induction proofs, and ``make equiv``
     - closed: ``make lockstep`` (27 runs, no difference; fails on
       ``tests/cases/mutants/lockstep_enable.patch``), ``make sram-read-proofs`` (three proofs,
       all decided; fails on ``tests/cases/mutants/sram_read_late.patch``) and ``make equiv``, all
       in run 23
   * - P5
     - Releases 1.0 and 1.1, built from their commits, fail the lock check of a sign-off beside
       the new locked bench, because their bench is the one before CYCLES was folded in.
     - medium
     - Stated. Their sign-off record is run 20, and each is rebuilt from its own commit.
     - the README's release table and the release notes
     - closed, stated in both

Release 1.3: speed grade 1300
-----------------------------

The plan of release 1.3, one layout closed at 769 ps and signed off at 769 and 833 ps, was
reviewed before the work (S1 and S2).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - S1
     - A registered ``m_axis_tready`` breaks the stream or keeps the path. The handshake fed the
       enable of the egress data gate, +20.57 ps at 833 ps and about -43 ps at 769 ps. Acting on
       a registered TREADY sends the beat taken at one edge again at the next, and a register
       slice that still loads its pin register on the live TREADY gets an inferred gate, whose
       enable has about 210 ps where a register has 327 ps.
     - high
     - TREADY reaches only ``m_axis_tvalid``, the spare entry's valid flag and the hold
       multiplexers of the pin registers, which synthesis leaves ungated. The egress pushes beats
       on a registered space, and the spare entry holds the beat in flight.
     - sign-off setup on the paths from ``m_axis_tready`` at 769 ps with their endpoint cells,
       the locked bench's back-pressure runs, and a unit test that toggles TREADY every cycle
       and after stalls of one and more cycles and is seen to fail on a copy that acts on a
       registered TREADY
     - closed: ``make port-paths`` on the wires that run 26's sign-off of grade 1300 extracted
       lists 270 endpoints behind ``m_axis_tready``, all of them registers (the pin registers,
       ``m_axis_tvalid`` and the spare entry's valid flag) and none a gate enable. The worst is
       +33.9 ps at ``u_egress.pin_last`` (``SDFHx1_ASAP7_75t_L``). The check fails on release
       1.2's layout at 769 ps, which has five gate enables there. The locked bench, with its
       back-pressure runs, passes in run 26. The egress unit test (``tests/unit/egress``, 26
       runs) passes and fails on ``tests/cases/mutants/egress_registered_ready.patch`` (``make
       unit-mutants``), and ``make register-proofs`` proves the output stage by induction
   * - S2
     - The ordered comparison with release 1.2 fails by construction once a cycle moves. CYCLES
       counts to the last output beat, and the bench's STATUS polls see a different number of
       BUSY reads.
     - medium
     - CYCLES and the STATUS reads before DONE are left out of the ordered comparison. CYCLES is
       checked against release 1.2's count plus the cycles that the change states it adds.
     - the lockstep check, cycle by cycle where the ports keep release 1.2's timing and by
       transfers where they don't, with the CYCLES difference per decode, seen to fail once on a
       stray extra cycle
     - closed: ``make lockstep`` against ac3b6e9 passes 27 runs. The output stream, ``irq`` and
       the reads after DONE are compared by transfers, the other ports in every cycle. The
       egress states no added cycle: 203 decodes whose output never waited read release 1.2's
       CYCLES exactly, and 30 back-pressured decodes read 0 to 975 fewer. The check fails on an
       extra cycle in drained and refused decodes (6 of 27 runs) and on an extra output cycle
       (23 of 27 runs), see the testbench notes

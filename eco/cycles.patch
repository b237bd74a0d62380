diff -ruN a/rtl/rq_decoder.sv b/rtl/rq_decoder.sv
--- a/rtl/rq_decoder.sv
+++ b/rtl/rq_decoder.sv
@@ -122,6 +122,7 @@
   logic [7:0] status_inactive_count;
   logic [31:0] status_muladd_count;
   logic [31:0] status_pivot_signature;
+  logic [31:0] status_cycles;
   logic apb_pready;
 
   rqd_apb_regs #(
@@ -159,7 +160,8 @@
     .status_rx_dropped(status_rx_dropped),
     .status_inactive_count(status_inactive_count),
     .status_muladd_count(status_muladd_count),
-    .status_pivot_signature(status_pivot_signature)
+    .status_pivot_signature(status_pivot_signature),
+    .status_cycles(status_cycles)
   );
 
   // Close the APB port from the reset's assertion until its synchronized release
@@ -190,6 +192,7 @@
     .status_inactive_count(status_inactive_count),
     .status_muladd_count(status_muladd_count),
     .status_pivot_signature(status_pivot_signature),
+    .status_cycles(status_cycles),
     .ingress_done(ingress_done),
     .build_done(build_done),
     .peel_done(peel_done),
diff -ruN a/rtl/rqd_apb_regs.sv b/rtl/rqd_apb_regs.sv
--- a/rtl/rqd_apb_regs.sv
+++ b/rtl/rqd_apb_regs.sv
@@ -35,7 +35,8 @@
   input  logic [15:0] status_rx_dropped,
   input  logic [7:0] status_inactive_count,
   input  logic [31:0] status_muladd_count,
-  input  logic [31:0] status_pivot_signature
+  input  logic [31:0] status_pivot_signature,
+  input  logic [31:0] status_cycles
 );
 
   import rqd_pkg::*;
@@ -52,6 +53,7 @@
   localparam logic [4:0] WORD_INACTIVE = 5'd18;
   localparam logic [4:0] WORD_MULADDS = 5'd19;
   localparam logic [4:0] WORD_PIVOT_SIGNATURE = 5'd20;
+  localparam logic [4:0] WORD_CYCLES = 5'd21;
 
   localparam int PARAMS = 7;
   localparam logic [31:0] ID_VALUE = 32'h5251_4400 | 32'(NUM_ENGINES);
@@ -98,6 +100,7 @@
   logic [7:0] inactive_count;
   logic [31:0] muladd_count;
   logic [31:0] pivot_signature;
+  logic [31:0] cycles;
   logic [15:0] param [PARAMS];
 
   // Handshake state
@@ -191,6 +194,10 @@
           address_known = 1'b1;
           read_value = pivot_signature;
         end
+        WORD_CYCLES: begin
+          address_known = 1'b1;
+          read_value = cycles;
+        end
         default: begin
           if (word >= WORD_PARAM_K && word <= WORD_PARAM_P) begin
             address_known = 1'b1;
@@ -355,6 +362,7 @@
       inactive_count <= 8'd0;
       muladd_count <= 32'd0;
       pivot_signature <= 32'd0;
+      cycles <= 32'd0;
     end
     else begin
       irq_enable <= irq_enable_next;
@@ -378,6 +386,7 @@
         inactive_count <= status_inactive_count;
         muladd_count <= status_muladd_count;
         pivot_signature <= status_pivot_signature;
+        cycles <= status_cycles;
       end
       else if (abort_event) begin
         result <= RESULT_ABORTED;
@@ -386,6 +395,7 @@
         inactive_count <= 8'd0;
         muladd_count <= 32'd0;
         pivot_signature <= 32'd0;
+        cycles <= 32'd0;
       end
     end
   end
diff -ruN a/rtl/rqd_ctrl.sv b/rtl/rqd_ctrl.sv
--- a/rtl/rqd_ctrl.sv
+++ b/rtl/rqd_ctrl.sv
@@ -1,6 +1,8 @@
 // Decode control
 
-module rqd_ctrl (
+module rqd_ctrl #(
+  parameter int CYCLE_WIDTH = 32
+) (
   input  logic clk,
   input  logic reset,
   input  logic apb_reset,
@@ -25,6 +27,7 @@
   output logic [7:0] status_inactive_count,
   output logic [31:0] status_muladd_count,
   output logic [31:0] status_pivot_signature,
+  output logic [CYCLE_WIDTH-1:0] status_cycles,
   input  logic ingress_done,
   input  logic build_done,
   input  logic peel_done,
@@ -117,6 +120,13 @@
   logic build_seen;
   logic unit_seen;
   logic phase_work_done;
+  localparam int LOW_WIDTH = CYCLE_WIDTH / 2;
+  localparam int HIGH_WIDTH = CYCLE_WIDTH - LOW_WIDTH;
+  logic [CYCLE_WIDTH-1:0] cycle_count;
+  logic [LOW_WIDTH-1:0] cycle_low;
+  logic [HIGH_WIDTH-1:0] cycle_high;
+  logic cycle_low_full;
+  logic cycle_high_full;
 
   // Take a request only from an idle core that has seen the request low since either reset.
   // After its own reset the core first waits for the APB side to have seen that reset and let
@@ -421,6 +431,31 @@
     end
   end
 
+  // Count the decode's cycles
+  // The count starts at 1 in the cycle that takes the request, so that the value held when the
+  // done request rises is the number of cycles between the two, and it stops at all ones. The
+  // low half counts every busy cycle, and the high half takes its carry from a register that
+  // flags a low half of all ones a cycle ahead, so that no carry runs through the whole count.
+  // Like the status registers that it feeds, the count has no reset.
+  always_ff @(posedge clk) begin
+    if (accept) begin
+      cycle_low <= LOW_WIDTH'(1);
+      cycle_high <= '0;
+      cycle_low_full <= 1'b0;
+      cycle_high_full <= 1'b0;
+    end
+    else if (core_busy & ~(cycle_low_full & cycle_high_full)) begin
+      cycle_low <= cycle_low + LOW_WIDTH'(1);
+      cycle_low_full <= cycle_low == {{(LOW_WIDTH - 1){1'b1}}, 1'b0};
+      if (cycle_low_full) begin
+        cycle_high <= cycle_high + HIGH_WIDTH'(1);
+        cycle_high_full <= cycle_high == {{(HIGH_WIDTH - 1){1'b1}}, 1'b0};
+      end
+    end
+  end
+
+  assign cycle_count = {cycle_high, cycle_low};
+
   // Hold the result for the APB side from the request to the acknowledge
   always_ff @(posedge clk) begin
     if ((done_step == DONE_WAIT_IDLE) & dispatch_idle) begin
@@ -430,6 +465,7 @@
       status_inactive_count <= inactive_count;
       status_muladd_count <= muladd_count;
       status_pivot_signature <= pivot_signature;
+      status_cycles <= cycle_count;
     end
   end
 
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -8,8 +8,10 @@
 
 Every decode is checked in full. Each output beat is compared with the vector (data, ``tuser``,
 ``tlast`` and ESI order), a stalled output beat must not change or drop, and after DONE the bench
-reads STATUS and the five result registers and compares them with the vector. It reads them again
-after DONE_CLEAR, which must leave RESULT and the result registers as they were. Throughout a run,
+reads STATUS and the five result registers and compares them with the vector. It also reads
+CYCLES and checks it against the window of the decode, as described under Decode cycles below. It
+reads them again after DONE_CLEAR, which must leave RESULT, CYCLES and the result registers as
+they were. Throughout a run,
 a port checker fails the run on any transfer on ``s_axis`` or ``m_axis`` while ``rst_n`` is low,
 on any APB transfer while ``presetn`` is low, on an X on a control output after reset, and on ``irq`` changing away from a ``pclk`` edge. A
 watchdog ends a run that hangs.
@@ -54,7 +56,9 @@
      - The workload block at full input rate with ``m_axis_tready`` high. It prints ``FIGURE
        cycles``, from the cycle after the last input beat to the last output beat, and ``FIGURE
        peak_share_pct``, which is 100 x MULADDS / (NUM_ENGINES x cycles). The goal is 33.34 and a
-       lower share is reported, not failed. ``FIGURE workload_start_ns`` and
+       lower share is reported, not failed. ``FIGURE decode_share_pct`` is 100 x MULADDS /
+       (NUM_ENGINES x CYCLES), the same share over the whole decode as CYCLES counts it, and is
+       reported only. ``FIGURE workload_start_ns`` and
        ``FIGURE workload_end_ns`` bound the activity for power, from the START write to the last
        output beat.
    * - ``small``
@@ -106,7 +110,7 @@
        decode follows each.
    * - ``apb``
      - Reset values, access types and unnamed bits of every register, byte addresses with bits 1:0
-       set, unmapped addresses, refused writes, reads of DONE_CLEAR, IRQ_ENABLE, DONE_CLEAR and
+       set (CYCLES among them), unmapped addresses, refused writes, reads of DONE_CLEAR, IRQ_ENABLE, DONE_CLEAR and
        the ``pclk`` edge at which ``irq`` follows them, CORE_RESET after a 1 ns ``rst_n`` pulse,
        and ``presetn`` alone. Then test mode, with ``scan_en`` low. While ``rst_n`` is held low,
        CORE_RESET must read high and START is refused, in functional and in test mode. After the
@@ -134,6 +138,45 @@
 them unspecified. After DRAINED it expects RX_STORED to read 0 and RX_DROPPED to count the drained
 sub-symbols.
 
+Decode cycles
+-------------
+
+The bench reads CYCLES at the first STATUS read that shows the DONE of a decode, and each run
+prints how many decodes it checked in each of the ways below. A decode is counted from the write
+of START or DRAIN that completes without ``pslverr``. The run fails if such a decode ends the run,
+or is followed by the next one, with no CYCLES read, and a run with no decode at all fails too.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Decode
+     - Check
+   * - ABORTED
+     - CYCLES reads 0
+   * - No reset from the setup phase of its write to DONE, and the write ends 15 ns or more after
+       ``presetn`` rose
+     - CYCLES lies within the bounds of Decoder interface, section Decode cycles
+   * - ``presetn`` or ``rst_n`` during the decode, which includes every ORPHAN result, or the write
+       too soon after ``presetn``
+     - counted only, because the interface gives no bounds for it
+   * - DONE taken away by a reset before the bench read it
+     - CYCLES reads 0 after the reset
+
+W runs from the ``pclk`` edge that ends the write's access phase to the edge at which DONE rises,
+and the bench takes that edge from the ports only, so the check also runs on a netlist. When
+IRQ_ENABLE was last written two edges or more before ``irq`` rose, DONE rose exactly one edge
+before ``irq``. Otherwise the edge is bounded by the STATUS reads around it, from two edges before
+the end of the last read without DONE to the end of the first read with it. The lower bound on
+CYCLES is then taken at the earliest edge and the upper bound at the latest. The bounds are
+Tp + Tc wide, about seven ``clk`` cycles at 0.833 ns, so an error of a few cycles in the count is
+found only by the control unit test in ``tests/unit/ctrl``, which measures the exact count at the
+core with a count narrowed to 8 bits.
+
+CYCLES must also keep its value where the other result registers do: after DONE_CLEAR, across a
+``rst_n`` pulse with no decode, and while the next decode or DRAIN runs. After ``presetn`` it must
+read 0 until the next result. The bench checks that only where the STATUS read after the CYCLES
+read still shows no DONE, and says so in the log when a result arrived first.
+
 Timing of irq
 -------------
 
@@ -160,6 +203,9 @@
 The interface gives no latency for CORE_RESET, so the bench checks the test-mode bypass against
 the functional mode in the same run rather than against a fixed count of cycles.
 
+The bench cannot reach the stop of CYCLES at 0xFFFFFFFF, which takes about 3.58 s of decoding.
+The control unit test covers it with its narrowed count.
+
 Checks against the mutant check
 -------------------------------
 
@@ -187,6 +233,57 @@
      - The ``apb`` run fails: ``s_axis_tready`` is still low 10 ps after the 0.3 ns pulse ends,
        because the synchronizer's cleared stage holds the core reset
 
+Checks of CYCLES on faulty designs
+----------------------------------
+
+Each CYCLES check was seen to fail on a copy of the RTL with the fault below, with the bench and
+the control unit test built on that copy. On each fault the runs ``small``, ``apb``,
+``resets_midtraffic``, ``start_in_reset`` and ``presetn_sweep`` were tried, with ``drain``,
+``reset_edges`` or ``workload`` as a sixth, and two seeds of the unit test. On the unchanged RTL
+all 12 runs and all six seeds of the unit test pass.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Check
+     - Fault
+     - How it failed
+   * - Bounds from W
+     - CYCLES never loaded from the core, so it stays 0
+     - Every bounded decode of the runs tried fails, for example ``CYCLES reads 0, outside 2025.81
+       to below 2032.81 clk cycles`` in ``small``. The ``workload`` run also fails its share.
+   * - Bounds from W
+     - Count that starts 8 high, or is posted 8 low
+     - Every bounded decode fails, for example ``CYCLES reads 2035`` and ``CYCLES reads 2019``
+       against that window
+   * - Exact count at the core (unit test)
+     - Count that starts at 0 on the cycle that takes the request
+     - Every decode fails with a count one low, for example ``CYCLES reads 184, expected 185``.
+       The top-level bounds pass it.
+   * - Stop at all ones (unit test)
+     - Count that wraps
+     - ``window 256 gave CYCLES 0``
+   * - Kept across DONE_CLEAR
+     - CYCLES cleared by DONE_CLEAR
+     - ``CYCLES after DONE_CLEAR`` fails in every run tried and in the unit test
+   * - 0 after ABORTED
+     - CYCLES kept by an abort
+     - ``CYCLES reads 2027 with the result ABORTED`` in ``start_in_reset``, ``reset_edges`` and
+       ``resets_midtraffic``, and ``CYCLES reads 255 after ABORTED`` in the unit test
+   * - 0 after ``presetn``
+     - CYCLES left out of the APB reset
+     - Fails in ``apb``, ``presetn_sweep``, ``reset_edges`` and ``resets_midtraffic``, and in the
+       unit test
+   * - Read-only
+     - Write to CYCLES not refused
+     - ``write of ffffffff to 054: pslverr 0`` in ``apb`` and the unit test's register map
+   * - CYCLES read at every DONE
+     - Bench with the CYCLES read at DONE removed
+     - ``a decode started before CYCLES of the one before was read`` and ``the last decode ended
+       the run with CYCLES not read``
+
+On release 1.0's RTL, which has no CYCLES, each run tried fails with ``read of 054: pslverr set``.
+
 Mutants that no test reaches
 ----------------------------
 
diff -ruN a/tb/rq_decoder_tb.sv b/tb/rq_decoder_tb.sv
--- a/tb/rq_decoder_tb.sv
+++ b/tb/rq_decoder_tb.sv
@@ -47,6 +47,7 @@
   localparam logic [11:0] REG_INACTIVE = 12'h048;
   localparam logic [11:0] REG_MULADDS = 12'h04C;
   localparam logic [11:0] REG_PIVOT_SIGNATURE = 12'h050;
+  localparam logic [11:0] REG_CYCLES = 12'h054;
 
   localparam logic [31:0] CTRL_START = 32'h0000_0001;
   localparam logic [31:0] CTRL_DRAIN = 32'h0000_0002;
@@ -168,6 +169,24 @@
   int    num_engines = 0;
   longint clk_cycle = 0;
 
+  // Decode awaiting its CYCLES read
+  bit      decode_open = 0;
+  bit      decode_in_bounds = 0;
+  longint  decode_start_edge = 0;
+  int      decode_core_resets = 0;
+  int      decode_apb_resets = 0;
+  int      setup_core_resets = 0;
+  int      setup_apb_resets = 0;
+  bit      setup_resets_high = 0;
+  longint  ctrl_write_edge = 0;
+  bit      ctrl_irq_enable = 0;
+  int      decodes_started = 0;
+  int      cycles_bounded_irq = 0;
+  int      cycles_bounded_reads = 0;
+  int      cycles_aborted = 0;
+  int      cycles_unbounded = 0;
+  int      cycles_reset = 0;
+
   // Vectors, two slots
   logic [31:0] vectors [2*VECTOR_WORDS];
   logic [31:0] load_buffer [VECTOR_WORDS];
@@ -176,6 +195,11 @@
   // Error reporting
   task automatic finish_bench();
     int total;
+    $display("%s: CYCLES checked on %0d of %0d decodes", test_name,
+             cycles_bounded_irq + cycles_bounded_reads + cycles_aborted + cycles_unbounded + cycles_reset, decodes_started);
+    $display("%s: CYCLES in bounds %0d at the irq edge and %0d between STATUS reads, %0d ABORTED at 0, %0d not bounded",
+             test_name, cycles_bounded_irq, cycles_bounded_reads, cycles_aborted, cycles_unbounded);
+    $display("%s: CYCLES at 0 on %0d decodes whose result a reset took before it was read", test_name, cycles_reset);
     total = errors + port_violations;
     $display("%s: %0d errors, %0d port violations at %0.3f ns", test_name, errors, port_violations, $realtime);
     if (total == 0) begin
@@ -471,11 +495,39 @@
   // irq after each pclk edge, numbered from 1
   longint pclk_edges = 0;
   bit     irq_after_edge [64];
+  bit     irq_before = 0;
+  longint irq_rise_edge = 0;
 
   always @(posedge pclk) begin
     #0.5;
     pclk_edges++;
     irq_after_edge[pclk_edges % 64] = irq;
+    if (irq === 1'b1 && irq_before !== 1'b1) begin
+      irq_rise_edge = pclk_edges;
+    end
+    irq_before = irq;
+  end
+
+  // Resets seen by the decode windows
+  localparam longint PCLK_PERIOD_PS = 5000;
+  longint  clk_period_ps = 833;
+  int      core_resets = 0;
+  int      apb_resets = 0;
+  realtime presetn_rise_time = 0.0;
+  logic [31:0] cycles_held = '0;
+
+  always @(negedge rst_n) begin
+    core_resets++;
+  end
+
+  // Clear the bench's copy of CYCLES with the registers
+  always @(negedge presetn) begin
+    apb_resets++;
+    cycles_held = '0;
+  end
+
+  always @(posedge presetn) begin
+    presetn_rise_time = $realtime;
   end
 
   // APB master: one process runs the accesses that the tasks below request
@@ -514,6 +566,30 @@
     paddr <= apb_address;
     pwdata <= apb_write ? apb_wdata : $urandom;
     apb_phase = 1;
+    setup_core_resets = core_resets;
+    setup_apb_resets = apb_resets;
+    setup_resets_high = rst_n && presetn;
+  endtask
+
+  // Note each CTRL write, and open a decode on an accepted START or DRAIN. The bounds on CYCLES
+  // cover it only if no reset falls from the write's setup phase on and presetn rose three pclk
+  // cycles or more before the write ends.
+  task automatic note_ctrl_write();
+    ctrl_write_edge = apb_done_edge;
+    ctrl_irq_enable = apb_wdata[8];
+    if (apb_slverr || !(apb_wdata[0] ^ apb_wdata[1])) begin
+      return;
+    end
+    if (decode_open) begin
+      fail("bench: a decode started before CYCLES of the one before was read");
+    end
+    decode_open = 1'b1;
+    decodes_started++;
+    decode_start_edge = apb_done_edge;
+    decode_core_resets = setup_core_resets;
+    decode_apb_resets = setup_apb_resets;
+    decode_in_bounds = setup_resets_high && rst_n && presetn
+                       && $realtime - presetn_rise_time >= 3.0 * real'(PCLK_PERIOD_PS) / 1000.0;
   endtask
 
   always @(posedge pclk) begin
@@ -531,6 +607,9 @@
         apb_rdata_each[apb_beat % 16] = prdata;
         apb_beat++;
         apb_slverr = pslverr;
+        if (apb_ok && apb_write && apb_address[11:2] == REG_CTRL[11:2]) begin
+          note_ctrl_write();
+        end
         apb_repeat--;
         if (apb_ok && apb_repeat > 0) begin
           apb_setup();
@@ -732,6 +811,97 @@
       if ((status & STATUS_BUSY) != 0 && (status & STATUS_DONE) != 0) begin
         fail($sformatf("STATUS %h has BUSY and DONE together", status));
       end
+      if ((status & STATUS_DONE) != 0 && decode_open) begin
+        check_cycles(status);
+      end
+    endtask
+
+    // Read CYCLES at the first DONE of a decode. ABORTED must read 0, a decode that the bounds cover must
+    // lie within them, and any other decode is only counted.
+    static task check_cycles(input logic [31:0] status);
+      logic [31:0] cycles;
+      longint      first_edge;
+      longint      last_edge;
+      longint      low_ps;
+      longint      high_ps;
+      bit          exact;
+      string       how;
+      decode_open = 1'b0;
+      reg_read(REG_CYCLES, cycles);
+      cycles_held = cycles;
+      if (status_result(status) == RESULT_ABORTED) begin
+        cycles_aborted++;
+        if (cycles !== 32'h0) begin
+          fail($sformatf("CYCLES reads %0d with the result ABORTED, expected 0", cycles));
+        end
+        return;
+      end
+      if (!decode_in_bounds || core_resets != decode_core_resets || apb_resets != decode_apb_resets
+          || (status & STATUS_ORPHAN) != 0) begin
+        cycles_unbounded++;
+        step($sformatf("CYCLES %0d, not bounded, as a reset came during the decode or too soon before it", cycles));
+        return;
+      end
+
+      // Bound DONE's edge by the STATUS reads around it. A read that ends up to two edges after DONE rose
+      // may still show it low.
+      first_edge = not_done_read_edge - 2;
+      if (first_edge < decode_start_edge) begin
+        first_edge = decode_start_edge;
+      end
+      last_edge = done_read_edge;
+
+      // Take DONE's edge from irq, one edge later, if IRQ_ENABLE was last written two edges before that
+      exact = ctrl_irq_enable && ctrl_write_edge <= irq_rise_edge - 2 && irq_rise_edge - 1 >= first_edge
+              && irq_rise_edge - 1 <= last_edge;
+      if (exact) begin
+        first_edge = irq_rise_edge - 1;
+        last_edge = first_edge;
+        cycles_bounded_irq++;
+        how = "at the irq edge";
+      end
+      else begin
+        cycles_bounded_reads++;
+        how = "between STATUS reads";
+      end
+
+      // Check W - 4 Tp - 3 Tc <= CYCLES Tc < W - 3 Tp - 2 Tc in picoseconds
+      low_ps = (first_edge - decode_start_edge - 4) * PCLK_PERIOD_PS - 3 * clk_period_ps;
+      high_ps = (last_edge - decode_start_edge - 3) * PCLK_PERIOD_PS - 2 * clk_period_ps;
+      step($sformatf("CYCLES %0d, W %0d to %0d pclk cycles %s", cycles, first_edge - decode_start_edge,
+                     last_edge - decode_start_edge, how));
+      if (longint'(cycles) * clk_period_ps < low_ps || longint'(cycles) * clk_period_ps >= high_ps) begin
+        fail($sformatf("CYCLES reads %0d, outside %0.2f to below %0.2f clk cycles for W of %0d to %0d pclk cycles (%s)",
+                       cycles, real'(low_ps) / real'(clk_period_ps), real'(high_ps) / real'(clk_period_ps),
+                       first_edge - decode_start_edge, last_edge - decode_start_edge, how));
+      end
+    endtask
+
+    // Expect CYCLES at 0 after presetn, unless the STATUS read after it shows that a result arrived
+    static task expect_cycles_reset(input string what);
+      logic [31:0] cycles;
+      logic [31:0] status;
+      reg_read(REG_CYCLES, cycles);
+      read_status(status);
+      if ((status & STATUS_DONE) != 0) begin
+        step($sformatf("%s: CYCLES %0d, read as the result arrived, so not held to 0", what, cycles));
+      end
+      else if (cycles !== 32'h0) begin
+        fail($sformatf("%s: CYCLES reads %0d, expected 0", what, cycles));
+      end
+      else begin
+        step($sformatf("%s: CYCLES 0", what));
+      end
+    endtask
+
+    // Close a decode whose result a reset took before the bench read it
+    static task cycles_lost(input string what);
+      if (!decode_open) begin
+        fail($sformatf("bench: %s with no decode open", what));
+      end
+      decode_open = 1'b0;
+      cycles_reset++;
+      reg_expect(REG_CYCLES, 0, {"CYCLES after ", what});
     endtask
 
     // irq as sampled after a pclk edge; edges older than the history read as X
@@ -828,6 +998,7 @@
     static task check_counters(input int slot, input int result, input string when = "");
       reg_expect(REG_RX_STORED, head(slot, HEAD_STORED), {"RX_STORED", when});
       reg_expect(REG_RX_DROPPED, head(slot, HEAD_DROPPED), {"RX_DROPPED", when});
+      reg_expect(REG_CYCLES, cycles_held, {"CYCLES", when});
       if (result == RESULT_SUCCESS || result == RESULT_RANK) begin
         reg_expect(REG_INACTIVE, head(slot, HEAD_U), {"INACTIVE", when});
         reg_expect(REG_MULADDS, head(slot, HEAD_MULADDS), {"MULADDS", when});
@@ -901,6 +1072,9 @@
       else begin
         check_irq_bounds(write_edge, irq_at(write_edge - 2), 1'b0, "DONE_CLEAR");
       end
+      if ((status_done & STATUS_DONE) != 0) begin
+        reg_expect(REG_CYCLES, cycles_held, "CYCLES after DONE_CLEAR");
+      end
     endtask
 
     // A whole decode of one case; the input may already be on offer
@@ -967,6 +1141,7 @@
       logic [31:0] status;
       longint      cycles;
       longint      share;
+      longint      decode_share;
       realtime     end_time;
       load_case(0, "workload");
       step($sformatf("NUM_ENGINES %0d", num_engines));
@@ -978,6 +1153,13 @@
       end_time = out_last_time;
       check_done(0, status, 1'b1, 1'b0);
       clear_done();
+      if (cycles_held == 0) begin
+        fail("workload: CYCLES reads 0");
+        decode_share = 0;
+      end
+      else begin
+        decode_share = (10000 * longint'(head(0, HEAD_MULADDS))) / (longint'(num_engines) * longint'(cycles_held));
+      end
       cycles = out_last_cycle - in_last_cycle;
       if (cycles <= 0 || out_beats_taken != 2*head(0, HEAD_K)) begin
         fail("workload: no complete output to measure");
@@ -988,6 +1170,7 @@
                      head(0, HEAD_MULADDS), num_engines, cycles));
       $display("FIGURE cycles %0d", cycles);
       $display("FIGURE peak_share_pct %0d.%02d", share / 100, share % 100);
+      $display("FIGURE decode_share_pct %0d.%02d", decode_share / 100, decode_share % 100);
       $display("FIGURE workload_start_ns %0.3f", start_time);
       $display("FIGURE workload_end_ns %0.3f", end_time);
       if (share < 3334) begin
@@ -1121,6 +1304,7 @@
         if (irq !== 1'b0) begin
           fail("irq high after presetn");
         end
+        expect_cycles_reset("presetn pulse");
 
         // Either an orphan result, or a clean state if DONE had risen before the pulse
         read_status(status);
@@ -1151,6 +1335,7 @@
           expect_idle("late DONE after presetn");
           reg_expect(REG_RX_STORED, 0, "RX_STORED after presetn");
           reg_expect(REG_MULADDS, 0, "MULADDS after presetn");
+          cycles_lost("a presetn pulse after DONE");
         end
         if (out_beats_left != 0) begin
           fail($sformatf("%0d output beats missing after presetn", out_beats_left));
@@ -1410,6 +1595,7 @@
         end
       join
       repeat (3) @(posedge pclk);
+      expect_cycles_reset("presetn in a STATUS read");
       wait_done(decode_timeout_cycles(1), status, 1'b1);
       check_done(1, status, 1'b0, 1'b1);
       clear_done();
@@ -1437,6 +1623,7 @@
       reg_expect(REG_PARAM_K, 0, "PARAM_K after both resets");
       reg_expect(REG_RX_STORED, 0, "RX_STORED after both resets");
       reg_expect(REG_CTRL, 0, "CTRL after both resets");
+      cycles_lost("both resets");
       run_case(0, 0, 0, 100, 0, 1'b1);
     endtask
 
@@ -1471,11 +1658,13 @@
     static task test_failures();
       logic [31:0] status;
       int          kept_dropped;
+      logic [31:0] kept_cycles;
       load_case(0, "k10_rank");
       run_case(0, 10, 0, 100, 0, 1'b1);
       load_case(0, "k10_param");
       run_case(0, 30, 0, 100, 0, 1'b1);
       kept_dropped = head(0, HEAD_DROPPED);
+      kept_cycles = cycles_held;
 
       step("refused writes while BUSY, the PARAMETER result kept until the next DONE");
       load_case(0, "k10_oneloss");
@@ -1508,6 +1697,7 @@
       reg_write(REG_CTRL, CTRL_IRQ_ENABLE);
       reg_expect(REG_RX_STORED, 0, "RX_STORED of the PARAMETER result during the next decode");
       reg_expect(REG_RX_DROPPED, kept_dropped, "RX_DROPPED of the PARAMETER result during the next decode");
+      reg_expect(REG_CYCLES, kept_cycles, "CYCLES of the PARAMETER result during the next decode");
       read_status(status);
       if ((status & STATUS_BUSY) == 0) begin
         fail($sformatf("STATUS %h: the slow input should keep the decode BUSY", status));
@@ -1642,6 +1832,7 @@
                        apb_rdata));
       end
       reg_expect(REG_PARAM_K, 0, "PARAM_K after presetn");
+      expect_cycles_reset("presetn during a decode");
       reg_write(REG_CTRL, CTRL_START | CTRL_IRQ_ENABLE, 1'b1);
       reg_expect(REG_CTRL, CTRL_IRQ_ENABLE, "IRQ_ENABLE after a START refused for an orphan");
       wait_done(decode_timeout_cycles(0), status, 1'b1);
@@ -1664,6 +1855,7 @@
         fail($sformatf("first CTRL write after presetn: completed %0b, pslverr %0b", apb_ok, apb_slverr));
       end
       reg_expect(REG_CTRL, CTRL_IRQ_ENABLE, "CTRL after the first write after presetn");
+      expect_cycles_reset("presetn during the output");
       wait_done(decode_timeout_cycles(1), status, 1'b1);
       check_done(1, status, 1'b1, 1'b1);
       clear_done();
@@ -1708,9 +1900,9 @@
     static task test_apb();
       logic [11:0] params [7] = '{REG_PARAM_K, REG_PARAM_KPRIME, REG_PARAM_J, REG_PARAM_S, REG_PARAM_H, REG_PARAM_W,
                                   REG_PARAM_P};
-      logic [11:0] read_only [8] = '{REG_ID, REG_STATUS, REG_RX_STORED, REG_RX_DROPPED, REG_INACTIVE, REG_MULADDS,
-                                     REG_PIVOT_SIGNATURE, REG_ID};
-      logic [11:0] unmapped [12] = '{12'h02C, 12'h030, 12'h038, 12'h03C, 12'h054, 12'h058, 12'h080, 12'h100,
+      logic [11:0] read_only [9] = '{REG_ID, REG_STATUS, REG_RX_STORED, REG_RX_DROPPED, REG_INACTIVE, REG_MULADDS,
+                                     REG_PIVOT_SIGNATURE, REG_CYCLES, REG_ID};
+      logic [11:0] unmapped [12] = '{12'h02C, 12'h030, 12'h038, 12'h03C, 12'h058, 12'h05C, 12'h080, 12'h100,
                                      12'h7FC, 12'h804, 12'h810, 12'hFFC};
       logic [31:0] status;
       logic [31:0] id;
@@ -1730,6 +1922,7 @@
       reg_expect(REG_INACTIVE, 0, "INACTIVE reset value");
       reg_expect(REG_MULADDS, 0, "MULADDS reset value");
       reg_expect(REG_PIVOT_SIGNATURE, 0, "PIVOT_SIGNATURE reset value");
+      reg_expect(REG_CYCLES, 0, "CYCLES reset value");
       reg_expect(REG_DONE_CLEAR, 0, "DONE_CLEAR read");
       if (irq !== 1'b0) begin
         fail("irq high after reset");
@@ -1775,6 +1968,7 @@
       reg_expect(REG_INACTIVE, 0, "INACTIVE after a refused write");
       reg_expect(REG_MULADDS, 0, "MULADDS after a refused write");
       reg_expect(REG_PIVOT_SIGNATURE, 0, "PIVOT_SIGNATURE after a refused write");
+      reg_expect(REG_CYCLES, 0, "CYCLES after a refused write");
 
       step("addresses outside the table");
       foreach (unmapped[i]) begin
@@ -1798,6 +1992,9 @@
       wait_done(decode_timeout_cycles(0), status);
       check_done(0, status, 1'b0, 1'b0);
       reg_expect(REG_DONE_CLEAR, 0, "DONE_CLEAR read with DONE high");
+      reg_expect(REG_CYCLES | 12'h003, cycles_held, "CYCLES read at byte address 0x057");
+      reg_write(REG_CYCLES, 32'h0, 1'b1);
+      reg_expect(REG_CYCLES, cycles_held, "CYCLES after a refused write with DONE high");
       reg_write(REG_CTRL, CTRL_IRQ_ENABLE);
       check_irq_step(apb_done_edge, 1'b0, 1'b1, "IRQ_ENABLE set with DONE high");
       reg_write(REG_CTRL, 0);
@@ -1875,6 +2072,7 @@
       end
       reg_expect(REG_PARAM_K, 0, "PARAM_K after presetn in test mode");
       reg_expect(REG_STATUS, 0, "STATUS after presetn in test mode");
+      reg_expect(REG_CYCLES, 0, "CYCLES after presetn in test mode");
 
       // Pulse rst_n between two clk edges and away from pclk edges while the input port is open. The gating of
       // s_axis_tready must end with the pulse, as it follows the pin in test mode.
@@ -1937,6 +2135,7 @@
       reg_expect(REG_INACTIVE, 0, "INACTIVE after presetn");
       reg_expect(REG_MULADDS, 0, "MULADDS after presetn");
       reg_expect(REG_PIVOT_SIGNATURE, 0, "PIVOT_SIGNATURE after presetn");
+      reg_expect(REG_CYCLES, 0, "CYCLES after presetn");
       run_case(0, 20, 0, 80, 0, 1'b1);
     endtask
 
@@ -2145,6 +2344,7 @@
       pclk_phase_ns = phase_override;
     end
     period_ps = int'(clk_period_ns * 1000.0);
+    clk_period_ps = longint'(period_ps);
     clk_high_ns = (period_ps / 2) / 1000.0;
     clk_low_ns = (period_ps - period_ps / 2) / 1000.0;
     case (test_name)
@@ -2188,6 +2388,14 @@
       default:             fail({"unknown test ", test_name});
     endcase
 
+    // Check that every decode had its CYCLES read
+    if (decodes_started == 0) begin
+      fail("no decode whose CYCLES could be checked");
+    end
+    if (decode_open) begin
+      fail("the last decode ended the run with CYCLES not read");
+    end
+
     repeat (20) @(posedge pclk);
     finish_bench();
   end
diff -ruN a/tests/unit/ctrl/ctrl_tb.sv b/tests/unit/ctrl/ctrl_tb.sv
--- a/tests/unit/ctrl/ctrl_tb.sv
+++ b/tests/unit/ctrl/ctrl_tb.sv
@@ -17,9 +17,14 @@
   localparam logic [11:0] ADDRESS_INACTIVE = 12'h048;
   localparam logic [11:0] ADDRESS_MULADDS = 12'h04C;
   localparam logic [11:0] ADDRESS_PIVOT_SIGNATURE = 12'h050;
+  localparam logic [11:0] ADDRESS_CYCLES = 12'h054;
 
   localparam int CLK_HALF_PS = 417;
 
+  // Narrow cycle count, so that a decode of a few hundred cycles saturates it
+  localparam int CYCLE_WIDTH = 8;
+  localparam logic [31:0] CYCLES_LIMIT = 32'((1 << CYCLE_WIDTH) - 1);
+
   // Clocks and resets
   logic clk = 1'b0;
   logic pclk = 1'b0;
@@ -121,6 +126,7 @@
   logic [7:0] status_inactive_count;
   logic [31:0] status_muladd_count;
   logic [31:0] status_pivot_signature;
+  logic [CYCLE_WIDTH-1:0] status_cycles;
 
   // Units
   logic ingress_done = 1'b0;
@@ -158,6 +164,7 @@
     logic [7:0] inactive_count;
     logic [31:0] muladd_count;
     logic [31:0] pivot_signature;
+    logic [31:0] cycles;
   } status_t;
 
   typedef struct packed {
@@ -205,7 +212,7 @@
     $display("ctrl_tb: crossing delays %0d %0d %0d into the core, %0d %0d %0d %0d into the APB side", delay_start_request, delay_done_acknowledge, delay_param, delay_start_acknowledge, delay_done_request, delay_core_busy, delay_status);
   end
 
-  assign status_now = {status_result, status_rx_stored, status_rx_dropped, status_inactive_count, status_muladd_count, status_pivot_signature};
+  assign status_now = {status_result, status_rx_stored, status_rx_dropped, status_inactive_count, status_muladd_count, status_pivot_signature, 32'(status_cycles)};
   assign param_now = {cfg_drain, cfg_oversize, cfg_k, cfg_k_prime, cfg_j, cfg_s, cfg_h, cfg_w, cfg_p};
 
   always @(start_request) start_request_late <= #(delay_start_request) start_request;
@@ -252,10 +259,13 @@
     .status_rx_dropped(status_late.rx_dropped),
     .status_inactive_count(status_late.inactive_count),
     .status_muladd_count(status_late.muladd_count),
-    .status_pivot_signature(status_late.pivot_signature)
+    .status_pivot_signature(status_late.pivot_signature),
+    .status_cycles(status_late.cycles)
   );
 
-  rqd_ctrl u_ctrl (
+  rqd_ctrl #(
+    .CYCLE_WIDTH(CYCLE_WIDTH)
+  ) u_ctrl (
     .clk(clk),
     .reset(reset),
     .apb_reset(apb_reset_core),
@@ -280,6 +290,7 @@
     .status_inactive_count(status_inactive_count),
     .status_muladd_count(status_muladd_count),
     .status_pivot_signature(status_pivot_signature),
+    .status_cycles(status_cycles),
     .ingress_done(ingress_done),
     .build_done(build_done),
     .peel_done(peel_done),
@@ -314,6 +325,9 @@
 
   // Unit stand-ins: each phase ends after a random time, with an optional failure
   int unit_delay_max = 40;
+  int unit_delay_min = 2;
+  int output_delay_extra = 0;
+  bit dispatch_steady = 1'b0;
   phase_t fail_phase = PHASE_IDLE;
   logic [2:0] fail_result = 3'd0;
   int ingress_timer = 0;
@@ -333,7 +347,7 @@
     backsub_done <= 1'b0;
     output_done <= 1'b0;
     fail_valid <= 1'b0;
-    dispatch_idle <= ($urandom_range(0, 9) != 0);
+    dispatch_idle <= dispatch_steady || ($urandom_range(0, 9) != 0);
     if (reset) begin
       ingress_timer <= 0;
       build_timer <= 0;
@@ -342,8 +356,8 @@
     end
     else begin
       if (init_start | receive_start | drain_start) begin
-        ingress_timer <= $urandom_range(2, unit_delay_max);
-        build_timer <= $urandom_range(2, unit_delay_max);
+        ingress_timer <= $urandom_range(unit_delay_min, unit_delay_max);
+        build_timer <= $urandom_range(unit_delay_min, unit_delay_max);
       end
       else begin
         if (ingress_timer == 1) begin
@@ -360,7 +374,7 @@
         end
       end
       if (peel_start | hdpc_start | dense_start | backsub_start | output_start) begin
-        unit_timer <= $urandom_range(2, unit_delay_max);
+        unit_timer <= $urandom_range(unit_delay_min, unit_delay_max) + (output_start ? output_delay_extra : 0);
       end
       else begin
         if (unit_timer == 1 && !(phase == fail_phase && phase >= PHASE_PEEL)) begin
@@ -460,6 +474,56 @@
     if (u_apb.done && !done_last) done_rises <= done_rises + 1;
   end
 
+  // Measure each decode from the rise of start_acknowledge to the rise of done_request
+  longint clk_edges = 0;
+  longint accept_edge = 0;
+  bit window_open = 1'b0;
+  logic start_acknowledge_last = 1'b0;
+  logic done_request_last = 1'b0;
+  longint window = 0;
+  logic [31:0] cycles_posted = 32'd0;
+  int windows = 0;
+  int windows_saturated = 0;
+
+  always @(posedge clk) begin
+    clk_edges++;
+    if (reset) begin
+      window_open = 1'b0;
+    end
+    else begin
+      if (start_acknowledge && !start_acknowledge_last) begin
+        accept_edge = clk_edges;
+        window_open = 1'b1;
+      end
+      if (done_request && !done_request_last) begin
+        if (!window_open) fail("done_request rose with no request taken");
+        window = clk_edges - accept_edge;
+        cycles_posted = (window > longint'(CYCLES_LIMIT)) ? CYCLES_LIMIT : 32'(window);
+        window_open = 1'b0;
+        windows++;
+        if (window > longint'(CYCLES_LIMIT)) windows_saturated++;
+      end
+    end
+    start_acknowledge_last = start_acknowledge;
+    done_request_last = done_request;
+  end
+
+  // Model CYCLES on the APB side, cleared by presetn and loaded at each rise of DONE
+  logic [31:0] cycles_model = 32'd0;
+  int cycles_model_changes = 0;
+
+  always @(negedge presetn) begin
+    cycles_model = 32'd0;
+    cycles_model_changes++;
+  end
+
+  // Wait a step after DONE rises, so that RESULT of the same edge is read
+  always @(posedge u_apb.done) begin
+    #1;
+    cycles_model = (u_apb.result == RESULT_ABORTED) ? 32'd0 : cycles_posted;
+    cycles_model_changes++;
+  end
+
   // Watch BUSY, START_PENDING and DONE: never all low while the core runs a decode it has taken
   // from this side, once the done handshake of that decode has not begun
   always @(negedge pclk) begin
@@ -540,8 +604,47 @@
   localparam logic [31:0] STATUS_CORE_RESET = 32'h100;
   localparam logic [31:0] STATUS_START_PENDING = 32'h200;
 
+  // Read CYCLES against the model, again if DONE or presetn changed it meanwhile
+  int cycles_reads = 0;
+
+  task automatic expect_cycles(input string what, output logic [31:0] value);
+    int changes;
+    for (int attempt = 0; attempt < 3; attempt++) begin
+      changes = cycles_model_changes;
+      read_register(ADDRESS_CYCLES, value, 1'b0);
+      if (changes == cycles_model_changes) begin
+        cycles_reads++;
+        if (value !== cycles_model) fail($sformatf("%s: CYCLES reads %0d, expected %0d", what, value, cycles_model));
+        return;
+      end
+    end
+    fail($sformatf("%s: CYCLES changed during every read", what));
+  endtask
+
+  // Read CYCLES whenever STATUS shows DONE
+  int cycles_done_checks = 0;
+  int cycles_saturated_checks = 0;
+  int cycles_aborted_checks = 0;
+  logic [31:0] cycles_at_done = 32'd0;
+  bit [7:0] results_checked = 8'd0;
+
   task automatic read_status(output logic [31:0] status);
+    logic [31:0] value;
+    logic [2:0] result;
     read_register(ADDRESS_STATUS, status, 1'b0);
+    if (status & STATUS_DONE) begin
+      result = status[6:4];
+      expect_cycles($sformatf("DONE with RESULT %0d", result), value);
+      cycles_at_done = value;
+      cycles_done_checks++;
+      results_checked[result] = 1'b1;
+      if (result == RESULT_ABORTED) begin
+        cycles_aborted_checks++;
+      end
+      else if (value == CYCLES_LIMIT) begin
+        cycles_saturated_checks++;
+      end
+    end
   endtask
 
   task automatic wait_done(input int limit_cycles, output logic [31:0] status);
@@ -623,9 +726,17 @@
     #1;
     if (irq) fail("irq high a cycle after DONE_CLEAR");
     expect_register(ADDRESS_STATUS, 32'h0, STATUS_DONE | STATUS_ORPHAN);
+    expect_cycles_held("DONE_CLEAR");
     fail_phase = PHASE_IDLE;
   endtask
 
+  // Expect the value read at DONE
+  task automatic expect_cycles_held(input string what);
+    logic [31:0] value;
+    expect_cycles({"after ", what}, value);
+    if (value !== cycles_at_done) fail($sformatf("CYCLES reads %0d after %s, %0d at DONE", value, what, cycles_at_done));
+  endtask
+
   task automatic expect_phases(input phase_t expected [$], input string label);
     if (visited.size() != expected.size()) begin
       fail($sformatf("%s: %0d phases visited, expected %0d", label, visited.size(), expected.size()));
@@ -654,6 +765,9 @@
     int started;
     int orphan_cases;
     int refused_cases;
+    int unit_times [4] = '{2, 5, 12, 20};
+    int targets [3] = '{254, 255, 256};
+    longint base_window;
 
     k10 = '{k: 10, k_prime: 10, j: 254, s: 7, h: 10, w: 17, p: 10};
     k8 = '{k: 8, k_prime: 10, j: 254, s: 7, h: 10, w: 17, p: 10};
@@ -669,13 +783,15 @@
     $display("ctrl_tb: register map");
     expect_register(ADDRESS_ID, 32'h5251_4404, 32'hFFFF_FFFF);
     read_register(12'h02C, data, 1'b1);
-    read_register(12'h054, data, 1'b1);
+    read_register(12'h058, data, 1'b1);
     read_register(12'h800, data, 1'b1);
     write_register(12'h030, 32'h1, 1'b1);
     write_register(ADDRESS_ID, 32'h1, 1'b1);
     write_register(ADDRESS_STATUS, 32'h1, 1'b1);
     write_register(ADDRESS_RX_STORED, 32'h1, 1'b1);
     write_register(ADDRESS_PIVOT_SIGNATURE, 32'h1, 1'b1);
+    write_register(ADDRESS_CYCLES, 32'h1, 1'b1);
+    expect_register(ADDRESS_CYCLES, 32'h0, 32'hFFFF_FFFF);
     expect_register(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF);
     expect_register(ADDRESS_CTRL, 32'h0, 32'hFFFF_FFFF);
     write_register(ADDRESS_CTRL, 32'hFFFF_FF0C, 1'b0);
@@ -761,6 +877,88 @@
     expect_register(ADDRESS_RX_DROPPED, 32'(rx_dropped), 32'hFFFF_FFFF);
     expect_register(ADDRESS_RX_STORED, 32'(rx_stored), 32'hFFFF_FFFF);
     write_register(ADDRESS_DONE_CLEAR, 32'h1, 1'b0);
+    expect_cycles_held("DONE_CLEAR of a DRAIN");
+
+    $display("ctrl_tb: decode cycles with fixed unit times");
+    dispatch_steady = 1'b1;
+    write_parameters(k10, 1'b0);
+    foreach (unit_times[i]) begin
+      unit_delay_min = unit_times[i];
+      unit_delay_max = unit_times[i];
+      run_decode(k10, RESULT_SUCCESS, PHASE_IDLE, 3'd0, 60 + i);
+      $display("ctrl_tb: SUCCESS with unit time %0d: window %0d, CYCLES %0d", unit_times[i], window, cycles_at_done);
+    end
+    unit_delay_min = 6;
+    unit_delay_max = 6;
+    run_decode(k10, RESULT_LIST, PHASE_RECEIVE, RESULT_LIST, 64);
+    $display("ctrl_tb: LIST: window %0d, CYCLES %0d", window, cycles_at_done);
+    run_decode(k10, RESULT_INACTIVE, PHASE_PEEL, RESULT_INACTIVE, 65);
+    $display("ctrl_tb: INACTIVE: window %0d, CYCLES %0d", window, cycles_at_done);
+    run_decode(k10, RESULT_RANK, PHASE_DENSE, RESULT_RANK, 66);
+    $display("ctrl_tb: RANK: window %0d, CYCLES %0d", window, cycles_at_done);
+    bad = k10;
+    bad.w = 18;
+    write_parameters(bad, 1'b0);
+    run_decode(bad, RESULT_PARAMETER, PHASE_IDLE, 3'd0, 67);
+    $display("ctrl_tb: PARAMETER: window %0d, CYCLES %0d", window, cycles_at_done);
+    write_parameters(k10, 1'b0);
+    write_register(ADDRESS_CTRL, 32'h102, 1'b0);
+    wait_done(2000, status);
+    if (result_field(status) != RESULT_DRAINED) fail("DRAIN did not end with DRAINED");
+    write_register(ADDRESS_DONE_CLEAR, 32'h1, 1'b0);
+    expect_cycles_held("DONE_CLEAR of a DRAIN");
+    $display("ctrl_tb: DRAINED: window %0d, CYCLES %0d", window, cycles_at_done);
+
+    // Lengthen the output to set windows of 254 to 256 cycles around the limit
+    output_delay_extra = 0;
+    run_decode(k10, RESULT_SUCCESS, PHASE_IDLE, 3'd0, 68);
+    base_window = window;
+    foreach (targets[i]) begin
+      output_delay_extra = targets[i] - int'(base_window);
+      for (int attempt = 0; attempt < 4; attempt++) begin
+        run_decode(k10, RESULT_SUCCESS, PHASE_IDLE, 3'd0, 69);
+        if (window == targets[i]) break;
+        output_delay_extra += targets[i] - int'(window);
+      end
+      if (window != targets[i]) fail($sformatf("no decode of %0d cycles could be set", targets[i]));
+      if (cycles_at_done != ((targets[i] > CYCLES_LIMIT) ? CYCLES_LIMIT : 32'(targets[i]))) fail($sformatf("window %0d gave CYCLES %0d", targets[i], cycles_at_done));
+      $display("ctrl_tb: SUCCESS with window %0d: CYCLES %0d", window, cycles_at_done);
+    end
+    output_delay_extra = 700;
+    run_decode(k10, RESULT_SUCCESS, PHASE_IDLE, 3'd0, 70);
+    if (window <= longint'(CYCLES_LIMIT) || cycles_at_done != CYCLES_LIMIT) fail($sformatf("window %0d gave CYCLES %0d, expected it saturated", window, cycles_at_done));
+    $display("ctrl_tb: SUCCESS with window %0d: CYCLES %0d", window, cycles_at_done);
+
+    // Abort a decode after a saturated one
+    write_register(ADDRESS_CTRL, 32'h101, 1'b0);
+    pclk_cycles(40);
+    rst_n = 1'b0;
+    #($urandom_range(20, 400));
+    rst_n = 1'b1;
+    wait_done(200, status);
+    if (result_field(status) != RESULT_ABORTED) fail($sformatf("core reset gave RESULT %0d", result_field(status)));
+    if (cycles_at_done != 32'd0) fail($sformatf("CYCLES reads %0d after ABORTED", cycles_at_done));
+    write_register(ADDRESS_DONE_CLEAR, 32'h1, 1'b0);
+    expect_cycles_held("DONE_CLEAR of ABORTED");
+    $display("ctrl_tb: ABORTED after a saturated decode: CYCLES %0d", cycles_at_done);
+    output_delay_extra = 0;
+    pclk_cycles(20);
+    run_decode(k10, RESULT_SUCCESS, PHASE_IDLE, 3'd0, 71);
+    $display("ctrl_tb: SUCCESS after the abort: window %0d, CYCLES %0d", window, cycles_at_done);
+
+    // Reset the APB side with a result held
+    #($urandom_range(0, 5000));
+    presetn = 1'b0;
+    #($urandom_range(20, 3000));
+    presetn = 1'b1;
+    pclk_cycles(3);
+    expect_cycles("presetn with a result held", data);
+    if (data != 32'd0) fail($sformatf("CYCLES reads %0d after presetn", data));
+    $display("ctrl_tb: presetn after a decode of CYCLES %0d: CYCLES %0d", cycles_at_done, data);
+    write_parameters(k10, 1'b0);
+    dispatch_steady = 1'b0;
+    unit_delay_min = 2;
+    unit_delay_max = 40;
 
     $display("ctrl_tb: refused accesses during a decode");
     write_parameters(k10, 1'b0);
@@ -844,6 +1042,7 @@
     pclk_cycles(2);
     expect_register(ADDRESS_PARAM_K, 32'd0, 32'hFFFF_FFFF);
     expect_register(ADDRESS_CTRL, 32'd0, 32'hFFFF_FFFF);
+    expect_cycles("presetn during a decode", data);
     read_status(status);
     if (!(status & STATUS_BUSY)) fail("BUSY low while an orphan decode runs");
     write_register(ADDRESS_CTRL, 32'h001, 1'b1);
@@ -870,6 +1069,7 @@
       pclk_cycles(20);
       if (phase != PHASE_IDLE) fail($sformatf("sweep %0d: core still in %s", offset, phase.name()));
       read_status(status);
+      expect_cycles($sformatf("sweep %0d after presetn", offset), data);
       if (done_before && (status & STATUS_DONE)) fail($sformatf("sweep %0d: a reported result was reported again", offset));
       if (!done_before && (status & (STATUS_DONE | STATUS_ORPHAN)) != (STATUS_DONE | STATUS_ORPHAN)) fail($sformatf("sweep %0d: the result was lost, STATUS 0x%03x", offset, status));
       write_register(ADDRESS_DONE_CLEAR, 32'h1, 1'b0);
@@ -947,6 +1147,12 @@
     $display("ctrl_tb: %0d of 24 requests taken before the APB reset, %0d STARTs after it refused", orphan_cases, refused_cases);
 
     if (core_reset_short != 0) fail("CORE_RESET was high for a single pclk cycle");
+    $display("ctrl_tb: CYCLES read at %0d DONEs (%0d saturated, %0d ABORTED) and %0d times more, %0d windows measured, %0d over %0d cycles",
+             cycles_done_checks, cycles_saturated_checks, cycles_aborted_checks, cycles_reads - cycles_done_checks, windows, windows_saturated, CYCLES_LIMIT);
+    if (cycles_saturated_checks == 0) fail("no saturated CYCLES was read");
+    for (int result = 0; result <= 6; result++) begin
+      if (!results_checked[result]) fail($sformatf("CYCLES was not read after RESULT %0d", result));
+    end
     pclk_cycles(4);
     if (errors == 0) begin
       $display("ctrl_tb: PASS (%0d decodes started)", decodes_started);

Decoder interface
=================

``rq_decoder`` decodes one RaptorQ source block at a time (RFC 6330). You write the block's
parameters over APB, set START, and stream the received sub-symbols in. The block solves the
constraint matrix and streams the K source sub-symbols out in ESI order, then reports the result
in STATUS and raises ``irq`` if it is enabled. A sub-symbol is 64 bytes, carried as two 256-bit
beats. This document gives everything that is visible at the ports and registers.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.2 GHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1
     - ``clk``
     - input stream handshake
   * - ``s_axis_tdata``
     - in
     - 256
     - ``clk``
     - sub-symbol beat, byte 0 of the beat in bits 7:0
   * - ``s_axis_tuser``
     - in
     - 24
     - ``clk``
     - ESI of the sub-symbol (read on its first beat)
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last beat of the block's input
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1
     - ``clk``
     - output stream handshake
   * - ``m_axis_tdata``
     - out
     - 256
     - ``clk``
     - recovered source sub-symbol beat
   * - ``m_axis_tuser``
     - out
     - 24
     - ``clk``
     - ESI of the sub-symbol, on both beats
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - second beat of ESI K-1
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - ``pclk``
     - APB control
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``pwdata``, ``prdata``
     - in, out
     - 32
     - ``pclk``
     - APB data
   * - ``pready``, ``pslverr``
     - out
     - 1
     - ``pclk``
     - APB response
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - DONE and IRQ_ENABLE, from a register
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static
     - 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     -
     - scan chains. In functional operation ``scan_out`` shows the last register of each
       chain and has no specified value

Both streams follow AXI4-Stream. A beat moves in a cycle where TVALID and TREADY are both high.
The block never lowers ``m_axis_tvalid`` or changes the beat before it is taken.

The output beat is held in registers at the pins. ``m_axis_tready`` reaches only
``m_axis_tvalid``, a spare entry's valid flag and the hold multiplexers of the pin registers, so
it may arrive as late as its budget at either speed grade. With ``m_axis_tready`` held high,
every beat leaves at the same edge as in release 1.2. While it is low, the block keeps one more
beat in the spare entry and frees a sub-symbol's result buffer as soon as the sub-symbol's second
beat is in the pins or the spare entry. Under back-pressure a decode therefore ends no later than
in release 1.2, and often earlier. After the last beat, ``m_axis_tdata`` and ``m_axis_tuser`` keep
that beat's values, also through a core reset, which clears ``m_axis_tlast``.

Registers
---------

All registers are 32 bits wide. The APB interface inserts no wait states, except in the first
three ``pclk`` cycles after ``presetn`` rises, when an access waits with ``pready`` low and then
completes normally. A read returns the register as it stands at the ``pclk`` edge that ends the
setup phase. An access to an address that is not in the table, or a write that the table
refuses, completes with ``pslverr`` high and changes nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5251440N
     - N = NUM_ENGINES
   * - 0x004
     - CTRL
     - RW
     - 0
     - bit 0 START (write 1), bit 1 DRAIN (write 1), bit 8 IRQ_ENABLE
   * - 0x008
     - STATUS
     - RO
     - 0
     - bit 0 BUSY, bit 1 DONE, bits 6:4 RESULT, bit 7 ORPHAN, bit 8 CORE_RESET,
       bit 9 START_PENDING
   * - 0x00C
     - DONE_CLEAR
     - WO
     -
     - write 1 to bit 0 to clear DONE
   * - 0x010
     - PARAM_K
     - RW
     - 0
     - bits 15:0 K, the source block's symbol count
   * - 0x014
     - PARAM_KPRIME
     - RW
     - 0
     - bits 15:0 K'
   * - 0x018
     - PARAM_J
     - RW
     - 0
     - bits 15:0 J(K')
   * - 0x01C
     - PARAM_S
     - RW
     - 0
     - bits 15:0 S
   * - 0x020
     - PARAM_H
     - RW
     - 0
     - bits 15:0 H
   * - 0x024
     - PARAM_W
     - RW
     - 0
     - bits 15:0 W
   * - 0x028
     - PARAM_P
     - RW
     - 0
     - bits 15:0 P
   * - 0x040
     - RX_STORED
     - RO
     - 0
     - received sub-symbols stored as rows
   * - 0x044
     - RX_DROPPED
     - RO
     - 0
     - received sub-symbols accepted and dropped, stopping at 65,535
   * - 0x048
     - INACTIVE
     - RO
     - 0
     - inactive column count u
   * - 0x04C
     - MULADDS
     - RO
     - 0
     - word multiply-adds of the decode
   * - 0x050
     - PIVOT_SIGNATURE
     - RO
     - 0
     - signature of the pivot order
   * - 0x054
     - CYCLES
     - RO
     - 0
     - core clock cycles of the decode

Bits not named read as 0, and a read of DONE_CLEAR returns 0. CTRL reads back IRQ_ENABLE only.
RESULT and the registers from 0x040 are loaded when a decode's result arrives on the APB side
(DONE rising) and keep their value until the next one, across DONE_CLEAR. ``irq`` is
DONE AND IRQ_ENABLE, taken from a register, so it follows DONE and IRQ_ENABLE one ``pclk``
cycle later. After an ABORTED result the registers from 0x040 to 0x050 hold no specified value. After
DRAINED, RX_STORED reads 0 and RX_DROPPED the drained sub-symbols.

RESULT codes:

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - SUCCESS
     - the block was decoded and its K sub-symbols were sent
   * - 1
     - PARAMETER
     - the parameters failed the check below, and the input was drained through its last beat
   * - 2
     - INACTIVE
     - more than 128 inactive columns were needed
   * - 3
     - RANK
     - the received sub-symbols do not determine the block
   * - 4
     - LIST
     - a column is contained in more than 25 received or padding rows
   * - 5
     - ABORTED
     - the core was reset during the decode
   * - 6
     - DRAINED
     - a DRAIN command ended

Results 2 to 4 are meant for software fallback. No sub-symbol is sent for any result but SUCCESS.

Decoding a block
----------------

Write PARAM_K to PARAM_P from RFC 6330, Section 5.6, Table 2, then write CTRL with START set.
Only the entries of Table 2 are supported. The check does not catch every other set, and the
result, output and counts of one are not specified. STATUS.START_PENDING is high until the core
takes the request, and STATUS.BUSY is high while the core decodes or drains. The parameters are checked first. The decode ends with PARAMETER unless all of
these hold: 1 <= K <= K', S + H + K' <= 1024, 1 <= P <= 128, 2 <= H <= 31, 1 <= S <= 127,
W + P = K' + S + H, and W > S. Every entry of RFC 6330, Table 2 with S + H + K' <= 1024 passes.

After the check the block raises ``s_axis_tready`` and takes the input. Every two beats form one
sub-symbol, whose ESI is the ``s_axis_tuser`` of its first beat. The second beat's TUSER is not
read. The ISI of a sub-symbol is its ESI when the ESI is below K, and ESI + K' - K otherwise.
Sub-symbols are stored as constraint rows in the order they arrive, up to K + 128 of them and up
to 1024 - S - H - (K' - K) of them, whichever is less. Further sub-symbols are taken and dropped,
and so is any sub-symbol whose ISI is 2^23 or more. RX_STORED and RX_DROPPED count them. A
repeated ESI is stored like any other sub-symbol. ``s_axis_tready`` may fall between any two beats
while rows are built, and the order of arrival is the only order that matters.

The input ends with the beat that has ``s_axis_tlast`` high. If that is the first beat of a
sub-symbol, that half sub-symbol is dropped and counted neither as stored nor as dropped.

Once the input has ended, the block decodes and then sends ESI 0 to K-1, two beats each, in ESI
order, with ``m_axis_tlast`` on the second beat of ESI K-1. ``m_axis_tready`` may be held low for
any time. DONE rises with the RESULT only after the last beat has been taken. A failure ends the decode without output. After a
PARAMETER failure the block drains the input: every beat is taken and dropped through the one with
``s_axis_tlast`` high, and each dropped sub-symbol is counted in RX_DROPPED, while RX_STORED reads
0. A LIST failure lets the input complete as usual, with the same RX_STORED and RX_DROPPED as a
successful decode of that input, and ends the decode when the input has ended. Every other failure
is found after the input has ended.

INACTIVE and MULADDS equal the reference model's for the results SUCCESS and RANK, and
PIVOT_SIGNATURE equals the model's for SUCCESS. The signature covers the peeling pivots and then
the dense pivots in inactive-index order. After INACTIVE the register INACTIVE reads 129. After
any other result these registers hold no specified value.

CYCLES gives the length of the decode in ``clk`` cycles, as the next section describes. Release
1.1 added it as an ECO, whose stages are in commit c9848f2. Release 1.0 has no CYCLES, and a read
of 0x054 there completes with ``pslverr``.

When DONE rises, ``irq`` follows if IRQ_ENABLE is set. Write 1 to DONE_CLEAR to clear DONE and
``irq``. A new START is taken only while BUSY, START_PENDING and DONE are all low.

The decoder that the block implements is specified in the specification. Its output, RESULT,
RX_STORED and RX_DROPPED equal the reference model's for every input of a supported parameter set,
except that RX_DROPPED stops at 65,535.

Decode cycles
-------------

CYCLES counts the ``clk`` cycles of a decode. Take the core edge at which the core takes a START
or DRAIN request as a, and the core edge at which it posts the result as d. CYCLES is then
min(d - a, 0xFFFFFFFF), which stops about 3.58 s into a decode at 1.2 GHz. It crosses with RESULT
and the registers from 0x040, so it is loaded when DONE rises and keeps its value across
DONE_CLEAR until the next result. Whenever RESULT takes a decode's result, CYCLES takes that
decode's count, and whenever RESULT reads ABORTED, CYCLES reads 0.

.. list-table::
   :header-rows: 1

   * - Result
     - CYCLES
   * - SUCCESS
     - from the request to the result, with the parameter check, the reception, the decode, the
       output of the last sub-symbol and the wait for the last write-back
   * - PARAMETER
     - from the request to the end of the drain that follows the check
   * - INACTIVE, RANK, LIST
     - from the request to the failure's result, with the whole reception
   * - DRAINED
     - from the request to the end of the drain
   * - ABORTED
     - 0

A reset of ``presetn`` alone clears CYCLES to 0 with the other registers. A decode that runs on
meanwhile holds its result, and when the APB side takes that result after the reset, CYCLES gets
that decode's count. A reset of ``rst_n`` alone aborts the decode, so CYCLES reads 0 with the
result ABORTED. A reset of ``rst_n`` while the result is on its way to the APB side ends in
either of two ways, and which one is free: the result arrives first and stands, with its
CYCLES, or the reset arrives first and the result is ABORTED with CYCLES 0. The core's reset
also withdraws its result, so a decode is never reported twice. A DONE_CLEAR in the cycle in
which DONE rises leaves DONE set, and the new result stands. The core's count has no reset: the
next decode starts it again when its request is taken.

The core edges a and d can't be seen at the ports, because the request and the result cross
through two-stage synchronizers. Take W as the time from the ``pclk`` edge that ends the access
phase of the START (or DRAIN) write to the ``pclk`` edge at which DONE rises, with the ``pclk``
period Tp and the ``clk`` period Tc. DONE itself can be seen at ``irq`` one ``pclk`` cycle
later, when IRQ_ENABLE is set. Take the decodes in which neither reset is asserted from the write
to DONE, and whose write completes at least six ``pclk`` cycles after ``presetn`` rises and at
least six ``pclk`` cycles after the previous DONE rose, by which times the APB side has settled
and the core has closed the previous done handshake. For these the count lies within

.. math::

   W - 4 T_p - 3 T_c - D \le \min(\mathrm{CYCLES}, 2^{32} - 1) \cdot T_c < W - 3 T_p - 2 T_c

The request rises one ``pclk`` cycle after the write, and the core takes it on the third ``clk``
edge after it rises, which is 2 Tc to 3 Tc later. The result is posted 2 Tp to 3 Tp before DONE
rises, through the done request's synchronizer and the APB side's register. D is the sum of the
two requests' delays from their registers to the first stages of their synchronizers, with those
stages' setup times. It is 0 in a simulation without delays, which the testbench checks. In
the layout the constraints bound it to one ``clk`` period for the start request and one ``pclk``
period for the done request.
A synchronizer that resolves late adds one cycle of its own clock to its part, which the bounds
don't cover. For a START written sooner after a reset or a result, the request can wait for the
APB side or the core, and only the upper bound holds.

Draining the input
------------------

Write CTRL with DRAIN set to take and drop the input through the next beat with
``s_axis_tlast`` high. DRAIN is taken under the same conditions as START and ends with DONE and
the result DRAINED, with the dropped sub-symbols in RX_DROPPED. Beats are paired in order
whatever the gaps between them, so a stream that pauses between the two beats of a sub-symbol
counts that sub-symbol once. Use it after a core reset that
interrupted a block, so that the rest of that block's input is not taken as the next block's.

Refused accesses
----------------

.. list-table::
   :header-rows: 1

   * - Access
     - Outcome
   * - read or write of an address not in the register table
     - ``pslverr``, no change
   * - write to ID, STATUS, RX_STORED to CYCLES
     - ``pslverr``, no change
   * - write to PARAM_K to PARAM_P while BUSY or START_PENDING
     - ``pslverr``, the parameters of the running decode stay as they were
   * - write of START or DRAIN while BUSY, START_PENDING, DONE or CORE_RESET is high
     - ``pslverr``, no new request, IRQ_ENABLE still takes the written value
   * - write of START and DRAIN together
     - ``pslverr``, no request

Every write to CTRL, refused or not, loads IRQ_ENABLE from bit 8. A write to CTRL that sets
neither START nor DRAIN only changes IRQ_ENABLE. ORPHAN is set with DONE and cleared by
DONE_CLEAR, and reads 0 while the orphaned decode is still BUSY. Reading STATUS in the
cycle in which DONE rises returns either the old or the new value. Both are consistent: BUSY
falls in the same ``pclk`` cycle as DONE rises.

Resets
------

Each clock domain has its own reset. A reset is asserted asynchronously and released
synchronously to its own clock after two cycles. While ``rst_n`` is low, and until its release
reaches the core, ``s_axis_tready`` and ``m_axis_tvalid`` are low. While ``presetn`` is low, and
until its release reaches the APB side, ``pready`` is low. No transfer can complete on a port
whose logic is in reset.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` alone, no decode running
     - STATUS.CORE_RESET is high for at least two ``pclk`` cycles, registers keep their values. A
       read shows CORE_RESET from the third ``pclk`` edge after ``rst_n`` falls to the fifth after
       it rises, the third in ``test_mode``, counted at the edge that ends the read's setup phase
   * - ``rst_n`` alone during a decode or with START_PENDING
     - the decode is dropped, the start request is withdrawn, DONE rises with ABORTED. The
       store and the streams restart empty. A beat in flight is lost. An ``rst_n`` that falls
       within five ``pclk`` cycles after ``presetn`` rises drops a decode that ``presetn``
       orphaned either with DONE and ABORTED or with no DONE, and which one is free.
   * - ``presetn`` alone
     - every register returns to its reset value and ``irq`` falls. A running decode continues:
       STATUS.BUSY stays high until it ends, then DONE rises with its RESULT and ORPHAN set. A
       START still pending is either withdrawn, and nothing runs, or taken, and the decode runs
       as an orphan with the parameters written before the reset. A result on its way to the APB
       side is either cleared with the registers or arrives after the reset with ORPHAN set, and
       is never reported twice. Which of the two happens is free in both cases
   * - both resets
     - everything returns to its reset value

A core reset pulse of any width is seen by the APB side, because the core reset is asserted
asynchronously into a synchronizer of the ``pclk`` domain and held there for two ``pclk`` cycles
after its release. After a core reset the core takes a new request only once it has seen the old
one withdrawn, so a request that was pending across the reset never starts a decode by itself.
While the APB side knows of a running decode that started before its own reset (ORPHAN), START is
refused, so the result of an old decode is never reported as the result of a new one. A START
written in the ``pclk`` cycle in which CORE_RESET rises is either refused or ends with ABORTED.
It never starts a decode.

After an ABORTED result, the input stream may still hold the rest of the interrupted block.
Write DRAIN before the next START if the source does not restart the stream.

With ``test_mode`` high, the reset synchronizers are bypassed and each reset acts from its pin
at once: a read shows STATUS.CORE_RESET up to the third ``pclk`` edge after ``rst_n`` rises, and
the port gating follows the reset pins directly. Functional operation keeps ``test_mode`` low.

The first access after a reset is served normally. The first beat offered in the first ``clk``
cycle after the core reset is released waits until ``s_axis_tready`` rises, which happens only
after START. The first APB access in the first ``pclk`` cycle after ``presetn`` is released
completes with its normal outcome.

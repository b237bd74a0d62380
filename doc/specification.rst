Decoder specification
=====================

``rq_decoder`` is a RaptorQ inactivation decoder for one decode context of the packet-FEC
offload chip (RFC 6330). It takes the received sub-symbols of one source block, solves the
constraint matrix and returns the K source sub-symbols in ESI order. It is hardened as one flat
ASAP7 macro with 20 SRAMs, clocked at 1.2 GHz, and the chip carries eight copies. What you see at
the ports and registers is given in the interface document. This document specifies the function,
the units and their memories, the cycle budgets, the clocking and resets, the floorplan and the
timing budgets.

The sizing parameter is ``NUM_ENGINES``, the number of 32-lane multiply-add engines. It takes 2
or 4, because an engine pair carries the two 32-byte words of a sub-symbol. It is set to 2, the
setting whose synthesized size comes nearest the planned 84,000 cells:

.. list-table::
   :header-rows: 1

   * - RTL
     - NUM_ENGINES = 4
     - NUM_ENGINES = 2
   * - 03c1577
     - 94,283 cells
     - 73,570 cells
   * - 925b020
     - 96,858 cells
     - 74,271 cells

With two engines there is one engine pair, and every producer uses stream 0 only.

Function
--------

The decoder follows the decoding procedure of RFC 6330, Section 5.4, with fixed choices where the
standard leaves the implementation free. The reference model (``model/decoder.py``) implements
exactly these choices and is the golden reference for every result, including the inactive count,
the pivot order and the operation counts.

Parameters
~~~~~~~~~~

Firmware writes K, K', J(K'), S, H, W and P from RFC 6330, Section 5.6, Table 2. The control
derives L = K' + S + H, B = W - S, and P1, the smallest prime not below P, from a table of the
primes up to 131. The check of the interface document keeps every index inside the store:
S + H + K' <= 1024 rows, P <= 128 inactive columns, S <= 127 and H <= 31 for the fields of the
column table.

Constraint rows
~~~~~~~~~~~~~~~

The matrix rows are the rows of the symbol store, 1024 sub-symbols of 64 bytes.

.. list-table::
   :header-rows: 1

   * - Store rows
     - Content
     - Data at the start
   * - 0 to S-1
     - LDPC rows (RFC 6330, Section 5.3.3.3)
     - zero
   * - S to S+H-1
     - HDPC rows, never pivoted during peeling
     - zero
   * - S+H to S+H+K'-K-1
     - padding rows, LT rows of ISI K to K'-1
     - zero
   * - from S+H+K'-K
     - received sub-symbols in arrival order, as LT rows
     - the sub-symbol

The ISI of a received sub-symbol is its ESI below K and ESI + K' - K from K on. At most K + 128
received sub-symbols are stored, and no more than the store holds. The cap bounds the rows that
reach the dense phase: with N stored and u inactive columns, peeling pivots L - u rows of the
S + H + (K' - K) + N, which leaves N - K + u rows, at most 128 + 128 = 256.

Columns
~~~~~~~

Columns 0 to W-1 are the LT columns and start active. Columns W to L-1 are the P PI columns,
which are inactive from the start with inactive indices 0 to P-1. An LT row of ISI X contains
the columns that ``Enc[]`` of RFC 6330, Section 5.3.5.3 adds for X: d LT columns from b in steps
of a modulo W, and d1 PI columns from b1 in steps of a1 modulo P1, skipping values from P on
(tuple of Section 5.3.5.4). LDPC row i contains each column c < B for which i is one of c mod S,
(c mod S + a) mod S and (c mod S + 2a) mod S, with a = 1 + floor(c / S), then column B + i and
the PI columns W + (i mod P) and W + ((i + 1) mod P). HDPC row h holds the coefficient G[h][c] of MT x GAMMA (RFC 6330, Section 5.3.3.3, with GAMMA
of size K' + S) on the columns c < K' + S, and 1 on column K' + S + h. Column c < K' + S - 1 of
MT has its two ones in rows a_c = Rand(c + 1, 6, H) and b_c = (a_c + Rand(c + 1, 7, H - 1) + 1)
mod H, and its last column holds alpha^h. Because GAMMA is lower triangular with
GAMMA[i][c] = alpha^(i - c), row h of G follows from a walk down the columns with one octet of
state::

    g = alpha^h                           at c = K' + S - 1
    g = alpha x g + MT[h][c]              for c = K' + S - 2 down to 0
    G[h][c] = g

The HDPC matrix is therefore never stored. The column table keeps a_c and b_c, and the dense
eliminator walks the columns from the top down for each HDPC row.

Peeling
~~~~~~~

The degree of a row is the number of active LT columns it contains. Every row but the HDPC rows
takes part. The peeling unit repeats these steps:

1. Pick the unpivoted row of lowest degree at least 1, and among those the lowest row index.
   If there is none, peeling ends.
2. If the row's degree d is above 1, inactivate all of its active columns except the
   lowest-numbered one, in ascending order. Each takes the next inactive index, from P on.
   Every unpivoted row that contains the column has that bit of its binary inactive part
   toggled and its degree lowered by one.
3. Pivot the row's one active column c on the row p. Every other unpivoted row r that contains c
   takes D[r] = D[r] + D[p] and BI[r] = BI[r] + BI[p], and its degree falls by one. The rows are
   processed in ascending order.

When no row of degree 1 or more is left, every LT column that is still active (it then appears
only in HDPC rows) is inactivated in ascending order. The inactive count u is P plus the
inactivated columns. More than 128 ends the decode with result INACTIVE.

A pivoted row contains its pivot column and inactive columns only, and keeps them, because later
pivots remove their columns only from rows that contain them. A column leaves a row only when it
is pivoted or inactivated, so the column lists built from the rows at the start stay complete.

HDPC rows
~~~~~~~~~

After peeling, each HDPC row h is expressed in the inactive columns. For every column c with a
nonzero coefficient f = G[h][c] (or 1 on column K' + S + h):

* c pivoted on row p: the symbol D[S + h] gains f x D[p] and the dense row gains f x BI[p],
* c inactive with index j: the dense row gains f at j, with no symbol operation.

Dense phase
~~~~~~~~~~~

The dense rows are the H HDPC rows (dense rows 0 to H-1) followed by every unpivoted non-HDPC row
in ascending row order, whose dense row is its binary inactive part. Gauss-Jordan elimination in
GF(256) (RFC 6330, Section 5.7) runs over the u inactive columns. For column j the pivot is the
lowest dense row not yet used as a pivot whose coefficient at j is nonzero. If none exists the
decode ends with result RANK, once the row operations of the earlier columns have been issued.
The pivot row is scaled by the inverse of that coefficient, and every other dense row with a
nonzero coefficient g at j takes row + g x pivot row, with the same operation on the symbols.
At the end the pivot row of column j holds the intermediate symbol of inactive column j.

Back-substitution and output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every pivot row p with a nonzero binary inactive part takes
D[p] = D[p] + sum of C_j over the set bits j of BI[p], and then holds the intermediate symbol of
its pivot column. Every column now has a store row that holds its intermediate symbol (the pivot
row, or the dense pivot row of an inactive column), recorded in the column table.

Elimination works in place, so received rows no longer hold their source data. Each source
sub-symbol, ESI 0 to K-1, is therefore re-encoded from the intermediate symbols (RFC 6330,
Section 5.3.5.3) and sent in ESI order.

Failures
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Result
     - Found in
     - Condition
   * - PARAMETER
     - check
     - a parameter check fails
   * - LIST
     - build
     - an LT column is contained in more than 25 LT rows
   * - INACTIVE
     - peeling
     - more than 128 inactive columns
   * - RANK
     - dense phase
     - a column without a pivot

A failure found before the input has ended first drains the input through its last beat, so
that the next block's input starts clean. No output is sent on a failure.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
     - Memories
   * - Control
     - ``rqd_ctrl``
     - parameter check, phase sequence, start and done handshakes, counters
     -
   * - APB registers
     - ``rqd_apb_regs``
     - register map, ``irq``, crossings to the core
     -
   * - Ingress
     - ``rqd_ingress``
     - input stream, zero rows, row assignment, cap, store writes
     -
   * - Tuple generator
     - ``rqd_tuple``
     - Rand, Deg and Tuple, LT and LDPC row enumeration, the column table
     -
   * - Peeling unit
     - ``rqd_peel``
     - row build, row state, degree buckets, pick, inactivation, binary inactive part, table port
     - CR0, CR1, BK0, BK1, BI0 to BI3
   * - Dense eliminator
     - ``rqd_dense``
     - HDPC rows, 128-lane GF(256) row operations, pivot search, inverse, back-substitution
     - DM0 to DM3
   * - Dispatcher
     - ``rqd_dispatch``
     - term queues, ordering, bank pair reservation, write slots
     -
   * - Crossbar
     - ``rqd_xbar``
     - 8 read buses to 2 x NUM_ENGINES operand ports, write-backs to 8 banks
     -
   * - Engines
     - ``rqd_engine``
     - 32-lane GF(256) multiply-add with accumulator
     -
   * - Symbol store
     - ``rqd_bank``
     - request, write and read registers around one bank
     - SB0 to SB7
   * - Egress
     - ``rqd_egress``
     - re-encode chains in ESI order, output stream
     -
   * - Core glue
     - ``rqd_core_glue``
     - phase decode, merged failures, table port gating, operation stream selects
     -

The phases run in order: check, init, receive, peel, HDPC, dense, back-substitution, output.
Each unit signals the end of its phase, and the control starts the next phase only once the
dispatcher is idle, so no symbol operation of one phase meets one of the next.

Memories
--------

All 20 memories are single-port macros without write masks, so every partial update is a
read-modify-write with forwarding of pending writes. Their contents at power-up are undefined,
and every word is written in the decode before it is read.

.. list-table::
   :header-rows: 1

   * - Name
     - Macro
     - Content
   * - CR0
     - ``fakeram7_2048x39``
     - words 0 to 1023: row state {degree 6 bits, XOR of active columns 10, ISI 23}, degree 63
       marks a pivoted row. Words 1024 to 2047: column facts {b_c 5, a_c 5, three LDPC rows 21}
   * - CR1
     - ``fakeram7_2048x39``
     - words 0 to 1023: column state {state 2, value 10}: active, pivoted (value = pivot row),
       inactive (value = index) or resolved (value = store row of C[c]). Words 1024 to 1279:
       store row of each dense row. Words 1664 to 1791: column of each inactive index
   * - BK0, BK1
     - ``fakeram_256x64``
     - degree buckets as row bitmaps of 16 words, even degrees in BK0, odd in BK1, bucket 31
       for every degree from 31 on
   * - BI0 to BI3
     - ``fakeram_256x128``
     - binary inactive part, row r in BI(r mod 4) at address r div 4
   * - DM0 to DM3
     - ``fakeram7_256x256``
     - dense rows of 128 octets, one row across the four at one address. During build and
       peeling, the column lists: column c in DM(c mod 4) at address c div 4, 25 entries of 10
       bits and a count
   * - SB0 to SB7
     - ``fakeram7_256x256``
     - symbol store, word w of row r in bank 2(r mod 4) + w at address r div 4

The column lists hold LT rows only. The LDPC rows of a column are computed from the column facts
in CR0, so the lists need about 4.8 entries for each LT row, 4,600 entries at K' = 913, against
25,600 places. A column with more than 25 LT rows is far out of the degree distribution's range
(the expected count is about 5) and ends the decode with LIST, for software fallback. The lists
sit in the dense memories because these are free until the dense phase, and a list per word
avoids the read-modify-write chains that packed lists in CR would need.

Symbol operations
-----------------

A symbol operation is a chain of terms with one destination::

    result = (add_dst ? D[dst] : 0) + sum of beta x D[src] over the chain's terms

The last term writes the result to D[dst], or sends it to the egress. A plain operation is a chain
of one term. Producers send terms on one stream per engine pair. The peeling unit and the dense
eliminator use stream 0, and back-substitution and output use every stream.

Ordering
~~~~~~~~

Terms leave a stream in order. A term never issues while an older queued or in-flight chain will
write a row that it reads, and the first term of a chain never issues while an older in-flight
chain reads or writes its destination. A word is therefore busy from the time its writer is
queued until that writer's write-back, and no reordering between streams can pass a writer.
Otherwise the issue order is free.

Word pipeline
~~~~~~~~~~~~~

A term moves both words of a sub-symbol, one in each engine of its pair. A word takes nine cycles
from bank request to write-back, with no bank conflict:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 1
     - dispatcher issue into the bank request registers at the bank
   * - 2
     - SRAM read, captured in the bank read register at the pins
   * - 3
     - crossbar into the engine operand register
   * - 4, 5
     - GF(256) multiply by beta, from the eight products beta x alpha^i formed at issue
   * - 6
     - add, result register
   * - 7
     - write-back crossbar into the bank write register
   * - 8
     - SRAM write
   * - 9
     - spare

The banks are used in pairs, 2q and 2q + 1 for the rows with r mod 4 = q, so a term takes one
bank pair for its source, one for its destination when it adds it, and a chain's write takes one
bank pair seven cycles after its last read. The dispatcher reserves the write slot at issue. An
operation whose destination and source share a bank pair reads them in two cycles.

Peeling loop
------------

A degree decrement, its bucket move and the next pick take at most five cycles, SRAM reads
included:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 1, 2
     - read the row's state from CR0
   * - 3
     - read and rewrite the old and new bucket words in BK0 and BK1, update the summary flops
   * - 4
     - find the lowest non-empty bucket and word from the summaries
   * - 5
     - read that word and give the lowest row

The decrements of one pivot's rows stream through these stages one after the other, and the
five-cycle bound holds from the last of them to the next pick. A row that drops to degree one is
picked by the next pick, and its XOR gives its column at once. When bucket 31 is the lowest
non-empty bucket, the pick reads the exact degree of each of its rows, one row a cycle.

Throughput
----------

The sustained workload is the bench run ``+test=workload``. It decodes the block of the largest
K' whose rows fit the store with 5% of the source sub-symbols lost and 5% more sub-symbols
received than K, with ``m_axis_tready`` held high. That is K = K' = 913 (S = 53, H = 10,
W = 929, P = 47): 46 source sub-symbols are lost and N = 959 are received, which fills
S + H + N = 1022 of the 1024 rows. The next entry of the table, K' = 926, would need 1036.

The figure ``peak_share_pct`` is 100 x (word multiply-adds) / (NUM_ENGINES x cycles), counted
from the cycle after the last input beat is accepted to the last output beat. Its goal is at
least 33.34, a third of peak.

The reference model gives the workload's operations and control events:

.. list-table::
   :header-rows: 1

   * - Phase
     - Word multiply-adds
     - Control events
   * - peeling
     - 12,572
     - 920 pivots (9 of degree above one), 6,342 degree decrements
   * - HDPC
     - 18,306
     - 10 rows x 1,019 columns walked, 9,153 terms
   * - dense
     - 11,170
     - 102 dense rows, 56 columns, 5,529 row updates
   * - back-substitution
     - 41,204
     - 920 rows, 20,602 terms
   * - output
     - 12,760
     - 913 tuples, 6,380 terms
   * - total
     - 96,012
     -

Each phase is limited by its control's rate, by the banks or by the engines:

.. list-table::
   :header-rows: 1

   * - Phase
     - Rate that limits it
     - Cycles
   * - peeling
     - 8 cycles a pivot (pick, column list read) and 2 cycles a decrement, streamed
     - 920 x 8 + 6,342 x 2 = 20,044
   * - HDPC
     - one column a cycle for each HDPC row
     - 10 x 1,019 = 10,190
   * - dense
     - a read-modify-write of a dense row every 2 cycles, every row for every column
     - 56 x 102 x 2 + 204 = 11,628
   * - back-substitution
     - one term a cycle on each of the two streams, less one cycle in four lost to bank pair
       conflicts
     - 20,602 / 2 x 4 / 3 = 13,736
   * - output
     - one tuple every 6 cycles, above the 2 x 913 output beats and 6,380 / 2 terms
     - 913 x 6 = 5,478
   * - total
     -
     - 61,076

At NUM_ENGINES = 4 this gives 96,012 / (4 x 61,076) = 39.3%, so the goal holds with a margin of
about 15% on the cycle count. At NUM_ENGINES = 2 back-substitution and output run on one stream,
which adds about 10,300 and 2,700 cycles, and the share is 96,012 / (2 x 74,076) = 64.8%. The
banks allow eight accesses a cycle, and no phase needs more than four: a peeling ADD takes three
bank pair accesses, a chain term one. The rates in the first column are the design targets of
the units.

The bench measures 57,966 cycles and 41.40% at four engines (RTL 925b020) and 70,167 cycles and
68.41% at two engines (run 15, RTL ab209d5).

Capacity
--------

The largest block that fits is the workload's, K' = 913. Its figures against the memories:

.. list-table::
   :header-rows: 1

   * - Table
     - Needed at K' = 913
     - Capacity
   * - constraint rows (S + H + N)
     - 1,022
     - 1,024 store rows, row states in CR0
   * - columns L
     - 1,019
     - 1,024 column words in CR0 and CR1
   * - longest column list
     - 13 LT rows
     - 25 entries
   * - inactive columns u
     - 56
     - 128 bits of BI
   * - dense rows M
     - 102
     - 256 rows of DM
   * - degree buckets
     - 32 x 1,024 bits
     - 2 x 256 words of 64 bits

Clocking and resets
-------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``
     - 0.833 ns, 0.769 ns in speed grade 1300
     - 10 ns
   * - ``pclk``
     - ``pclk``
     - 5 ns
     - 10 ns

One layout serves two speed grades. The specification's grade runs ``clk`` at 1.2 GHz and is
signed off by the configuration ``rq_decoder``, and grade 1300 runs it at 1.3 GHz and is signed off
by ``rq_decoder_1300``. Every other limit is the same in both, and the port budgets stay in ps.
The functional constraints take the core period from ``CORE_PERIOD_PS``, which each
configuration's mode ``func`` sets, and the flow closes the layout at 769 ps. The bounds written
as one core period (the reset inputs, the synchronizer inputs and the configuration registers)
take the grade's period.

The two clocks are asynchronous in mode ``func``. Every crossing is a two-stage synchronizer or
data qualified by one, and is bounded by a maximum delay. Mode ``func`` holds ``test_mode`` and
``scan_en`` at 0 and mode ``shift`` holds both at 1. Chains 0 to 14 hold the ``clk`` registers
and chain 15 the ``pclk`` registers, so no chain mixes clocks.

Each reset is asserted asynchronously and released through a two-stage synchronizer in its own
domain. Control registers take the synchronized reset synchronously, and datapath registers have
none. Every clock-gate enable is forced on while its domain is in reset. In ``test_mode`` the
synchronizer is bypassed by the reset pin. Each reset also reaches the other domain through a
synchronizer of that domain that it asserts asynchronously, so a pulse of any width is seen there
as a level of at least two cycles.

Start and done cross as four-phase request and acknowledge handshakes, whose synchronizers have
no reset. The configuration is held stable from the start request to its acknowledge and the
result from the done request to its acknowledge, so both cross as qualified data. After its own
reset the core waits for the start request to be low before it takes one.

Floorplan
---------

The outline is a 5:4 rectangle at 56% starting utilization, counting the synthesized cells with
their scan flops and the 47,312 um2 of macros. At RTL freeze synthesis gave 11,106 um2 of cells
and 1,256 um2 more for the scan flops, which sets a core of 365.2 by 292.1 um inside a margin of
2.16 um, a die of 369.5 by 296.5 um and a starting utilization of 55.9%. The outline is fixed
from then on.

The west part holds the matrix side: CR0 and CR1 face each other across a 16 um pin channel at
the top, BK0 and BK1 sit below CR0, BI0 below CR1, and BI1 to BI3 form a column
beside them. The tuple generator, the peeling unit and the ingress fill the channels and the strip
along the west edge. A 26 um channel separates the matrix side from the symbol side. The east part
holds the symbol side in a north and a south row of three facing pairs (DM0 and DM1, SB0 and SB1,
SB2 and SB3 north, DM2 and DM3, SB4 and SB5, SB6 and SB7 south), each pair across a 16 um pin
channel. The band between the rows is 123.9 um tall and holds, from west to east, the dense
datapath, the dispatcher, the engines with the crossbar and the egress.

Every SRAM keeps its pin edge vertical (R0, MY, MX or R180), so that its M4 pins stay on tracks,
and the south row is flipped so that the read-data pins, the lower part of the pin edge, face the
band. Each macro has a 1 um halo, and the narrow gaps between macros carry placement blockages.
The macro placement script computes every position from this data flow and checks that the
macros fit the core and overlap nothing.

The input stream is on the west edge, the output stream on the east edge, and APB, status, test
and reset on the south edge, with ``clk`` at its west end. Signals use M1 to M7.

Clock tree
----------

``clk`` enters at the southwest corner. A trunk of three buffers on M6 and M7, drawn at the
layers' least width of 0.032 um with double spacing, runs to a root in the middle
of the band, and the register tree is built from there with a skew bound of 40 ps. The SRAM clock
pins hang on a branch of their own, taken from the far end of the trunk's first segment, so that
the SRAMs are clocked ahead of the registers that launch into them. The offset is set at the FF
corner against the earliest such register, with an aim of 50 ps, so that the SRAMs' 50 ps hold,
8 ps uncertainty and OCV are met with at most one buffer. Insertion delay must be at most 380 ps
and skew among registers at most 60 ps at both corners. The project's clock report measures
insertion, skew and offset at SS and FF.

The 50 ps aim was an estimate of what the SRAM paths need. The requirement is setup and hold
slack at every corner, and the offset is recorded as built. In run 27 (ECO stage, the flow's
extraction) the SRAM clock pins lead the earliest of the 3,841 registers that launch into them by
48.0 ps at SS and 27.3 ps at FF. The hold buffers that the flow adds at the SRAM inputs make up
the rest. The trunk stays at the least width because its spans are loaded by their own
capacitance more than slowed by their resistance: the next width of the layers' table, 0.16 um,
gave 386.4 ps of insertion at SS (record 16), over the limit.

.. list-table::
   :header-rows: 1

   * - Figure (run 27)
     - SS
     - FF
   * - insertion delay, latest register
     - 367.0 ps
     - 259.4 ps
   * - skew among registers
     - 30.9 ps
     - 30.3 ps
   * - SRAM clock pins
     - 250.8 to 271.9 ps
     - 174.9 to 199.3 ps
   * - SRAM offset before the earliest launching register
     - 48.0 ps
     - 27.3 ps

Power
-----

Sign-off measures power on the bench's workload run, at 1.2 GHz and the typical corner, with the
SRAMs' typical-only views, so every power figure is an estimate. Each SRAM view charges 1.345 pJ
on every rise and every fall of the macro's clock pin, whether or not ``ce_in`` is high, 3.23 mW
a macro at 1.2 GHz. The specification adds a fixed 2 mW for each 256x256 macro and 1 mW for each
other one, 32 mW in all. Release 1.1's function, re-spun from the RTL (flow run 21), draws
131.80 mW, which ``make power-breakdown`` groups as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Run 21
     - Share
   * - SRAM SB, 8 symbol banks
     - 43.1 mW
     - 32.7%
   * - SRAM DM, 4 dense memories
     - 21.4 mW
     - 16.2%
   * - SRAM BI, 4 binary inactive memories
     - 17.1 mW
     - 12.9%
   * - registers (clock and data pins)
     - 12.0 mW
     - 9.1%
   * - units' logic and register outputs
     - 9.4 mW
     - 7.1%
   * - clock tree buffers and clock gates
     - 9.2 mW
     - 7.0%
   * - SRAM CR, 2 column lists
     - 8.5 mW
     - 6.5%
   * - SRAM BK, 2 bucket memories
     - 8.5 mW
     - 6.4%
   * - leakage
     - 2.7 mW
     - 2.0%

The workload accesses a column list in 30% of its cycles, a bucket memory in 17%, a symbol bank
in 21%, a dense memory in 14% and a binary inactive memory in 7% (``make activity``). Each SRAM
wrapper therefore gates its macro's clock with its own clock gate, enabled in the cycles that
read or write and forced on in reset, with the test enable from ``scan_en``. Without an edge the
macro's read data holds. The design uses a macro's read data only in the cycle after a read
(``make sram-read-proofs`` proves it by induction for every SRAM), so the gate changes nothing at
the ports, which the lockstep check against commit d32f7ce shows on every bench run. The 20 gates sit on the SRAM branch of the clock tree, beside their macros'
clock pins, and no register gains a second gate level.

Power grid
----------

The grid is sized from the workload power that sign-off measured on the routed layout (power
check of flow run 10), not from an estimate. The block draws 131.4 mW, or 188 mA in each rail at
0.7 V. The SRAMs take 101.2 mW of it: 69.2 mW from their views at the workload's activity and the
specification's 2 mW for each 256x256 macro and 1 mW for each other one. The cells take 30.2 mW,
most of it in the band. A 256x256 SRAM draws about 8 mA over 1,850 um2, 4.4 uA/um2, which is 2.5
times the block's mean of 1.75 uA/um2, so the symbol and dense columns set the grid. The limit is
2% of 0.7 V, 14 mV, on each rail.

The chip's grid lands on the block at one point of each net on the M9 strap nearest each node of
a 50 um grid (see the integration notes), 42 points for each net and 4.5 mA a point on average.
From a feed point the current runs down a fed M9 strap, across the M8 mesh to the straps that
have no feed point, down the stacks to the rails or the SRAMs' M4 pins, and along the rails to the
cells.

.. list-table::
   :header-rows: 1

   * - Part
     - Size
     - Current it carries
   * - M9 straps
     - 2.0 um wide, each net every 8 um, VDD and VSS 4 um apart
     - a fed strap up to 25 um each way from its point. Over an SRAM column a strip 8 um wide
       draws 4.4e-6 x 8 x 25 = 0.9 mA, and the strap drops J x p x L^2 / 8 x R / w =
       4.4e-6 x 8 x 2500 / 8 x 0.4 / 2.0 = 2.2 mV between two points.
   * - M8 straps
     - 0.28 um wide, each net every 4.86 um (nine rows), joined to every M9 strap of the net by
       24 cuts
     - the current from the one fed M9 strap in six of each net to the five between, up to
       24 um sideways. In the rows a strap lies on a rail of its net, and over an SRAM on the
       SRAM's nearest supply pin of the net.
   * - M8 rails
     - a 0.2 um copy of every rail, 0.18 um beside a strap of the other net, and never under
       0.12 um, since M8 wires from 80 to 120 nm wide need 80 nm of spacing
     - the current of one row between the stacks, so that no row hangs off a single stack
   * - rail stacks
     - four cut columns from M2 to M9 under every M9 strap of the net, and from M2 to M8 at every
       rail end more than 2 um past the last stack
     - about 0.1 mA each in the band
   * - SRAM stacks
     - two cut columns from each SRAM's M4 supply pins to every M9 strap of the net that crosses
       them
     - the SRAM's 8 mA, shared by about 30 stacks
   * - M1 and M2 rails
     - 18 nm wide, every row
     - one row's cells for at most 4 um each way to a stack

The rails are the weak part. They are 18 nm wide, so a rail that ends 6 um past its last stack
dropped 9 mV under one clock buffer at its end (flow run 10, 16.8 mV or 2.40% on VDD). Every rail
end more than 2 um past its last stack therefore has a stack of its own up to the M8 rail above
it. At the worst node of run 09 the rails, the stacks, M8 and M9 each took 2 to 4 mV, so no part
has more than a third of the budget.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD worst
     - VSS worst
     - Measured by
   * - run 06: M9 every 12 um, 80 nm M8 straps, one strap in four fed
     - 72.7%
     - 37.4%
     - whole sign-off
   * - run 09: M8/M9 mesh, 1.6 um M9 every 8 um
     - 2.18%
     - 1.95%
     - sign-off's ir check
   * - run 10: 2.0 um M9, four-column stacks, M8 every 4.86 um
     - 2.40%
     - 1.69% (estimate)
     - sign-off's ir check, the flow's estimate
   * - run 12: as run 10, with stacks at rail ends and narrow M8 rails
     - 1.37% (estimate)
     - 1.75% (estimate)
     - the flow's estimate
   * - run 14: as run 12, clean rebuild
     - 1.17% (8.2 mV)
     - 1.15% (8.1 mV)
     - whole sign-off (ir)
   * - commit a682406: 0.28 um M8 straps, no M8 rail under 0.12 um
     - 1.58% (estimate)
     - 1.59% (estimate)
     - the flow's estimate
   * - run 15: as commit a682406, clean rebuild
     - 1.28% (9.0 mV)
     - 1.25% (8.8 mV)
     - whole sign-off (ir)
   * - run 17: as run 15, narrower clock trunk rule (released)
     - 1.28% (9.0 mV)
     - 1.25% (8.8 mV)
     - whole sign-off (ir)

The runs are recorded in the runs table and its records. The whole sign-off of the released layout gives the figure
that counts, in the README.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Input delay
     - Output delay
     - Derivation
   * - Input stream
     - 333 ps
     - 333 ps
     - adjacent parser, 40% of the period outside
   * - Output stream
     - 417 ps
     - 417 ps
     - DMA engine farther off, 50% outside
   * - APB and ``irq``
     - 2.5 ns
     - 2.5 ns
     - half the APB period
   * - Every port in ``shift``
     - 5 ns
     - 5 ns
     - half the shift period

Each budget counts from the mean clock arrival at the registers, with a minimum delay of 0.
Every port is registered next to its pin. Setup uncertainty is 25 ps and hold 8 ps, with 5% OCV
on cells and nets and 10% on the SRAMs, whose only Liberty view is typical. A register-to-register
path therefore has about 770 ps, and a bank read has 240 ps of SRAM delay before its read
register.

Decode cycle register
---------------------

The read-only register CYCLES gives the number of ``clk`` cycles of each decode, and the interface
document specifies its value. Firmware reads it to set the time-out of its software fallback and
to measure the engines' share of peak on silicon. Release 1.1 added it as a functional ECO on
release 1.0's routed database, and the ECO's stages are in commit c9848f2.

The control counts the decode in ``cycle_count``, which is loaded with 1 in the cycle that takes
the start request and counts up while the core is busy, stopping at all ones. Its low half counts
every busy cycle. The high half takes the low half's carry from a register that flags a low half
of all ones one cycle ahead, and a second flag does the same for the high half, so that the stop
needs no wide compare and no carry runs through all 32 bits in one cycle. When the done request
rises, ``u_ctrl.status_cycles`` takes the count with the other status registers. It has no
reset, like them, so a core reset during the done handshake can't clear it beside a SUCCESS
result, and it is held from the done request to its acknowledge. It therefore crosses as
qualified data under the constraints and crossing entries that already cover
``u_ctrl.status_*``: a maximum delay of one ``pclk`` period into the APB side, no hold check, and
the crossing entry of qualified data. The APB side's ``u_apb.cycles`` loads CYCLES from it with
RESULT, and clears it with the other result registers on an abort. The count's width is the
parameter ``CYCLE_WIDTH`` of ``rqd_ctrl``, 32 in the design and 8 in the control unit's bench,
which checks the exact window and the stop. CYCLES takes 98 registers: 32 for the count and its 2
flags, 32 for its status copy and 32 on the APB side.

The bench prints 100 x MULADDS / (CYCLES x NUM_ENGINES) on the workload as
``decode_share_pct``, which is lower than ``peak_share_pct``. The bench's figure counts from
the cycle after the last input beat to the last output beat, while CYCLES also holds the
parameter check, the building of the LDPC and HDPC rows and the whole reception, which the input
stream's rate bounds, and the wait for the last write-back after the last output beat. On the
workload the reception alone takes at least two cycles for each of the 959 received
sub-symbols.

Interface
=========

The TMOB block has three neighbours. The L2 spills speculative lines into it,
commits or aborts a thread's transaction, and takes the committed lines back on
the drain port, all on the west edge. The ring stop sends snoops on the north
edge and gets one response for each. Software reaches the registers over
AXI4-Lite on the south edge, where the scan ports also sit. This document gives
what is seen at those ports, cycle by cycle, first for normal traffic and then
for every case in which two requests meet on one line or one resource.

Conventions
-----------

Cycle *n* is the ``clk`` period that begins at rising edge *n* of ``clk``. A
signal "in cycle *n*" is the value sampled at edge *n* + 1. A transfer happens
in cycle *n* when its valid and ready are both high in cycle *n*.

``aclk`` is ``clk`` divided by two outside the block. Its rising edges fall on
the even ``clk`` edges, so aclk cycle *n* (*n* even) covers clk cycles *n* and
*n* + 1. Paths between the two clocks are timed as synchronous paths, and the
block has no synchronizers.

Every L2 and snoop input goes straight into a flop, except four that pass
shallow logic before their flop or clock-gate enable:

- ``l2_spill_valid``, into the spill handshake,
- ``l2_commit_valid`` and ``l2_commit_thread``, into the commit handshake and
  the commit's thread register,
- ``l2_drain_ready``, into the drain handshake, which also clears the drained
  entry's valid bit.

On the south edge, addresses, data and strobes go straight into flops, and the
valid and ready inputs feed the AXI slave's handshake flops through a few
gates. ``rst_n`` is registered into the core reset flop (``core_reset_q``).

Every output is driven from a flop. The ready outputs (``l2_spill_ready``,
``l2_commit_ready``, ``snoop_req_ready``, ``axi_awready``, ``axi_wready``,
``axi_arready``) and ``l2_drain_valid``, ``snoop_rsp_valid``,
``l2_commit_done``, ``l2_commit_fail`` and ``l2_overflow`` pass one gate with
``core_reset_q``, so they read 0 from the first cycle of a core reset.

A line address (LA) is bits [47:6] of the physical address, 42 bits. A thread
id is one bit. An entry is *e* = {set[6:0], way[1:0]}, from 0 to 511.

Ports
-----

The budget column gives the delay outside the block, in ps, counted from the
mean clock arrival at the port registers. The inside share of each budget is
derived in the plan (doc/plan.rst, "Interfaces and budgets").

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 850 MHz (1,176 ps).
   * - ``aclk``
     - in
     - 1
     -
     -
     - AXI clock, 425 MHz, ``clk`` divided by two, edge-aligned with ``clk``.
   * - ``rst_n``
     - in
     - 1
     - clk
     - in 470
     - Core reset, active low, sampled on ``aclk`` edges (see Resets).
   * - ``axi_aresetn``
     - in
     - 1
     - aclk
     - in 1,176
     - Reset of the AXI handshake state only, active low.

L2 spill, drain and transaction control (west)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``l2_spill_valid``
     - in
     - 1
     - clk
     - in 470
     - A spilled line is offered. The L2 may withdraw or change a spill until
       it is taken.
   * - ``l2_spill_ready``
     - out
     - 1
     - clk
     - out 530
     - The block takes a line in this cycle (see Spill).
   * - ``l2_spill_thread``
     - in
     - 1
     - clk
     - in 470
     - Thread that wrote the line.
   * - ``l2_spill_addr``
     - in
     - 42
     - clk
     - in 470
     - Line address.
   * - ``l2_spill_data``
     - in
     - 512
     - clk
     - in 470
     - Line data. Word *k* is bits [64k+63:64k].
   * - ``l2_spill_ecc``
     - in
     - 64
     - clk
     - in 470
     - Check byte of word *k* in bits [8k+7:8k], stored as received.
   * - ``l2_drain_valid``
     - out
     - 1
     - clk
     - out 530
     - A committed line is offered. The payload holds until it is taken.
   * - ``l2_drain_ready``
     - in
     - 1
     - clk
     - in 470
     - The L2 takes the offered line.
   * - ``l2_drain_thread``
     - out
     - 1
     - clk
     - out 530
     - Thread of the commit.
   * - ``l2_drain_addr``
     - out
     - 42
     - clk
     - out 530
     - Line address, from the corrected tag.
   * - ``l2_drain_last``
     - out
     - 1
     - clk
     - out 530
     - The line is the last one of its commit.
   * - ``l2_drain_data``
     - out
     - 512
     - clk
     - out 530
     - Corrected line data, in the spill layout.
   * - ``l2_drain_ecc``
     - out
     - 64
     - clk
     - out 530
     - Corrected check bytes, in the spill layout.
   * - ``l2_drain_poison``
     - out
     - 1
     - clk
     - out 530
     - A data word of the line was uncorrectable.
   * - ``l2_drain_addr_error``
     - out
     - 1
     - clk
     - out 530
     - The line's tag was uncorrectable, so ``l2_drain_addr`` is not known to
       be the line's address. The L2 must not write the line and reports a
       fatal error.
   * - ``l2_commit_valid``
     - in
     - 1
     - clk
     - in 470
     - Commit request. Once raised, it holds with its thread until taken.
   * - ``l2_commit_ready``
     - out
     - 1
     - clk
     - out 530
     - High when the core is out of reset and no commit is active.
   * - ``l2_commit_thread``
     - in
     - 1
     - clk
     - in 470
     - Thread to commit.
   * - ``l2_abort_valid``
     - in
     - 1
     - clk
     - in 470
     - Abort. It is always taken and has no ready.
   * - ``l2_abort_thread``
     - in
     - 1
     - clk
     - in 470
     - Thread to abort.
   * - ``l2_commit_done``
     - out
     - 1
     - clk
     - out 530
     - One-cycle pulse that ends a commit.
   * - ``l2_commit_fail``
     - out
     - 1
     - clk
     - out 530
     - With ``l2_commit_done``, the commit failed and its lines were discarded.
   * - ``l2_done_thread``
     - out
     - 1
     - clk
     - out 530
     - Thread of the done pulse.
   * - ``l2_overflow``
     - out
     - 2
     - clk
     - out 530
     - Bit *t* is set when a spill of thread *t* was dropped. It is sticky.

Snoop (north)
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``snoop_req_valid``
     - in
     - 1
     - clk
     - in 765
     - Snoop request.
   * - ``snoop_req_ready``
     - out
     - 1
     - clk
     - out 765
     - High whenever the core is out of reset.
   * - ``snoop_req_addr``
     - in
     - 42
     - clk
     - in 765
     - Line address to check.
   * - ``snoop_rsp_valid``
     - out
     - 1
     - clk
     - out 765
     - Response, five cycles after the request was taken. It cannot be held off.
   * - ``snoop_rsp_conflict``
     - out
     - 2
     - clk
     - out 765
     - Bit *t* is set when thread *t* holds the line or may hold it.

AXI4-Lite and scan (south)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI4-Lite ports follow the standard channel names with an ``axi_`` prefix.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1, 1
     - aclk
     - 1,176
     - Write address handshake.
   * - ``axi_awaddr``
     - in
     - 12
     - aclk
     - in 1,176
     - Byte address of the register.
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1, 1
     - aclk
     - 1,176
     - Write data handshake.
   * - ``axi_wdata``, ``axi_wstrb``
     - in
     - 32, 4
     - aclk
     - in 1,176
     - Write data and byte strobes.
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1, 1
     - aclk
     - 1,176
     - Write response handshake.
   * - ``axi_bresp``
     - out
     - 2
     - aclk
     - out 1,176
     - OKAY (2'b00) or SLVERR (2'b10).
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1, 1
     - aclk
     - 1,176
     - Read address handshake.
   * - ``axi_araddr``
     - in
     - 12
     - aclk
     - in 1,176
     - Byte address of the register.
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1, 1
     - aclk
     - 1,176
     - Read data handshake.
   * - ``axi_rdata``, ``axi_rresp``
     - out
     - 32, 2
     - aclk
     - out 1,176
     - Read data and OKAY or SLVERR.
   * - ``scan_en``
     - in
     - 1
     - clk, scan
     - in 470 (func), 1,176 (shift)
     - Scan shift enable. It turns every SRAM enable off and drives the SE
       input of every clock gate. It must be low in functional mode.
   * - ``scan_in``
     - in
     - 16
     - clk, scan
     - in 470 (func), 1,176 (shift)
     - Chain inputs. The RTL does not read them.
   * - ``scan_out``
     - out
     - 16
     - clk, scan
     - out 530 (func), 1,176 (shift)
     - Chain outputs. They are tied low in the RTL, and the layout flow
       stitches the 16 chains.

Codes
-----

Line code
~~~~~~~~~

Each 64-bit word of a line carries 8 check bits of a (72,64) SEC-DED code, on
the spill and drain ports and in the check SRAMs. Every bit of the word has an
8-bit column:

- Data bits 0 to 55 take the 56 values of weight three in increasing order
  (0x07, 0x0B, 0x0D, 0x0E, 0x13, and so on up to 0xE0).
- Data bits 56 to 63 take the first eight values of weight five in increasing
  order (0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57).
- Check bit *k* has the column 1 << *k*.

Check bit *k* is the XOR of every data bit whose column has bit *k* set. To
decode, the syndrome *s* is the stored check byte XOR the check byte computed
from the stored data. With *s* = 0 the word is correct. With *s* of weight one,
that check bit is wrong and is corrected. With *s* equal to the column of data
bit *j*, bit *j* is flipped and is corrected. Any other *s* is uncorrectable.
The drain sends the corrected 64 data bits and the corrected 8 check bits of
each word. An uncorrectable word is sent as it was read and sets
``l2_drain_poison`` for the line. For example, the word 0x0000_0000_0000_0001
has the check byte 0x07, and 0x0123_4567_89AB_CDEF has 0x42.

Tag code
~~~~~~~~

A tag is the 42-bit LA with 7 check bits. The tag SRAM word is
{15'b0, tcheck[6:0], LA[41:0]}. LA bits 0 to 34 take the 35 7-bit values of
weight three in increasing order (0x07 up to 0x70), and LA bits 35 to 41 take
the first seven 7-bit values of weight five (0x1F, 0x2F, 0x37, 0x3B, 0x3D,
0x3E, 0x4F). Check bit *k* is the XOR of every LA bit whose column has bit *k*
set.

A lookup forms the codeword L = {tcheck(LA), LA} and compares it with the
stored codeword S, bits [48:0] of the SRAM word. The distance *d* is the number
of bits in which S and L differ.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Distance
     - Meaning
   * - *d* ≤ 1
     - Match. A single bit error in the stored tag is tolerated.
   * - *d* = 2
     - Ambiguous. The way may hold the line.
   * - *d* ≥ 3
     - No match.

The drain decodes the stored tag alone, with the same syndrome rules as the
line code and 7 check bits. A single error is corrected. Any other nonzero
syndrome sets ``l2_drain_addr_error`` for the line, and the address is sent as
stored. For example, LA 0x123_4567_89AB
has tcheck 0x56 and is stored as 0x0001_5923_4567_89AB.

Set fold and entry
~~~~~~~~~~~~~~~~~~

The set is a fold of all 42 LA bits::

   set[6:0] = LA[6:0] ^ LA[13:7] ^ LA[20:14] ^ LA[27:21] ^ LA[34:28] ^ LA[41:35]

For LA 0x123_4567_89AB the set is 0x1D. Entry *e* = {set, way} sits in data
bank way[1] at row {set, way[0]} of its eight data macros and its check macro,
and in tag macro *way* at row *set*.

Signature hash
~~~~~~~~~~~~~~

Each thread has four signature banks *b* = 0 to 3 of BANK = ``SIG_BITS`` / 4
bits. Bank *b* uses the 32-bit seed *b*, with lo = seed[15:0] and
hi = seed[31:16]. For *i* = 0 to 41 the row is::

   Q_b[i] = rotl16(lo, i % 16) ^ rotl16(hi, (i / 16 + 7 * i) % 16)

where *i* / 16 is integer division and rotl16 rotates a 16-bit value left. The
hash h_b is the XOR of Q_b[i] over every *i* with LA[i] set, and the bank index
is (h_b * BANK) >> 16. For BANK = 256 this is h_b[15:8].

A spill that is written sets bit index_b of bank *b* of its thread, for all
four banks, at the end of its P2 cycle. A snoop hits thread *t* when all four
of its bits are set in that thread's banks. With the reset seeds and
``SIG_BITS`` = 768 (BANK 192), LA 0x123_4567_89AB has the indices 75, 188, 12
and 91, and LA 0x1 has 173, 2, 59 and 81. With ``SIG_BITS`` = 1024 they would be
101, 251, 16 and 122, and 231, 3, 79 and 108.

Registers
---------

The registers sit behind the AXI4-Lite slave and live in the ``clk`` domain.
Addresses are byte addresses of 32-bit registers.

.. list-table::
   :header-rows: 1
   :widths: 11 20 8 14 47

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0x0000_0003
     - [0] SPILL_EN. At 0 the spill port is not ready.
       [1] SIG_FILTER_EN. At 0 every snoop counts as a signature hit for both
       threads. [31:2] read as 0.
   * - 0x004
     - STATUS
     - RO
     - 0x0000_0000
     - [0] SEED_PENDING. [1] COMMIT_ACTIVE. [2] COMMIT_THREAD, the thread of
       the active or most recent commit. It changes with COMMIT_ACTIVE, from
       *c* + 1. [5:4] OVERFLOW, equal to
       ``l2_overflow``. Other bits read as 0.
   * - 0x008
     - PARAMS
     - RO
     - 0x0200_0300
     - [15:0] ``SIG_BITS`` (768 as built). [31:16] entries, 512.
   * - 0x010 to 0x01C
     - SEED0 to SEED3
     - RW
     - 0x9E37_79B9, 0x7F4A_7C15, 0x85EB_CA6B, 0xC2B2_AE35
     - Hash seed of bank 0 to 3. A write goes to the pending copy. A read
       returns the pending copy, which equals the active seed while
       SEED_PENDING is 0.
   * - 0x020
     - DATA_CORRECTED
     - RW0
     - 0
     - Drained 64-bit words with a corrected single error.
   * - 0x024
     - DATA_UNCORRECTABLE
     - RW0
     - 0
     - Drained words sent poisoned.
   * - 0x028
     - TAG_CORRECTED
     - RW0
     - 0
     - Tag single errors. A spill that matches at *d* = 1, and a tag that the
       drain corrects.
   * - 0x02C
     - TAG_UNCORRECTABLE
     - RW0
     - 0
     - Spills dropped for an ambiguous tag (*d* = 2), and drained lines sent
       with ``l2_drain_addr_error``.
   * - 0x030
     - OVERFLOW_DROPS
     - RW0
     - 0
     - Spills dropped for overflow.
   * - 0x034
     - PROTOCOL_ERRORS
     - RW0
     - 0
     - Spills of a thread during its own commit, and aborts of a thread
       during its own commit after the handshake cycle.

Access rules:

- Every write and read ends with OKAY or SLVERR. A misaligned address
  (addr[1:0] ≠ 0), an unmapped address, or a write to STATUS or PARAMS gets
  SLVERR whatever its strobes and has no effect. A read that gets SLVERR
  returns 0.
- ``axi_wstrb`` masks the bytes of CTRL and SEED0 to SEED3, so a write to them
  with no strobe set changes no bits and gets OKAY. A write to SEED0 to SEED3
  sets SEED_PENDING whatever its strobes.
- A write to a counter (RW0) clears it to 0 whatever its strobes and data.
- Counters are 32 bits and saturate at 0xFFFF_FFFF. Events in one cycle add up,
  so eight corrected words of one line add 8.
- Each accepted write takes effect once.

Normal operation
----------------

Spill
~~~~~

``l2_spill_ready`` is high in cycle *n* only when all of these hold:

- the core is out of reset,
- CTRL.SPILL_EN is 1,
- no spill is in P1 in cycle *n*, that is, none was taken in cycle *n* − 1,
- the port is not held for a seed switch (see Hash seed writes against live
  signatures),
- no commit taken before cycle *n* is still active in *n*, or one is and in
  cycle *n* − 1 the drain port had ``l2_drain_valid`` high and
  ``l2_drain_ready`` low.

A spill taken in cycle *p* is in P0 in *p*, in P1 in *p* + 1, in P2 in
*p* + 2 and in P3 in *p* + 3. The next spill can be taken in *p* + 2, so a
steady stream is taken every second cycle. In P1 the block folds the set and reads the four tags of
the set. In P2 it compares the four stored codewords with the line's, reads the
valid and owner flops, and picks one outcome for a spill of thread T:

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Rule
     - Condition in P2
     - Outcome
   * - 1
     - A valid way owned by the other thread has *d* ≤ 2.
     - Dropped. ``l2_overflow[T]`` is set and OVERFLOW_DROPS counts it.
   * - 2
     - Otherwise, a valid way owned by T has *d* ≤ 1.
     - That way is overwritten with the new data, check bits and a fresh tag.
       At *d* = 1 TAG_CORRECTED counts it.
   * - 3
     - Otherwise, a valid way owned by T has *d* = 2.
     - Dropped. ``l2_overflow[T]`` is set, and OVERFLOW_DROPS and
       TAG_UNCORRECTABLE count it.
   * - 4
     - Otherwise, some way is invalid.
     - The lowest-numbered invalid way is written, its valid bit set and its
       owner set to T.
   * - 5
     - Otherwise (the set is full).
     - Dropped. ``l2_overflow[T]`` is set and OVERFLOW_DROPS counts it.

A written spill (rule 2 or 4) has its tag written in P2 and its four signature
bits set at the end of P2. Its data and check bits are written in P3
(*p* + 3), and its valid and owner bits are set at the end of P3, in time for
every snoop that must find the line (see Snoop) and for the P2 of the next
spill to the same set. A dropped spill sets ``l2_overflow[T]`` at the end of P2,
and it is high at the port from *p* + 3. The spill still completed its
handshake, and the L2 sees nothing of it but ``l2_overflow``.

A spill of thread T taken while T's commit is active, from the cycle after the
commit handshake to the cycle before the done pulse (see Commit and drain), is
dropped and counted in PROTOCOL_ERRORS. It does not set ``l2_overflow``.

Snoop
~~~~~

``snoop_req_ready`` is high whenever the core is out of reset, so a snoop is
never held off. A snoop taken in cycle *c* is answered in cycle *c* + 5 with
``snoop_rsp_valid`` high, one response for each request and in request order.

The snoop hashes the address in S1 (*c* + 1) with the seeds active in that
cycle, reads both signatures in S2 (*c* + 2) as they stand in that cycle, and
decides in S3 (*c* + 3) from the valid and owner flops as they stand in that
cycle. For each thread *t*, with ``sig_hit[t]`` the signature result (forced to
1 for both threads while CTRL.SIG_FILTER_EN is 0):

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - ``snoop_rsp_conflict[t]``
   * - ``sig_hit[t]`` = 0
     - The in-flight result OR the drained result (below).
   * - ``sig_hit[t]`` = 1 and the tags were free in S2
     - The exact result OR the in-flight result OR the drained result.
   * - ``sig_hit[t]`` = 1 and the tags were taken in S2
     - 1, without an exact check.

- The exact result is 1 when one of the four ways of the set is valid, owned by
  *t*, and has *d* ≤ 2 against the snoop's codeword. The tags are read in S2,
  and valid and owner in S3.
- The in-flight result is 1 when a spill of *t* with the same LA was taken in
  cycle *c* or *c* + 1, unless an abort of *t* sampled from the spill's own
  cycle to *c* + 2 (the snoop's S2) removes it. This covers the spill whose
  signature bits were not yet set when S2 read them. A spill that P2 later
  drops for overflow or as a protocol error still counts. A spill taken in
  *c* whose P2 meets an abort in *c* + 2 does not (see Abort).
- The drained result is 1 when the L2 took a line of *t* with the same LA on
  the drain port in cycle *c*, *c* + 1 or *c* + 2. Such a line was present
  when the snoop was taken, but its valid bit, and after the commit's last line
  its thread's signature, clear before S3 reads them. The L2 may look the snoop
  up in its own tags at any time from *c* on, so the block answers for every
  line it held in *c*.
- The tags are taken in S2 when a spill is in P1 or P2 in that cycle (taken in
  *c* or *c* + 1), whether or not its P2 writes it, or when the drain reads a
  tag in that cycle. The drain reads one tag in D1 of each line it sends. A
  testbench that does not model the drain pipeline should take the tags as
  possibly taken in every cycle of an active commit.

From this rule follow the guarantees that verification checks:

- No false clear. A line that a spill of thread *t* writes (rule 2 or 4) is
  present for every snoop taken from the cycle its spill was taken until the
  cycle in which the L2 takes it on the drain port (a snoop taken in that
  cycle still answers conflict), or until an abort or a failed commit of
  *t* removes it (see Abort and Commit and drain). Such a snoop answers
  ``snoop_rsp_conflict[t]`` = 1. A spill that is dropped, or whose P2 falls in
  the cycle of its thread's abort, is present only until its P2.
- No conflict without cause. ``snoop_rsp_conflict[t]`` = 1 only with a
  signature hit of *t* as of S2, with an in-flight spill, or with a line of
  *t* drained from *c* to *c* + 2, as above.
- With no spill taken in *c* or *c* + 1 and no commit active from *c* to
  *c* + 2, the answer is exact, so a line that is not present answers 0 unless a way of *t*
  in its set lies at distance 2.

The signature has no false negatives, because its bits are set by every written
spill and cleared only when the thread's lines are all gone. Its false hits
cost exact checks, and a false conflict only when the tags are taken.

Commit and drain
~~~~~~~~~~~~~~~~

``l2_commit_ready`` is high when the core is out of reset and no commit is
active. A commit of thread T taken in cycle *c* is active from *c* to the cycle
before its done pulse, which comes in cycle *d*. ``l2_commit_ready`` is low
from *c* + 1 to *d* − 1 and high again in *d*, so the next commit can be taken
in the cycle of the done pulse. STATUS.COMMIT_ACTIVE reads 1 from *c* + 1 to
*d* − 1. Commits of the two threads are taken one at a time.

The commit starts in cycle *s*, the first cycle from *c* + 1 on in which no
spill of either thread used the arrays (P1 to P3) in that cycle or the one
before, and T was not cleared in the one before. A spill uses them in P1 and
P2, and in P3 only when it is written. So *s* is *c* + 1 at the
earliest and *c* + 5 at the latest (a spill taken in *c* holds the arrays in
*c* + 1 to *c* + 3). A spill of T taken in *c* or earlier belongs to the commit
and is drained if it was written. The commit then ends in one of three ways:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - State at *s*
     - Outcome
   * - ``l2_overflow[T]`` = 1, or an abort marked the commit failed (see
       Abort)
     - The commit fails. T's valid bits, its signature and ``l2_overflow[T]``
       clear at the end of *s*, so snoops whose S3 falls in *s* + 1 or later
       no longer see T's lines. In *d* = *s* + 1, ``l2_commit_done``,
       ``l2_commit_fail`` and ``l2_done_thread`` = T pulse. No line is sent.
   * - T has no valid line
     - T's signature clears at the end of *s*. In *d* = *s* + 1,
       ``l2_commit_done`` pulses with ``l2_commit_fail`` = 0.
   * - Otherwise
     - The drain sends every valid line of T once, in increasing entry order,
       and the commit ends with the done pulse described below.

The outcome is settled in *s*, before any line is offered. The first
``l2_drain_valid`` of a commit, or the done pulse of a commit with no line, is
its commit point. From it on the commit cannot fail, and the L2 must then make
its own lines of T non-speculative, so that it can write them back or evict them
while the drain runs. The L2 must not hold ``l2_drain_ready`` low until the done
pulse, because the drain may need room in a set that T's own lines fill. A
failed commit offers no line, so ``l2_commit_fail`` never follows an
``l2_drain_valid`` of the same commit.

Each drained line is offered with ``l2_drain_thread`` = T, the corrected
address, data and check bits, ``l2_drain_poison`` set when a data word was
uncorrectable, and ``l2_drain_addr_error`` set when the tag was uncorrectable. ``l2_drain_last`` is 1 on the final line only. Once
``l2_drain_valid`` is high, it and the payload hold until the L2 takes the
line, for as many cycles as ``l2_drain_ready`` stays low. The valid bit of a
line clears at the end of the cycle in which the L2 takes it. When the L2 takes
the last line in cycle *h*, T's signature clears at the end of *h*, and
``l2_commit_done`` pulses in *d* = *h* + 1 with ``l2_commit_fail`` = 0 and
``l2_done_thread`` = T.

The drain runs at one line a cycle. The search finds the first group of 16
entries that holds a line of T in *s* and fetches it in *s* + 1. D0 picks the
first line in *s* + 2, D1 reads it, D2 registers the read, D3 corrects it, and
the output register offers it in *s* + 6. So the first line is offered in
*c* + 7 at the earliest, and later lines follow one a cycle while the L2 keeps
``l2_drain_ready`` high. A full 512-line commit with ``l2_drain_ready`` always
high and the arrays idle at the handshake has *h* − *c* + 1 = 519, and the
specification's bound is 530 (printed as ``FIGURE drain_cycles``). At the
ports, verification checks the order, the payload, the done pulse in *h* + 1
and that bound.

Snoops never delay the drain. During a commit the spill port opens only as
given under Spill, so that the L2 can spill a line of the other thread while it
holds the drain back. Such a spill takes the tags in P1 and P2 and the data
SRAMs in P3, and the drain's D1 waits for it. Lines that D1 has read and the
L2 has not yet taken sit in D2, D3, the output register and a skid buffer of
three entries behind it. D1 reads only while fewer than four such lines are
held, so the drain never loses a line however long the L2 holds it back.

Abort
~~~~~

An abort of thread T is sampled in cycle *a* and is always taken.

- If T's commit is active in *a* after its handshake cycle, from *c* + 1 to
  the cycle before its done pulse, the abort is ignored, has no other effect,
  and is counted in PROTOCOL_ERRORS.
- Otherwise T's valid bits, its signature and ``l2_overflow[T]`` clear at the
  end of *a* + 1, and ``l2_overflow[T]`` is low at the port from *a* + 2.
  Snoops taken in *a* − 1 or later no longer see T's lines as present.
- If the abort is not ignored and ``l2_commit_valid`` is high in *a* with
  ``l2_commit_thread`` = T, that commit is marked failed. This covers a commit that waits with
  ``l2_commit_ready`` low and one taken in *a* itself. The commit is taken as
  usual and ends as a failed commit at its start *s*: it sends no line, T's
  valid bits, signature and ``l2_overflow[T]`` clear at the end of *s*, and
  ``l2_commit_done`` pulses with ``l2_commit_fail`` in *s* + 1. An aborted
  transaction therefore never reports success, and the L2 never receives lines
  of a transaction that it has aborted.
- Every spill of T taken in *a* or earlier whose P2 falls in *a* + 1 or
  *a* + 2 (a spill in P0 or P1 in cycle *a*) is dropped. It is not written and
  counts no spill outcome, though a protocol error judged at its acceptance is
  still counted.
- The abort is registered at the edge, so a spill of T whose P2 falls in *a*
  itself is written. Its tag and signature bits are written, its P2 events are
  counted, and a drop sets ``l2_overflow[T]``. Its valid bit is never seen,
  because its P3 falls in *a* + 1, and its signature bits and any overflow are
  cleared with the rest of T at the end of *a* + 1. ``l2_overflow[T]`` can
  therefore be high in *a* + 1 alone. For snoops the spill counts as dropped
  by the abort. It is present only until its P2, and the in-flight compare of
  a snoop whose S2 falls in *a* leaves it out.

``l2_overflow[T]`` is set only by a spill of T dropped under rule 1, 3 or 5,
and it clears only on an abort of T or a failed commit of T.

Register access
~~~~~~~~~~~~~~~

The slave takes one write and one read at a time, and each takes one aclk cycle
to decode before it responds. A write is in progress from its handshake to the
aclk cycle of its B handshake, and a read from its handshake to the cycle of
its R handshake. Below, W is the aclk edge that ends the cycle of a
handshake.

- Write. The slave raises ``axi_awready`` and ``axi_wready`` together, for one
  aclk cycle, in the aclk cycle after one in which it saw ``axi_awvalid`` and
  ``axi_wvalid`` both high while no write was in progress. The address and data
  handshakes therefore complete in the same aclk cycle. ``axi_bvalid`` rises at
  edge W + 2 and stays high until ``axi_bready``.
- Read. ``axi_arready`` is high while no read is in progress. The read returns
  the value that the register holds in clk cycle W + 1. ``axi_rvalid`` rises at
  edge W + 2 and stays high until ``axi_rready``.
- Effect. A write is applied in clk cycle W + 2, and the register holds the new
  value from clk cycle W + 3. A read whose handshake falls in the same aclk
  cycle as the write therefore returns the old value, and a read in any later
  aclk cycle returns the new one.
- CTRL. ``l2_spill_ready`` follows a new SPILL_EN from cycle W + 4, and a spill
  taken earlier proceeds. A new SIG_FILTER_EN applies to snoops whose S2 falls
  in W + 3 or later, that is, snoops taken in W + 1 or later.

Each counter event is counted in one clk cycle after the event that causes it.
The table gives that cycle, or for a drained line a window that holds it.
Below, *p* is the cycle in which a spill is taken, *a* the cycle in which an
abort is sampled, and *h* the cycle in which the L2 takes a drained line.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Window in which it is counted
   * - Spill outcome (overflow, tag corrected or uncorrectable)
     - *p* + 3
   * - Spill of a thread during its own commit
     - *p* + 2
   * - Abort of a thread during its own commit
     - *a* + 2
   * - Corrected and poisoned words and tags of a drained line
     - *h* to *h* + 2 (the block counts them in *h* + 2)

Worked examples
---------------

The three examples run in sequence on an empty block after reset, with the
reset seeds, ``SIG_BITS`` = 768 and the L2 always ready.

Spill example
~~~~~~~~~~~~~

Thread 0 spills LA 0x123_4567_89AB (set 0x1D) in cycle 10 and LA 0x1 (set
0x01) in cycle 12.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Ports
     - Inside
   * - 10
     - ``l2_spill_valid`` and ``l2_spill_ready`` high. The first line is taken.
     - P0. Line, address and thread are registered at the west edge.
   * - 11
     - ``l2_spill_ready`` low.
     - P1. Set 0x1D. The four tags of row 0x1D are read.
   * - 12
     - ``l2_spill_ready`` high. The second line is taken.
     - P2 of the first line. All ways are invalid, so rule 4 picks way 0,
       entry 116. Tag macro 0 is written at row 0x1D, and signature bits 75,
       188, 12 and 91 of thread 0 are set at the end of the cycle. P0 of the
       second line.
   * - 13
     - ``l2_spill_ready`` low.
     - P3 of the first line. Data bank 0 and check macro 0 are written at row
       58, and entry 116 is marked valid with owner 0 at the end of the cycle.
       P1 of the second line, set 0x01.
   * - 14
     - ``l2_spill_ready`` high.
     - P2 of the second line. Way 0 of set 0x01, entry 4, with signature bits
       173, 2, 59 and 81.
   * - 15
     -
     - P3 of the second line. Bank 0 row 2 is written, and entry 4 is valid
       from cycle 16.

Snoop example
~~~~~~~~~~~~~

A snoop of LA 0x123_4567_89AB is taken in cycle 16.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Ports
     - Inside
   * - 16
     - ``snoop_req_valid`` and ``snoop_req_ready`` high.
     - S0. Address registered at the north edge.
   * - 17
     -
     - S1. Bank indices 75, 188, 12, 91 and set 0x1D are registered.
   * - 18
     -
     - S2. All four bits of thread 0 are set, so thread 0 hits. Thread 1
       misses. No spill is in P1 or P2 and no commit is active, so the tags
       of set 0x1D are read.
   * - 19
     -
     - S3. Way 0 is valid, owned by thread 0, at *d* = 0. The result is
       2'b01.
   * - 20
     -
     - S4. The result moves to the north-edge flops.
   * - 21
     - ``snoop_rsp_valid`` high, ``snoop_rsp_conflict`` = 2'b01.
     - S5.

Commit drain example
~~~~~~~~~~~~~~~~~~~~

Thread 0 commits in cycle 22, while the arrays are idle, so the commit starts
in *s* = 23. Two snoops of LA 0x1 are taken in cycles 26 and 27.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Ports
     - Inside
   * - 22
     - ``l2_commit_valid``, ``l2_commit_thread`` = 0 and ``l2_commit_ready``
       high. The commit is taken.
     -
   * - 23
     - ``l2_commit_ready`` low until the done pulse.
     - *s*. No spill used the arrays in 22 or 23 and ``l2_overflow[0]`` is 0.
       The search finds group 0 (entries 0 to 15).
   * - 24
     -
     - Group 0 is fetched, with entry 4. The search finds group 7 (entries 112
       to 127).
   * - 25
     -
     - D0 picks entry 4. Group 7 is fetched, with entry 116.
   * - 26
     - First snoop of LA 0x1 taken.
     - D1 reads entry 4 (bank 0 row 2, check macro 0, tag macro 0 row 1). D0
       picks entry 116, the last line.
   * - 27
     - Second snoop of LA 0x1 taken.
     - D2 of entry 4. D1 reads entry 116.
   * - 28
     -
     - D3 corrects entry 4. The first snoop is in S2 and hits thread 0. No
       spill or D1 holds the tags, so they are read.
   * - 29
     - ``l2_drain_valid`` high with LA 0x1 and ``l2_drain_last`` = 0. The L2
       takes it (*h* for entry 4).
     - The first snoop is in S3. Entry 4 is still valid, so the result is
       2'b01. Valid[4] clears at the end of the cycle. The second snoop is in
       S2, hits thread 0 and reads the tags.
   * - 30
     - LA 0x123_4567_89AB with ``l2_drain_last`` = 1. The L2 takes it, so
       *h* = 30.
     - The second snoop is in S3. Valid[4] is clear, but the L2 took LA 0x1
       in cycle 29, so the drained result gives 2'b01. Valid[116] and the
       signature of thread 0 clear at the end of the cycle.
   * - 31
     - ``l2_commit_done`` high, ``l2_commit_fail`` = 0, ``l2_done_thread`` = 0,
       and ``l2_commit_ready`` high again. ``snoop_rsp_conflict`` = 2'b01 for
       the first snoop.
     -
   * - 32
     - ``snoop_rsp_conflict`` = 2'b01 for the second snoop.
     -

Here *h* − *c* + 1 = 9. For 512 lines the same pipeline gives 519.

Where requests meet
-------------------

Spill against spill on one line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two spills are at least two cycles apart. The P2 tag write of the first ends
before the P1 tag read of the second, and the first's valid bit is set before
the second reads the valid flops in its own P2, so the second sees the first.

- Same thread. The second spill matches the first's way at *d* = 0 and
  overwrites it (rule 2). The drain sends the data of the later spill.
- Other thread. The second spill finds a valid way of the other thread at
  *d* ≤ 2 and is dropped (rule 1), which sets its thread's ``l2_overflow``.
  The first line is unchanged.
- One set, different lines. Ways are given in the order the spills were taken,
  lowest free way first.

Spill against snoop on one line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spill of thread T to line L is taken in cycle *p*, and a snoop of L in cycle
*c*. The spill is written and is not aborted.

.. list-table::
   :header-rows: 1
   :widths: 12 30 14 44

   * - *c* − *p*
     - Spill in the snoop's S2
     - Conflict[T]
     - Reason
   * - −2 or less
     - Not taken yet, or in P0
     - Not affected
     - The line is not present for this snoop, and the spill is outside the
       in-flight window. The answer is what it would be without this spill.
   * - −1
     - P1
     - 1
     - In-flight result (spill taken in *c* + 1), a safe false conflict.
   * - 0
     - P2
     - 1
     - In-flight result (spill taken in *c*). S2 reads the signature before
       the bits are set.
   * - +1 or more
     - Written
     - 1
     - Signature hit. The exact check finds the valid way, or the tags are
       taken and the answer is conflict anyway.

A spill that P2 drops for overflow or as a protocol error still answers 1 at
*c* − *p* = −1 and 0, and has no effect on snoops taken later. An abort of T
sampled in cycle *a* from *p* to *p* + 2 removes the spill from the in-flight
compare of every snoop whose S2 falls in *a* or later. So at *c* − *p* = 0 and
−1 the spill answers 0 when *a* ≤ *c* + 2, and 1 only in the one remaining case
*c* − *p* = −1 with *a* = *c* + 3, a safe false conflict. For example, with a
spill of X and a snoop of X both taken in cycle 0 and an abort of T in cycle 2,
the snoop answers 2'b00 in cycle 5.

Snoop against drain on one line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The L2 takes line L of thread T on the drain port in cycle *h*, and the valid
bit clears at the end of *h*. A snoop of L taken in *h* or earlier answers
conflict[T] = 1. Up to *h* − 3 its S3 still finds the valid bit, and from
*h* − 2 to *h* the drained result gives the answer, even where T's signature
has cleared after the last line. A snoop taken in *h* + 1 or later sees the
line as gone. It still answers 1 while T's signature hits and the tags are
taken, and the exact result (0 for L) when they are free. After the last line
of the commit, snoops taken in *h* − 1 or later find T's signature empty.

For example, a line X of T waits on the drain port with ``l2_drain_ready``
low. A snoop of X is taken in cycle 10, the L2 takes X in cycle 11, and X's
valid bit is low from cycle 12. The snoop's S3 in cycle 13 finds no valid way
but matches the line drained in cycle 11, so it answers conflict[T] = 1 in
cycle 15. The L2 may have missed X in its own lookup in cycle 10.

Commit or abort against a spill in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A spill of T taken before or in the cycle of T's commit handshake belongs to
  the commit. The commit starts only after the spill's P3, so it is drained
  wherever its entry lies. If its P2 overflows, the commit fails.
- A spill of T taken from *c* + 1 to *d* − 1 is a protocol error (see Spill).
- A spill of the other thread taken in any of those cycles is handled as usual.
- An abort of T in cycle *a* drops the spills of T in flight as given under
  Abort. A spill of T taken in *a* + 1 or later starts a new transaction and
  is kept.

Abort against a commit of the same thread
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Abort of T sampled in cycle *a*
     - Outcome
   * - *a* from *c* + 1 to *d* − 1
     - Ignored and counted in PROTOCOL_ERRORS. The commit completes.
   * - *a* ≤ *c* with ``l2_commit_valid`` high for T in *a* (the commit
       waits, or is taken in *a*)
     - The abort clears T at the end of *a* + 1, and the commit fails. It
       sends no line and ends with ``l2_commit_done`` and ``l2_commit_fail``
       in *s* + 1.
   * - *a* = *c* − 1 with ``l2_commit_valid`` low in *a*
     - The abort clears T at the end of *c*, and the commit starts in
       *c* + 2 at the earliest. The commit sends only a spill of T taken in
       *c*, if there is one, and otherwise ends with a done pulse without
       fail.
   * - Any other *a* ≤ *c* − 2, or *a* ≥ *d*
     - Independent. The abort clears whatever T holds at that time.

An abort of the other thread during a commit takes effect as usual.

Hash seed writes against live signatures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to SEED0 to SEED3 is applied at once to the pending copy, in clk cycle
W + 2, and sets STATUS.SEED_PENDING from W + 3. Its response does not wait for
the seeds to take effect. The pending seeds replace the four active ones
together at the end of a switch cycle *x*, in which both signatures are empty,
no spill is in P0 to P2 and ``l2_spill_ready`` is low.

- From the cycle after the first one in which seeds are pending and both
  signatures are empty, the block holds ``l2_spill_ready`` low. It switches in the cycle after
  the first one in which, in addition, no spill is taken or in P1 or P2, and
  opens the port again in *x* + 1.
- If a spill taken just before the port closed writes its signature bits, the
  signatures are no longer empty. The port then opens again, and the seeds
  stay pending.
- While either signature holds a bit, the seeds stay pending, for as long as
  that takes.
- Spills taken before *x* use the old seeds and spills taken after *x* the new
  ones. Snoops taken in *x* or later hash with the new seeds. SEED_PENDING
  reads 0 from *x* + 1.
- A spill in P0, P1 or P2 when the write arrives therefore finishes with the
  old seeds, and snoops find it with the old seeds until its thread commits or
  aborts.
- A further seed write while seeds are pending updates the pending copy. If it
  is applied in the switch cycle itself, the switch takes the older values and
  SEED_PENDING stays set for the new write.

AXI read and write of one register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read whose handshake falls in the same aclk cycle as the write handshake to
the same register returns the old value. The write takes effect once, from clk
cycle W + 3.

Counter clear against an event
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to a counter is applied in clk cycle W + 2 and wins over an event
counted in that cycle, so the counter reads 0 from W + 3. Events counted from
W + 3 on are kept. The counting cycles are given under Register access. The
counts of a drained line whose window holds W + 2 may or may not survive the
clear.

Resets
------

Core reset
~~~~~~~~~~

``rst_n`` is registered on ``aclk`` edges into ``core_reset_q``, and that flop
resets the clk domain and gates the AXI ready outputs, so both domains enter
and leave the reset together. Let R be the first aclk edge that samples
``rst_n`` low. The core reset starts in clk cycle R. When ``rst_n`` first goes
low in an odd cycle, R is one cycle later, and in an even cycle, two cycles
later. Let E be the first aclk edge after R that samples ``rst_n`` high. Cycles
R to E − 1 are the reset, and cycle E may carry the first transfer. ``rst_n``
must stay low for at least two aclk cycles.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Port
     - Cycles R to E − 1
     - From E
   * - ``l2_spill_ready``, ``l2_commit_ready``, ``snoop_req_ready``
     - 0
     - 1
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``
     - 0
     - As under Register access
   * - ``l2_drain_valid``, ``snoop_rsp_valid``, ``l2_commit_done``,
       ``l2_commit_fail``, ``l2_overflow``
     - 0
     - 0 until new traffic
   * - ``axi_bvalid``, ``axi_rvalid``
     - A response already owed is delivered
     - As usual
   * - ``l2_abort_valid``
     - Ignored
     - Taken

The reset ends every transfer at once. A drain line that was offered in R − 1
and not taken is withdrawn, snoops taken in R − 5 to R − 1 get no response, and
an active commit gives no done pulse. At the end of R the reset clears every
valid bit (so every line), both signatures, ``l2_overflow``, the spill, snoop
and drain pipelines, the commit state, the counters, CTRL, the active and
pending seeds and SEED_PENDING. The SRAM contents stay, hidden by the valid
bits.

A write whose handshake ends at R or earlier still gets its response, and the
reset then clears the register it wrote. A read whose handshake ends at R − 2
or earlier returns the value before the reset, and one that ends at R returns
the reset value.

In cycle E the block is empty, CTRL is 0x0000_0003 and no seed is pending, so
``l2_spill_ready``, ``l2_commit_ready`` and ``snoop_req_ready`` are high, and a
spill, commit or snoop presented in E is taken in E. ``axi_arready`` is high in
aclk cycle E, unless a read response is still owed. A write held valid in the
last aclk cycle of the reset is taken in aclk cycle E, unless a write response
is still owed. A write first presented in aclk cycle E is taken in the next
aclk cycle.

AXI reset
~~~~~~~~~

``axi_aresetn`` resets only the AXI handshake state. Let A be the first aclk
edge that samples it low, and A' the first that samples it high again. It must
stay low for at least one aclk cycle.

- From edge A until edge A', ``axi_awready``, ``axi_wready``, ``axi_arready``,
  ``axi_bvalid`` and ``axi_rvalid`` are low. A response that was owed is
  dropped.
- A write whose handshake ends at edge A or at the aclk edge before it has no
  effect, and its response is dropped. Earlier writes have taken effect. A read
  whose handshake ends at either edge is dropped.
- Registers, counters, seeds and the rest of the block carry on. The L2 and
  snoop ports are unaffected.
- From aclk cycle A', ``axi_arready`` is high, so a read presented in A' is
  taken in A'. A write first presented in A' is taken in the next aclk cycle.

When both resets are asserted, each does its own part.

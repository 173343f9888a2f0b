TMOB block plan
===============

The transactional-memory write-set overflow buffer (TMOB) sits beside one
core's L2 in a server processor. There is one per core, 64 on the chip. When a
hardware transaction writes more lines than the L2 can hold, the L2 spills its
speculative dirty lines to us instead of writing them back. We keep them,
answer snoops for them, and on commit stream them back to the L2 with their ECC
corrected. On abort they are dropped in one cycle. The block is one flat level
on ASAP7 at 850 MHz, with about 49,000 standard cells and 22 SRAM macros.

The model is the speculative write buffer of Hydra. Speculative writes are held
per thread until commit and then drained into the L2 ("Hydra: A Chip
Multiprocessor with Support for Speculative Thread-Level Parallelism", section
"L2 Buffer Details"). Speculative state is thrown away after a violation and
retired on commit, and its bits are gang-cleared to do so (same document,
sections "Memory Requirements II" and "L1 Cache Tag Details").
"Hardware-Modulated Parallelism in Chip Multiprocessors" (section 2) lists
transactional and speculative parallelism among the forms that software exposes
and that a chip multiprocessor's hardware should support at low overhead.
Where Hydra searches a small fully associative buffer, we hold 512 lines in
SRAM and put a signature filter in front of the tag check, so that snoops can
be answered every cycle.

What is seen at the ports and registers, cycle by cycle, is specified in the
interface document (doc/interface.rst). This plan explains the design and
derives its sizes and margins.

Function
--------

Spill ingest
~~~~~~~~~~~~

The L2 offers a 512-bit line, its 42-bit line address (LA) and its thread on a
valid/ready link. Each 64-bit word carries 8 check bits of a (72,64) SEC-DED
code, and we store them as received. A spill holds the tags for two cycles, a
probe and then a write, so the port takes a line every second cycle. A line
that the same thread spills again therefore finds its own entry and overwrites
it. A spill that cannot be stored (the set is full, the other thread holds the
line, or a stored tag is two bits away from it) is dropped and sets that
thread's ``l2_overflow`` flag. The L2 then has to abort the transaction.

Log
~~~

The log holds 512 lines in 128 sets of four ways. An entry is
{set[6:0], way[1:0]}. The set is an XOR fold of all 42 LA bits into 7 bits. It
cannot be the low address bits, because the lines that overflow one L2 set
share those bits and would all land in one of our sets.

.. list-table::
   :header-rows: 1
   :widths: 18 28 54

   * - Store
     - Parts
     - Organisation
   * - Data
     - 16 x ``fakeram_256x64``
     - Two banks (way[1]) of eight macros. Macro *i* holds word *i*, at row
       {set, way[0]}.
   * - Check bits
     - 2 x ``fakeram_256x64``
     - One per bank, same row, 8 check bits for each of the 8 words.
   * - Tags
     - 4 x ``fakeram7_128x64``
     - One per way, row = set. 42-bit LA and 7 SEC-DED check bits.
   * - Valid, owner
     - 512 + 512 flops
     - Gang clear by thread, per-set read, find-first for the drain.
   * - Signatures
     - 2 x ``SIG_BITS`` flops
     - Four banks of ``SIG_BITS`` / 4 per thread, one seeded hash per bank.

Valid and owner bits are flops so that commit and abort can clear a thread in
one cycle. The tags have macros of their own so that a snoop can read all four
ways of a set in one cycle. A stored tag within one bit of the looked-up
codeword matches, so a single flipped tag bit cannot hide a line (design review
finding 4).

Signatures
~~~~~~~~~~

Each thread has a write-set signature in flops, in four banks with one seeded
hash per bank. A written spill sets one bit in each bank of its thread. A snoop
hits a thread when all four of its bits are set. Bits are cleared only when the
thread's last line has been drained, or when it aborts or fails its commit.
The signature therefore never misses a line that the thread holds, and it only
costs us false hits.

Each bank sits behind its own clock gate. To keep the L2's drain ready off the
bank flops' data, the drain arms a wipe on that data while the commit's last
line waits at the port, ahead of the clear itself. A bank's gate opens for a
spill of its thread only while no wipe is armed, so the wipe takes effect in
the cycle of the clear and never earlier. Without that, a spill dropped as a
protocol error while the last line waits would open the gate and clear the
signature before the L2 takes the line.

``SIG_BITS`` is planned at 1,024 per thread, and 512 to 1,536 in steps of 256
are accepted. The size changes the false-conflict rate, never throughput,
because a snoop never stalls a spill or the drain. Each step of 256 bits adds
or removes 512 flops with their set, clear and read logic, and the signatures
are the main size knob of the block. We set ``SIG_BITS`` to 768, the setting
whose first synthesis came nearest the planned 49,000 cells: 50,254 standard
cells, against 47,200 at 1,024 (run synth-1 in runs/). Banks of 192 bits need
the index scaled by a multiply and a decoder whose size is no power of two, so
768 bits cost more logic than 1,024 for a weaker filter.

With BANK = ``SIG_BITS`` / 4 and *n* distinct lines of one thread written, a
bank has a fraction f = 1 − (1 − 1/BANK)\ :sup:`n` of its bits set, and a snoop
to a line the thread does not hold hits with probability f\ :sup:`4`. Take the
planned 1,024 bits, so BANK = 256. After 128 lines,
(255/256)\ :sup:`128` = 0.606, so 39.4% of each bank is set, and a snoop to a
line that the thread does not hold hits with probability
0.394\ :sup:`4` = 2.4%. After 512 lines, 86.5% of each bank is set and 56% of
such snoops hit.

.. list-table:: False-hit probability of one thread's signature
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Lines *n*
     - 512 bits (BANK 128)
     - 768 bits (BANK 192)
     - 1,024 bits (BANK 256)
     - 1,536 bits (BANK 384)
   * - 32
     - 0.24%
     - 0.06%
     - 0.02%
     - below 0.01%
   * - 64
     - 2.4%
     - 0.65%
     - 0.24%
     - 0.06%
   * - 128
     - 16%
     - 5.7%
     - 2.4%
     - 0.65%
   * - 256
     - 56%
     - 30%
     - 16%
     - 5.6%
   * - 512
     - 93%
     - 75%
     - 56%
     - 29%

A false hit becomes a false conflict only when the tags are taken in that cycle.
With the tags free, the snoop reads the four ways of the set and answers
exactly. The tags are taken in every cycle of a running drain and in every
cycle of back-to-back spills, so in those windows the table above is the
false-conflict rate. In quiet periods it is zero, apart from a tag at distance
two.

Snoop checker
~~~~~~~~~~~~~

A snoop can be taken in every cycle. It probes both signatures, reads the four
tags of the set on a hit when the tags are free, and answers conflict or clear
for each thread five cycles after it was taken, one cycle inside the
specification's bound of six. A snoop that hits a signature while a spill or
the drain holds the tags answers conflict for the threads that hit, without
the exact check. That false conflict is safe, keeps the snoop pipeline free of
stalls, and keeps the spill and drain rates independent of ``SIG_BITS``
(design review finding 6).

Commit drain and abort
~~~~~~~~~~~~~~~~~~~~~~

A commit streams the committing thread's lines to the L2 at one line a cycle,
in entry order, each corrected by eight SEC-DED correctors and a tag
corrector. An uncorrectable word is sent as read with a poison flag. An
uncorrectable tag is sent with an address error flag instead, because the
address is then unknown and the L2 must not write the line. A thread whose
overflow flag is set cannot commit. Its commit ends at once with a fail pulse
and its lines are discarded as on abort (design review finding 3). The outcome
is settled before the first line is offered, so that line, or the done pulse of
an empty commit, is the commit point at which the L2 makes its own lines of the
thread non-speculative.
An abort discards a thread's lines in one cycle by clearing its valid bits and
signature.

Registers
~~~~~~~~~

An AXI4-Lite slave on ``aclk`` gives software the enables, the four hash seeds
and the ECC, overflow and protocol-error counters. The register map is in the
interface document, section "Registers".

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Module
     - Instance
     - Job
   * - ``tmob``
     - top
     - Edge registers, core reset flop ``core_reset_q``, unit wiring.
   * - ``tmob_spill``
     - ``u_spill``
     - Spill input registers, set fold, probe and write sequencing, overflow.
   * - ``tmob_tag_array``
     - ``u_tag_array``
     - Four tag SRAMs (``g_way[0..3].u_tag_sram``), port arbitration,
       codeword compare.
   * - ``tmob_data_array``
     - ``u_data_array``
     - 16 data SRAMs (``g_bank[0..1].g_word[0..7].u_data_sram``) and 2 check
       SRAMs (``g_bank[0..1].u_check_sram``), bank select, write fan-out, read
       mux.
   * - ``tmob_entry_state``
     - ``u_entry_state``
     - Valid and owner flops, gang clear, per-set read, drain find-first.
   * - ``tmob_signature``, ``tmob_sig_hash``
     - ``u_signature``
     - Signature banks with set, clear and probe, and the seeded bank hash.
   * - ``tmob_snoop``
     - ``u_snoop``
     - Snoop pipeline and response.
   * - ``tmob_drain``
     - ``u_drain``
     - Commit sequencing, SRAM read, correctors, output register and skid
       buffer.
   * - ``tmob_axi_regs``
     - ``u_axi_regs``
     - AXI4-Lite slave on ``aclk``, registers and counters on ``clk``.
   * - ``tmob_secded72_dec``, ``tmob_tag_enc``, ``tmob_tag_dec``,
       ``tmob_tag_distance``, ``tmob_set_fold``, ``tmob_find_first``
     - inside the units
     - Line corrector, tag encoder and corrector, the one-bit-tolerant
       codeword compare, the set fold and the drain's find-first.
   * - ``tmob_sram_256x64``, ``tmob_sram_128x64``, ``tmob_clock_gate``
     - ``u_macro``, ``u_icg``
     - Wrappers around the kit's macros and the ICG cell.

Each SRAM sits behind a wrapper with its own behavioural model for simulation,
because the kit's models are stubs or OR the written data into the old word.

Clocks, modes and resets
------------------------

``clk`` runs at 850 MHz (1,176 ps). ``aclk`` runs at 425 MHz and is divided by
two from ``clk`` outside the block, in the same clock controller, so its rising
edges fall on every other ``clk`` rising edge at our ports. The SDC creates
``aclk`` as a generated clock of ``clk`` and times every path between them as a
synchronous path. The block has no synchronizers. The two clock trees are
balanced to one insertion target so that those paths also keep hold.

The block has two modes. In ``func`` both clocks run and ``scan_en`` is held at
0. In ``shift`` the tester drives one 100 MHz scan clock into both ``clk`` and
``aclk``. Clock uncertainty is 35 ps for setup and 8 ps for hold.

Both resets are synchronous and active low. ``rst_n`` alone clears the entries,
signatures, counters and configuration. It is registered on ``aclk`` edges into
``core_reset_q``, and that copy both resets the ``clk`` domain and gates the
AXI ready outputs, so both domains enter and leave the core reset on the same
``aclk`` edge (design review finding 8). ``axi_aresetn`` alone resets only the
AXI handshake state. No port accepts a transfer while the logic behind it is in
reset. The interface document gives each reset cycle by cycle in its section
"Resets".

Each clock has one tree from its port. Clock gates whose flops number more
than 48, or spread more than 40 um, are copied, one copy for each compact group
of flops. The groups below the gates and the leaves of the ungated tree are
then balanced to the 90th percentile of the group arrivals with chains of small
buffers. Where a tree buffer drives registers and further tree buffers too, its
registers get a chain of their own, so that the leaves below are not delayed
twice. The tree is built and balanced on a clock wire estimate that was fitted
to the extracted arrivals of a routed run (0.012 kohm and 0.158 fF per um). The SRAM clock pins come off the tree builder's macro tree and hang on
the register tree ahead of the mean: the tag SRAMs by 70 ps and the data SRAMs
by 40 ps. That lead moves time from the SRAM inputs, which have plenty, to the
tag reads into P2, which need the 80 ps margin of the SRAM budget (see
Memories). A chain of buffers at the root of ``aclk`` brings its mean arrival
onto that of ``clk``.

Interfaces and budgets
----------------------

The specification gives each interface a delay outside the block. Our share is
the period less that delay and less 35 ps of setup uncertainty, counted from the
mean clock arrival at the port registers. Clock insertion therefore cancels,
and the port flops need only stay within the sign-off's port-skew window of 5%
of the period (59 ps).

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 14 14 24

   * - Interface
     - Clock (ps)
     - Outside in / out
     - Inside in
     - Inside out
     - Design rule
   * - L2 spill, drain, transaction, ``rst_n`` (west)
     - 1,176
     - 470 / 530
     - 1,176 − 470 − 35 = 671
     - 1,176 − 530 − 35 = 611
     - Inputs into flops, four through shallow logic first. Outputs from
       flops, some through one gate with ``core_reset_q``.
   * - Snoop (north)
     - 1,176
     - 765 / 765
     - 1,176 − 765 − 35 = 376
     - 376
     - A flop at the pin. ``snoop_req_ready`` and ``snoop_rsp_valid`` add one
       gate with ``core_reset_q``.
   * - AXI4-Lite (south)
     - 2,352 (``aclk``)
     - 1,176 / 1,176
     - 2,352 − 1,176 − 35 = 1,141
     - 1,141
     - Addresses and data into flops. Valid and ready inputs feed the
       slave's handshake flops.
   * - Scan in ``shift`` (south)
     - 10,000
     - 1,176 / 1,176
     - 8,789
     - 8,789
     - Chains start and end near the south edge.
   * - Scan in ``func`` (south)
     - 1,176
     - 470 / 530
     - 671
     - 611
     - ``scan_en`` held at 0 by case analysis.

Four west-edge inputs (the spill and commit handshakes and the drain ready)
pass shallow logic before their flop or clock-gate enable, and eleven outputs
pass one gate with ``core_reset_q``. The interface document lists them in its
section "Conventions". The west edge's 671 ps and 611 ps leave room for that
logic, and the snoop edge has none of it on its inputs.

The snoop edge is the tight one. Its 376 ps must cover the wire from the pin to
the first flop and its setup, or the clock-to-Q of the last flop and the wire
to the pin. So the snoop request and response flops sit in the north band, next
to their pins, with no logic on either side apart from the reset gate on
``snoop_req_ready`` and ``snoop_rsp_valid``. The ring stop's arbitration uses
the rest of its cycle, and the six-cycle response bound is architectural, so an
extra stage at the edge cannot absorb the tight budget. Our five-cycle pipeline
leaves one spare cycle, and only that. Design review finding 9 moved the scan ports off ``aclk`` in
``func``, because against ``aclk`` a ``clk`` chain would have had no time left
to reach ``scan_out``.

Memories
--------

The kit gives the SRAMs a typical view only, with 218 ps clock to Q, 50 ps
setup and 50 ps hold. Sign-off derates them by 10%, to 240 ps and 55 ps. The
kit's own ratio of slow to typical cell delay is 1.33 to 1.47, so we budget
SRAM paths at 1.4 times typical, 305 ps clock to Q and 70 ps setup (design
review finding 10). The gap between the two derates is (305 − 240) + (70 − 55)
= 80 ps. Every SRAM read path must keep that much setup slack in the placed and
routed timing at the slow corner, so that the design would still close if the
macros were as slow as the cells. Hold into every SRAM pin needs 55 ps, which is
about two hold buffers per input at the fast corner. All figures in this plan
that rest on the SRAM timing are estimates.

.. list-table::
   :header-rows: 1
   :widths: 26 10 18 46

   * - Macro
     - Count
     - Size (um)
     - Use
   * - ``fakeram_256x64``
     - 16
     - 16.72 x 42.0
     - Data, two banks of eight words.
   * - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - Check bits, one per bank.
   * - ``fakeram7_128x64``
     - 4
     - 16.72 x 21.6
     - Tags, one per way.

Each macro has its pins on one long side, on M4. The wrappers force the chip
enable off while ``scan_en`` is high.

Pipelines
---------

Spill
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - P0
     - Handshake. Line, address and thread are registered at the west edge.
   * - P1
     - Set fold, looked-up codeword and the four bank hashes. The four tags of
       the set are read. ``l2_spill_ready`` is low, so the next line can be
       taken in P2.
   * - P2
     - The four codewords are compared. The own matching way is chosen, else
       the lowest free way, else the spill is dropped and sets the thread's
       overflow flag. The tag is written and the four signature bits are set.
       The line's 512 data and 64 check bits are copied into a 576-bit
       register.
   * - P3
     - The eight data macros of the bank and its check macro are written from
       the copy. Valid and owner are set at the end of the cycle.

P2 is the hardest path in the block. It starts at the tag SRAM outputs and ends
at the write enables of the four tag macros, the clock-gate enables of the
signature banks and the registers that carry the write into P3. The data and
check macros are written a cycle later from registers, so the late way choice
never has to reach those 18 macros.

.. list-table:: P2 budget (estimate)
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ps
   * - Tag SRAM clock to Q, 1.4 x 218
     - 305
   * - 49-bit distance as a zero, one, two or more tree
     - 240
   * - Way choice from valid, owner and the five spill rules
     - 120
   * - Write enables to the tag macros, signature gates and P3 registers
     - 260
   * - SRAM setup, 1.4 x 50
     - 70
   * - Setup uncertainty
     - 35
   * - OCV, 5% of the 620 ps of logic and wire
     - 31
   * - Total, against 1,176
     - 1,061

That leaves at least 115 ps. The distance must be a shallow saturating count
and not an adder. The tag macros are enabled for all of P2 at the set address
known from P1, so only their four write enables wait for the compare.

Snoop
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - S0
     - Handshake. The address is registered at the north edge.
   * - S1
     - Four bank hashes and the set fold, registered.
   * - S2
     - Both threads' signatures are read. On a hit, the four tags of the set
       are read, unless a spill or the drain holds them. The address is
       compared with the spills in P1 and P2, whose signature bits are not set
       yet.
   * - S3
     - Codewords are compared and ANDed with valid and owner. The in-flight
       compare is dropped for a thread whose abort was sampled in S2. The
       result is registered.
   * - S4
     - The result moves to the north-edge response flops.
   * - S5
     - ``snoop_rsp_valid`` and ``snoop_rsp_conflict`` are driven from flops.

S2 reads 256 bits per bank and thread through a 256-to-1 selection, eight of
them in one cycle. S3 has the same compare as P2 but starts from an SRAM output
that S2 launched, so it has the same 305 ps ahead of it.

Drain
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - Search
     - Find the lowest group of 16 entries above the last one that holds a
       line of the thread, from registered summaries of the 32 groups.
   * - Fetch
     - Register which of the found group's 16 entries hold a line of the
       thread. The search meanwhile finds the next group.
   * - D0
     - Pick the lowest line of the fetched group, one a cycle, and mark the
       commit's last line.
   * - D1
     - Read its data bank, check macro and tag, unless a spill is in P1 to P3
       or four lines are held.
   * - D2
     - Register the read.
   * - D3
     - Correct the eight words and the tag.
   * - D4
     - The output register, or a skid entry behind it, drives the west edge.

The commit starts in cycle *s*, once no spill of either thread has used the
arrays in *s* or *s* − 1 and the thread was not cleared in *s* − 1. The search
summaries are registered from the valid flops and lag them by a cycle, and a
spill sets its valid bit at the end of P3, so these conditions let the search
see every line of the commit, including a spill taken in the commit's own cycle
(design review finding 2). Waiting for the other thread's spills too keeps the
start decision on flops. With the arrays idle, *s* is the cycle after the
commit handshake *c*, and a spill taken in *c* holds the arrays in *c* + 1 to
*c* + 3, so *s* is at most *c* + 5.

The first group is searched in *s* and fetched in *s* + 1, D0 picks the first
line in *s* + 2, and the line is offered in *s* + 6. From then on the search
runs ahead of D0 and a line is offered every cycle. Counted from the commit
handshake to the last line's handshake, both included, a full 512-line commit
takes (*s* − *c*) + 6 + 512 cycles, which is 519 with *s* = *c* + 1 and 523 at
most. The specification allows 530, so at least 7 cycles remain. The testbench
measures 519 (``FIGURE drain_cycles``). The drain never yields the tags to a
snoop, so snoops cannot stretch this count.

The output register and a skid buffer of three entries behind it hold at most
four lines. The drain counts the lines it has read and the L2 has not yet taken,
and D1 reads only while fewer than four are held, so the skid buffer never
overflows when the L2 stops taking lines. In a steady stream three lines are
held (in D2, in D3 and in the output register), so D1 never waits for credit
while the L2 takes a line every cycle.

Ordering rules
--------------

These rules make the block safe. A false conflict costs performance, while a
false clear breaks isolation between transactions. The interface document gives
the cycle-level outcome of each in its section "Where requests meet".

1. A line is present for snoops from the cycle its spill is taken until the
   cycle the L2 takes it on the drain port, or until its thread aborts or fails
   its commit. A spill that is dropped, or whose P2 falls in its thread's abort
   cycle, is present only until its P2. S3 therefore also compares against the
   spills whose signature bits S2 could not see yet (design review finding 7).
2. The S3 decision reads the valid flops directly. A drain handshake and an S3
   decision on the same line in one cycle answer conflict, and the valid bit
   clears at the end of that cycle. This is the specification's one-cycle
   ordering of a snoop hit against the drain. A line that the L2 takes between
   a snoop's acceptance and its S3 is still answered as conflict: S3 compares
   the snoop's address with the lines taken on the drain port in the snoop's
   S0, S1 and S2 cycles, because the L2 may have looked the snoop up before the
   line arrived.
3. A thread's signature is cleared only when its last line is taken, or when
   it aborts or fails a commit, and never at commit start.
4. The tag SRAMs serve a spill's P1 and P2 first, then the drain, then snoops.
   The data SRAMs serve a spill's P3 before the drain.
5. An abort drops the thread's spills in P0 and P1, including one taken in the
   abort's own cycle. A spill whose P2 falls in the abort cycle is written and
   cleared with the rest of the thread a cycle later. An abort of a thread whose
   commit was taken in an earlier cycle is ignored and counted. An abort of a
   thread whose commit request is waiting, or is taken in the abort's cycle,
   takes effect and makes that commit fail, so an aborted transaction never
   reports success. ``l2_overflow`` clears only on abort or a failed commit.
6. The commit waits for the spills in flight. While the drain runs, the spill
   port opens only in a cycle after the L2 has held the drain back, because the
   L2 may need to spill a line of the other thread to make room for a drained
   one (design review finding 1). A spill of the committing thread in that
   window is dropped and counted.
7. New hash seeds take effect only in a cycle in which both signatures are
   empty and no spill is in flight, and spill acceptance is held for that
   cycle. The AXI write completes at once into a pending register (design
   review finding 5).

These rules, the spill and snoop pipelines and the drain are model-checked in
Murphi at two threads, two lines and one set of two ways, before the RTL is
trusted (doc/model.rst).

Floorplan
---------

Outline
~~~~~~~

The macros take 18 x 16.72 x 42.0 + 4 x 16.72 x 21.6 = 12,640 + 1,445 =
14,085 um². For the cells we count about 9,000 flops from the storage above
(valid and owner 1,024, signatures 2,048, spill edge registers 620, drain
registers and output buffer about 4,350, snoop, control and registers about
900). As scan flops of 0.36 um² they take about 3,300 um². About 40,000 other
cells at an average of 0.1 um² add 4,000 um², and repair brings the total to
about 7,400 um². These are estimates from before the first synthesis. The
floorplan document (doc/floorplan.rst) sizes the outline from the synthesized
netlist.

At 52% utilization the core needs (14,085 + 7,400) / 0.52 = 41,300 um². With
the long side 1.6 times the short one, the width is √(41,300 / 1.6) = 161 um and
the height 257 um. The long side faces west, toward the L2.

Columns and rows
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - x (um)
     - Use
     - Contents
   * - 0 to 28
     - West channel
     - Spill and drain edge registers, drain output buffer.
   * - 28 to 45
     - Column A
     - Bank 0 macros, mirrored (MY).
   * - 45 to 68
     - Channel AB
     - Bank mux and correctors of the words in columns A and B.
   * - 68 to 85
     - Column B
     - Bank 1 macros.
   * - 85 to 87
     - Gap
     -
   * - 87 to 104
     - Column C
     - Bank 0 macros, mirrored (MY).
   * - 104 to 127
     - Channel CD
     - Bank mux and correctors of the words in columns C and D.
   * - 127 to 144
     - Column D
     - Bank 1 macros.
   * - 144 to 161
     - East strip
     - Valid and owner array and drain control beside the tags, AXI slave at
       the south end.

Rows 0 to 3 are 42.096 um high (a macro and two M4 tracks, so that stacked
macros never abut) and row 4 is 44 um, counted from the south edge.
In row *r* of rows 0 to 3, columns A and B hold word 2r of banks 0 and 1, and
columns C and D hold word 2r + 1. In row 4, columns A and B hold the two check
macros, and columns C and D hold two tag macros each, stacked to 43.296 um
(design review finding 11). The north band above row 4, the remaining 45 um, holds the
snoop pipeline and the signatures next to the tags.

The macro pins lie on the west side of each macro. Mirroring columns A and C
turns their pins east, so every macro faces a channel and each word's bank 0
and bank 1 macros face the same channel. The bank mux and corrector of a word
then sit between its two macros.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 26

   * - Edge
     - Ports
     - Pins
     - Layers
   * - West
     - ``l2_*``, ``rst_n``
     - 1,256
     - M4
   * - North
     - ``snoop_*``
     - 47
     - M5, M7
   * - South
     - ``axi_*``, ``axi_aresetn``, ``scan_*``
     - 140
     - M5, M7
   * - North, south
     - ``clk`` above the gap between columns B and C, ``aclk`` beside the
       AXI pins
     - 2
     - M5

The spill and drain data and check pins of words 2r and 2r + 1 lie in row
*r*'s span on the west edge, 288 pins in 42 um. Spread evenly, they are
0.146 um apart, about every third M4 track, so each row's pins fit on one
layer. The addresses and control pins take the span of row 4 and the north
band.

Layers
~~~~~~

Signals route on M1 to M7. M8 and M9 carry the power mesh, and the block's
supply pins are on M9.

Scan and clock gating
---------------------

Full scan uses 16 chains, with the ``aclk`` flops on chains of their own. The
layout flow swaps every flop for its scan twin from the first placement and
stitches the chains later, so ``scan_in`` is unread and ``scan_out`` is tied
low in the RTL. With about 9,000 flops a chain is about 560 flops long, and one
load takes about 5.6 us at 100 MHz. Chains start and end near the south edge.

Clock gates (``tmob_clock_gate``, an ICGx1 with its SE input on ``scan_en``)
sit on the spill input registers and the P3 copy of the line, on each set of
the valid and owner array, on each signature bank, on the drain's read
register, output register and skid entries, and on the AXI slave's capture
and seed registers.
Flops behind a gate need no hold multiplexer. The SRAM enables are forced off
while ``scan_en`` is high, so shift never writes a macro.

The shift-mode SDC holds the scan flops' SE pins at 1 rather than the
``scan_en`` port. OpenSTA passes no clock edge through a gate whose SE pin is
held at 1, so a constant on the port would leave every register behind a gate,
and every scan hop into or out of one, untimed. Every flow stage that repairs
hold does so with ``scan_en`` free. With ``scan_en`` low the kit's
unconditioned SI hold check still times each scan hop, but its checks
conditioned on SE and the paths from ``scan_en`` are off.

Power and IR drop
-----------------

For static drop we count every macro as active, 18 x 6 mW + 4 x 4 mW = 124 mW.
At the typical corner's 0.7 V that is 177 mA from the macros alone, or about
3 W/mm² over the core. The cells add the power that sign-off measures on the
workload run of the testbench. The limit is 3% per rail, 21 mV on VDD and 21 mV
on VSS, measured from the block's own M9 supply pins. The chip's grid above
those pins adds its own drop, so the 3% is our share at this level and not the
whole budget.

A 256x64 macro at 6 mW draws 8.6 mA, and a column of four data macros and a
check macro draws 43 mA. The grid runs M1 rails, straps up to M7 over the
channels, and the M8 and M9 mesh with the supply pins on M9. The strap pitch and
width are derived from these currents in the floorplan document
(doc/floorplan.rst).

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 34 34 32

   * - Target
     - Value
     - Measured by
   * - Setup
     - 850 MHz at SS, 0.63 V, 100 C with 5% OCV
     - Sign-off ``slack``
   * - Hold
     - At SS and FF
     - Sign-off ``slack``
   * - SLVT share
     - At most 28% of cells
     - The project's own script on the final netlist
   * - Snoop response
     - At most six cycles after acceptance (five by design)
     - ``FIGURE snoop_latency``
   * - Spill rate
     - One line every second cycle
     - ``FIGURE spill_interval``
   * - Commit drain
     - 512 lines within 530 cycles
     - ``FIGURE drain_cycles``
   * - Snoop against drain
     - Ordered in one cycle
     - ``test=drain_snoop``, assertion ``snoop_drain_order``
   * - Static IR drop
     - At most 3% per rail
     - Sign-off ``ir``
   * - ECO
     - No banned instance, same targets at the raised capacitance
     - Sign-off of ``tmob_eco``

Kit update (ECO)
----------------

The kit update arrives after the RTL freeze. It bans every AOI, OAI, AO and OA
cell with a three-input stack and the smallest SLVT buffers and inverters, and
it raises the wire capacitance per unit length on M2 to M5 by 10%, in the layer
RC and in the extraction rules. The smallest SLVT buffer is
``HB1xp67_ASAP7_75t_SL``, and the smallest SLVT inverters are ``INVx1``,
``INVxp33`` and ``INVxp67`` (``_ASAP7_75t_SL``). These four are banned, and
``BUFx2_ASAP7_75t_SL`` stays allowed. The script that applies the update
writes the banned cells into the kit copy's dont-use list, and the ECO reads
them from there. We close it by ECO on the frozen database, without any RTL
change:

1. A script applies the update to a run-time copy of the installed kit under
   ``build/``, so that the frozen flow still builds from the kit as it was.
2. The frozen RTL and scripts stay as they are, so ``make`` rebuilds the frozen
   database.
3. On that database, every banned instance is replaced by allowed cells of the
   same function and flavour. ``scripts/kit_swap_map.py`` derives each
   replacement from the Liberty functions (for example an OA211x2 becomes an
   AND2x2 into an OA21x2, and an SLVT INVx1 an SLVT INVx2), and
   ``make kit-swap-check`` proves every entry over its whole truth table.
4. The swap touches about half the nets, so the repair that follows takes the
   global router's parasitics at the raised capacitance, with a 15 ps setup
   margin (the 5% quantile of the step from global route to extraction was
   -13.6 ps in run route-timing-4), and repairs setup, hold, slew and register
   clock pins at the slow and fast corners by sizing and buffering. Slew and
   capacitance are repaired on the placement estimate, because the resizer
   stopped with RSZ-0074 on global-route parasitics after the swap (run
   kit-eco-2), with the global router's incremental mode open around it so that
   the nets of new buffers get global routes (in run kit-eco-3 eight of them got
   none and were left unrouted). Unchanged cells are locked while the new ones
   are legalized.
5. Only the changed nets get new global routes. The detailed route starts from
   the global routes of every net, because with the old wires kept the router
   holds them fixed for its first three passes and did not clear its markers
   in run route-timing-3; the swap alone changes 27,202 of 73,046 nets. The
   flavour-swap stage then closes what the route leaves by swaps that keep
   every wire, on the extraction with the raised rules, and brings each SRAM
   read path back to design review 10's 80 ps of setup slack (in run kit-eco-4
   one swap took the worst from 79.2 to 80.5 ps). Fill, the final
   extraction, GDS and the hand-off views follow.

The ECO reports the instances it changed and their count, and equivalence to
the frozen netlist. It has its own sign-off configuration, ``tmob_eco``, with
the same locked limits, a ``[frozen]`` table and its own targets (no banned
instance). The ``[frozen]`` table keeps the pins and the outline. It cannot keep
the logic, because a banned cell rebuilt from two to four allowed cells is none
of the changes that the logic item allows, and equivalence with the frozen
netlist proves the function instead.

Margin ECO (release 1.1)
------------------------

Release 1.0's ECO level leaves the top nothing: setup +1.1 ps at SS and hold
+5.0 ps at FF (run kit-eco-4), while the kit's notes ('signoff help closing',
asap7 section) give hold inside a block 4 to 6 ps worse in a top's flat timing
than alone. Release 1.1 raises the kit-update level to at least 10 ps of setup
at SS and of hold at SS and FF in both modes, and to at least 0 ps of hold at
every input port with the views' ideal input edges, by a small ECO on its routed
database. The frozen block stays as released.

1. A stage after the flavour-swap stage, ``<stage>_margin``
   (``eco/margin/margin_eco.tcl``), reads that stage's database with the
   timing repair stage's extraction, which the swaps leave valid. It is not
   part of the current build of either level. It runs at commit ac3f236, where
   ``make eco`` builds it at the kit-update level and the final stage reads its
   database.
2. Setup is read with ``scan_en`` at 0, as the functional mode holds it. Each
   endpoint under 13 ps (the target and a 3 ps guard) gets a faster flavour on
   the cells of its worst path first, which keeps every wire, then a larger
   cell of the same function and flavour. SRAM read paths keep design review
   10's 80 ps in the same way.
3. Hold is read with ``scan_en`` free, which times the scan inputs' checks
   and the gated registers together. Each endpoint under 13 ps at SS or FF
   gets delay cells (the RVT ``BUFx2``) in front of its pin, up to four, each
   kept only if the pin keeps its setup. A new cell changes the pins of the
   net in front of it, and the timer then drops that net's extraction and its
   wire delay; since the cell stands at the pin, the stage adds the wire delay
   to the pin that it read before the change back to the pin's hold slack, and
   takes it from its setup slack, until the round's extraction (design review
   30).
4. Input ports are timed without their driving cells, as the views are
   written, in sessions of their own, one corner each. A port under 3 ps gets
   the hold it lacks in front of the endpoints of its worst paths.
5. New and resized cells are legalized with every other cell locked. Only the
   nets whose pins changed, or whose cells moved or changed footprint, lose
   their wires and get new global routes. The edits run with the global
   router's incremental mode closed, since inside it the router destroys the
   wire of every net that a tried and undone change touched (design review
   31); the chosen nets lose their wires and one load pin each ahead of that
   mode and get the pin back inside it, which marks them alone. The detailed
   route keeps every other wire, and the stage reports the nets it routed, the markers per pass and the
   time. If the router leaves markers, or stops three times on pins without an
   access point, the round's nets are routed from the guides with every other
   signal net, and the summary says so.
6. The stage extracts its route in a session of its own, and starts another
   round while a target is missed, up to three rounds. It times both modes at
   SS and FF, each in a session of its own with one corner loaded, and reports
   the instances it changed against its input, release 1.0's ECO database.

``signoff/tmob_eco.toml`` carries targets 1 and 2 as goals on
``setup_slack_ns`` and ``hold_slack_ns``, so that SIGNOFF PASS means they are
met, and ``make eco-port-hold`` holds the views' port reports to 0 ps (its
self-test, ``make eco-port-hold-selftest``, shows it failing on a report with
one port set to -1.0 ps).

RTL freeze
----------

The RTL is frozen at commit 065e1ed (``SIG_BITS`` 768). From here on an RTL
change needs a reason from a report, a review or a failing test. The kit
update (see Kit update) is taken by ECO without any RTL change.

Both levels are built from the RTL at commit c45b927, the frozen RTL with the
two changes below. ``tmob`` is laid out from it, and ``tmob_eco`` is the kit
update's ECO on ``tmob``'s final database, so it carries the same RTL.

The frozen netlist gives this outline, from the run full-1:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Frozen
   * - Cells after the scan swap (um²)
     - 7,474
   * - Macros (um²)
     - 14,085
   * - Core at 52% (um²)
     - 41,428
   * - Die (um)
     - 164.490 x 263.184 (1.600:1, long side west)
   * - Core (um)
     - 160.164 x 258.660
   * - Utilization after placement
     - 53.0%

The die width is now fixed in ``floorplan.tcl`` at the frozen 164.490 um, so a
later netlist keeps this outline and shows its own utilization instead.

Two RTL changes have been made since the freeze. Sign-off's ``rtl`` check in run
full-2 failed 96 registers because synthesis had stored the six 32-bit error
counters, an unpacked array, as three 64-bit words under other names. Commit
a91ff3a declares the array packed, which keeps one register per counter bit
under its RTL name and changes no function. Its netlist has 7,421 um² of cells
after the scan swap, and 52.8% utilization after placement in the frozen
outline (run place-3).

Commit c45b927 keeps a signature bank's clock gate shut for a spill while the
bank's wipe is armed (see Signatures). The locked bench's case
``respill_while_last_line_held`` failed on the RTL before it with a false
clear, and passes on it.

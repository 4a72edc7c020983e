=========================
Silchar-ATU specification
=========================

Silchar-ATU takes inbound PCIe memory requests from eight x4 endpoints, translates their addresses and issues
them as AXI4 transactions to the SoC's NoC. Each endpoint has a port partition, ``atu_port``, which is
hardened once and placed eight times (``u_port0`` to ``u_port7``) under the top, ``atu_top``. A partition takes
its transaction layer's 128-bit receive TLP stream, matches each request against six BARs and ``WINDOWS``
translation windows (4 in this design), issues the translated request on a 128-bit AXI4 manager port and returns
read data as completions on the 128-bit transmit stream. The top merges partitions 0 to 3 onto NoC port 0
(``u_noc0``) and partitions 4 to 7 onto NoC port 1 (``u_noc1``), both 512 bits wide, and serves the register port.

The design runs in three modes on one layout. In ``gen5`` the link side runs on lclk5 (1,000 MHz), in ``gen4`` on
lclk4 (500 MHz), and in ``shift`` every flop is clocked by sclk for scan. The AXI and NoC side runs on fclk
(1,100 MHz) and the configuration on cclk (100 MHz). The ports and registers are specified in the Silchar-ATU
interface specification, which this document relies on for names and widths.

Data flow
=========

A request passes these units of the partition, in this order from the west edge to the east edge:

- ``atu_rx`` registers the stream at the west pins, decodes each header and queues write headers and read
  headers apart. Write payload is realigned to the AXI byte lanes and written into the posted write buffer.
- ``atu_split`` cuts each request into 256-byte pieces, one piece a cycle, with write headers served first.
- ``atu_match`` compares the piece's block address with all BARs and windows in one cycle and registers a hit
  flag per window.
- ``atu_xlate`` registers the offset of the lowest hit window, then adds it in the next cycle and checks the
  result against 48 bits.
- A write piece enters the write command FIFO of ``atu_cmd_cdc``, which crosses to fclk. Its payload waits in
  ``atu_wbuf`` (64 entries of 128 bits, written in lclk and read in fclk).
- A read piece waits in the read queue of ``atu_order`` until all posted writes received before it are done. It
  then takes a tracker entry in ``atu_tracker`` and crosses to fclk in the read command FIFO.
- ``atu_axi`` drives AW, W and AR in fclk, counts B responses and lands R beats in the reorder buffer
  ``atu_rob``.
- ``atu_cpl`` sends completions in the order in which the tracker entries were allocated.
- ``atu_regs`` holds BARs, windows and control in cclk.

In the top, each ``atu_noc`` arbitrates four partition AXI ports onto one NoC port. Writes pass through
write-combining buffers and reads go out as 64-byte single-beat reads. ``atu_reg_port`` forwards each register
access to the partition that the address selects.

Stream format and TLP subset
============================

A beat is 128 bits with DW0 in bits 31:0. A TLP is one header beat (3 or 4 DW, DW3 of a 3 DW header ignored)
followed by its payload beats, with payload DW0 in bits 31:0 of the second beat. Header fields use the PCIe
bit numbering of the PCIe Base Specification. The design reads these fields of a request header:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - DW
     - Fields (bits)
   * - 0
     - Fmt (31:29), Type (28:24), TC (22:20), Attr[2] (18), TD (15), EP (14), Attr[1:0] (13:12), Length (9:0,
       0 encodes 1,024 DW)
   * - 1
     - Requester ID (31:16), Tag (15:8), Last BE (7:4), First BE (3:0)
   * - 2
     - address 31:2 (bits 31:2) in a 3 DW header, address 63:32 in a 4 DW header
   * - 3
     - address 31:2 (bits 31:2) in a 4 DW header

Only MRd (Fmt 000 or 001, Type 00000) and MWr (Fmt 010 or 011, Type 00000) are served. Every other TLP,
including MRdLk, I/O, configuration, message and completion TLPs, is consumed with its payload and gets no
completion, because the transaction layer owns them. A poisoned write (EP set) is consumed and dropped. A
write's payload ends after the DWs that its Length gives, and a digest DW after them is dropped with the rest
of the beat. Reads may be 1 to 1,024 DW and writes 1 to 128 DW (512 bytes,
the maximum payload). A read must not cross 4 KB, and one that does is still cut and served piece by piece.
The link's Max_Payload_Size must be at least 256 bytes, the largest completion.

A request whose address bits 63:48 are not all zero misses. A read of Length 1 with First BE 0000 is served as a
read of one byte, as the PCIe Base Specification requires. A write whose byte enables are all zero is issued on
AXI with zero strobes and counts as a posted write.

Address matching and translation
================================

Pieces
------

Every request is cut at 256-byte address boundaries before it is matched. BARs are at least 4 KB and windows are
256-byte granular. A piece therefore lies in one window or in none, and matching its block address (address 47:8)
matches its first and last byte together. Each piece is then one AXI burst of at most 16 beats, one tracker
entry for a read, and one completion. Pieces are never merged.

BARs and windows
----------------

A piece hits window ``w`` when all of these hold in the cycle in which it is matched:

- the synchronized enables of window ``w`` and of the BAR that ``w`` names are high,
- the piece's address 47:n equals the BAR base 47:n, where n is the BAR's SIZE_LOG2 (12 to 47),
- base 47:8 of ``w`` is at most the piece's block address, and the block address is at most limit 47:8 of ``w``.

When several windows hit, the lowest-numbered one wins. The AXI address is the piece address plus the window's
offset, a two's complement value of 49 bits with bits 7:0 zero. A result below 0 or at 2\ :sup:`48` or above is a
miss. The hit window's offset travels with the piece, and a later change of the window cannot reach it.

Software keeps each window at least 4 KB long with base, limit and offset on 256-byte boundaries. The hardware
works at 256-byte granularity whatever the size. A smaller window behaves consistently but is not a
supported setting.

A missed write piece is dropped. Its payload is consumed, nothing is issued on AXI, and it counts as done for the
fence. A missed read piece gets an Unsupported Request completion in its place.

Splitting
=========

The cutter takes one piece a cycle from the head of the write header queue, or from the read header queue when
no write header waits. A write piece carries its AXI address (aligned to 16 bytes), its beat count and the
strobes of its first and last beat. Middle beats have all strobes set. The first piece of a write takes its
first strobes from First BE and the last piece its last strobes from Last BE, and a 1 DW write uses First BE
alone. Payload is shifted by address 3:2 DW on its way into the write buffer, and each piece's payload starts in
a fresh 128-bit entry. An AW leaves only once the whole payload of its piece is in the buffer.

Because the offset keeps 256-byte alignment, no AXI burst of a partition crosses a 4 KB boundary.

Ordering
========

- ``atu_order`` counts write pieces entering the write command FIFO (``wr_issued``, lclk, 8 bits) and write
  pieces done (``wr_done``, fclk, 8 bits). Pieces are done in issue order. A piece is done when its B response
  arrives, and a dropped piece once its payload has been consumed and every earlier piece is done, because a
  dropped piece counted early would release a read ahead of an earlier write. ``wr_done`` moves at most one step
  a fclk cycle and crosses to lclk as a Gray count.
- A read records ``wr_issued``, with any write piece issued in the same cycle, when its first piece enters the
  read queue, and every piece of the read keeps that count. Each queue entry has a release flag, set in the
  first cycle in which the synchronized ``wr_done`` minus the entry's count, taken as an 8-bit signed value, is
  zero or more. A later piece of a read whose count has been seen done enters with its flag set. A piece leaves
  the head of the queue once its flag is set or the comparison holds in that cycle. Writes cut
  between the pieces of a read were received after it and do not hold its later pieces. Every write received
  before the read is counted, because write priority at the cutter cuts it ahead of the read's first piece. No
  read therefore passes a posted write received before it.
- Posted writes may pass waiting reads. Read headers queue aside in the read header queue (8 headers), and write
  pieces have strict priority at the cutter. A read is cut only when no write piece waits there, whether or not
  that write can move, because a read cut past a waiting write would record a count without it.
- ``rx_ready`` never falls because of the read path. When reads back up, only ``rx_np_ready`` falls, and the
  transaction layer keeps sending posted writes.
- The top gives all writes of a partition one NoC ID and returns a partition's B only once the NoC has
  acknowledged every NoC burst of that burst. A read that leaves the fence therefore reaches the NoC after the
  writes it waited for are complete there.

The signed comparison finds the release only while fewer than 128 write pieces are issued and not done, since
``wr_done`` then reaches each count from below, and it moves at most three steps a link cycle, so no count is
passed unseen. Once set, a flag holds however many later writes complete while its read waits, for example
behind a full tracker or while ``tx_ready`` is low.

B responses can lag far behind the AW when writes are short. ``atu_axi`` therefore keeps at most 16 write pieces
taken from the command FIFO and not done, and takes the next one only when one is done. With the command FIFOs in
front of it, fewer than 32 are ever counted and not done. At the top each partition has at most 16 NoC write
bursts without their B, and a piece takes about 1.4 NoC bursts at full rate, since a buffer swap can split it.
Full rate therefore needs a write round trip (AW to B at the NoC port) below about 200 fclk cycles. A read then
waits at the fence for up to about that long after the write received before it, and the read queue holds 16
pieces (eight 512-byte reads, 272 link cycles of transmit data), so later reads do not stop at the cutter
meanwhile.

Tracker, reorder buffer and completions
=======================================

The tracker has 16 entries, and the entry number is the AXI read ID. Entries are allocated in ring order when a
read piece leaves the fence, which keeps entries free while reads wait there, and freed in the same order.
Allocation looks at the entry's state before the clock edge, so an entry freed in one cycle is allocated again at
the earliest in the next. A missed piece also takes an entry, which is marked landed at once with status UR.
The read command FIFO and the ID FIFO are 16 deep and have no full flag. Each holds at most one item per
allocated entry and cannot overflow, while a full flag taken from a synchronized pointer could stall allocation
with an entry free. An entry holds the requester ID, tag, TC, attributes, byte count,
lower address, length in DW, lane offset, a flag for the last piece of its request, and the status.

``atu_rob`` writes each R beat to line {ID, beat} in fclk. Bank ID[3] holds IDs 0 to 7 or 8 to 15, and each bank
is two ``fakeregfile_128x64`` side by side (128 lines of 128 bits). The last beat of an ID, with a flag for any
RRESP other than OKAY, passes to lclk through a small Gray-pointer ID FIFO.

``atu_cpl`` sends the completion of the oldest entry as soon as its data has landed. A completion is a header
beat followed by its data beats, with data realigned so that its first DW is in lane 0. The header of a request's
first piece waits until the lines of its first data beat are in the line buffer, three link cycles after landing.
A later piece's header goes as its first line arrives, one cycle after landing (two when the piece does not start
at a line's first DW), so it follows the previous completion directly when it lands by that completion's last
data beat. The header beat holds
these fields:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - DW
     - Fields (bits)
   * - 0
     - Fmt 010 for CplD or 000 for Cpl, Type 01010, TC and Attr of the request in their request positions,
       Length in DW (0 for Cpl)
   * - 1
     - Completer ID from register CPL_ID (31:16), Status (15:13, 000 SC, 001 UR, 100 CA), BCM 0 (12), Byte Count
       (11:0)
   * - 2
     - Requester ID (31:16), Tag (15:8), Lower Address (6:0)
   * - 3
     - zero

Byte Count is the number of bytes from this completion's first byte to the end of the request (4,096 encodes as
0), and Lower Address is address 6:0 of the completion's first enabled byte. Unused lanes of the last data beat
are zero. Bytes that the byte enables leave out carry what the fabric returned for them. Completions leave back to back. A completion is sent from its first beat to its last without an idle
cycle other than those where ``tx_ready`` is low, and the next one may start in the following cycle. An
aligned 512-byte read thus returns 34 beats in 34 link cycles. Pieces end on 256-byte boundaries, which are multiples
of both read completion boundaries (64 and 128 bytes).

A UR or CA completion carries no data. Its Byte Count and Lower Address are those that a successful completion
of the same piece would carry. A piece whose R beats include any RRESP other than OKAY gets a CA completion.
After the first UR or CA completion of a request, ``atu_cpl`` sends nothing more for that request. It waits for
the data of each remaining piece that was issued on AXI, discards it and frees the entries. A BRESP other than
OKAY is not reported, since writes are posted, and counts as done like OKAY.

Write combining in the top
==========================

The write-combining macros (``fakeram7_64x256``) are single-port and have no write mask. Each NoC port has a
ping buffer and a pong buffer, each two macros side by side holding 64 lines of 512 bits (bits 255:0 in the low
macro column, 511:256 in the high one). Partition ``p`` of the NoC port (0 to 3) owns lines 16p to 16p + 15 of each
buffer. One buffer fills while the other drains.

- Intake. A partition AW always passes through a register before its burst takes W beats, so the first W beat
  is taken two cycles after its AW at the earliest. A burst ends by its AWLEN. The top does not read WLAST, address
  bits 3:0 or AxLEN bits 7:4.
- Assembly. Each partition has a half-line assembly register of two 128-bit beats, which is one 256-bit macro
  word. No strobes are stored. A half line is written to its macro column as one word when its second beat
  arrives, at its burst's last beat or at a swap. Each column grants one word write a cycle, round-robin, and
  writes into the draining buffer go first because they hold up its line reads. A beat waits (``wready`` low)
  while the half line before it is still due at its macro column.
- Lines and NoC bursts. A burst starts in a fresh line and never shares a line with another burst. A line closes
  when it is full or at its burst's last beat. The part of a partition burst in one buffer is one NoC burst of one
  to four lines. A partition burst lies inside one 256-byte block, so no NoC burst crosses 4 KB and the top has no
  logic to split one there.
- Burst queue. Each partition has two staging registers, a first and a spare behind it. A NoC burst that closes
  waits in the first, or in the spare while the first is still full, and the spare moves up when the first is
  pushed. The staging registers feed one burst queue of 20 entries, bursts of the draining buffer first and the partitions round-robin. The NoC AW is
  loaded into the AW output register as the burst enters the queue, with AWADDR the 64-byte aligned address of its
  first line and AWLEN its line count less one. A one-entry skid register takes the next AW while the output
  register waits for ``awready``, and a burst is queued only while the skid register is empty. The AW can therefore
  lead its W data by up to a buffer period, and while ``awready`` is low the W data can also go out first. A new
  NoC burst starts only while its partition's spare staging register is free and fewer than 16 are started in the
  filling buffer, and a partition has at most 16 NoC bursts without B.
- Swap. The buffers swap when the draining buffer has no closed burst left to read and the filling buffer holds a
  closed line. The swap also waits while a line read is held back (see Drain). It never waits for a burst to
  enter the queue, since every open NoC burst has a free staging register to close into. Bursts of the draining
  buffer enter the queue before any of the filling buffer, so an accepted AW whose data is still in the filling
  buffer needs only the next swap, and its W beats are offered whatever ``awready`` does, as AXI requires. A word write into a buffer waits while a line of that buffer is still
  at the macro outputs, because the write would change them. At a swap every open line of the filling
  buffer closes and drains with the bytes it holds, and the rest of each interrupted burst continues in a fresh
  line of the other buffer as a new NoC burst.
- Drain. W beats follow in AW order, which is the order in which the bursts closed, not round-robin. A line is
  read only while no half line is due in the draining buffer. The line lands at the macro outputs and moves on
  into a 512-bit W output register, which drives the NoC W channel. The next line read is decided from flops. If
  the line before it still waits at the macro outputs and ``wready`` is low, the read is held back in a retry
  register and issued again before any other. This makes ``wready`` the one NoC pin with a path to the macros
  (the enable and address pins, through 4 to 6 gates).
- Strobes. Each NoC burst records the WSTRB of its own first and last beat (the last all set when a swap closes it
  without a beat), and a beat that is both first and last takes both. Line
  quarters before the first beat and after the last are off, the first and last beats use their strobes and all
  quarters in between are on. No strobe is ever derived from a start and a length.
- IDs and B. Each NoC write of partition ``p`` carries AWID {p, 0000}, and the NoC keeps a partition's writes in
  order. NoC B responses enter a two-entry input buffer, so ``bready`` is a register. The partition's B is
  returned once all NoC bursts of its burst have been acknowledged, with the first non-OKAY response among them,
  else OKAY.

At the link rate each macro column takes 0.91 word writes a cycle (see Budgets). A partition's half line must be
written within about two cycles, before its next one is complete. A scratch unit bench of ``atu_noc`` alone, which
is not part of the repository, gave 0.944 W beats and 1.000 R beats a fclk cycle per partition with all four
partitions streaming, against 0.91 at the link rate, before and after the NoC pin registers. The figure that
counts is that of run ``test=workload`` (section Throughput measurement).

Read return in the top
======================

Each partition read becomes one NoC read for every 64-byte line that its beats touch. A NoC read is a single
512-bit beat, ARADDR is 64-byte aligned and ARID is {p, partition ARID}. ``atu_noc`` issues them round-robin over
the four partitions, one line a turn, through an AR output register with a one-entry skid register. A read
issues only while the skid register is empty.

- Every NoC R beat is taken into an R input register. ``rready`` is a flop, high only while that register will
  be empty or its beat is sure to move on in the next cycle. Its next value is worked out from registers for each
  partition, and ``rvalid`` and RID make only the final choice.
- Each partition has six hold lines in a ring and a 128-bit R register that drives its R channel. A hold line
  keeps a 512-bit line with its next quarter, the quarters left, RLAST, RID and RRESP. A line moves out of the
  input register as soon as its partition has a free hold line, and the R register takes one quarter a cycle
  from the oldest line.
- A partition's R channel is 86% busy at the link rate. Lines of one partition that the NoC returns close
  together, in any order across IDs, wait in its hold lines and do not hold up the input register and the other
  partitions. With the NoC's answers spread over 50 to 100 ns, six lines keep the workload at 99% of the link
  rate, where four and five lines lost 12 and 4 points (run ``test=round_trip``).
- A partition's ``rready`` reaches only registers. An R register counts as free when it is empty or its
  partition was ready in the previous cycle, which is exact because a partition lowers ``rready`` only while its
  fabric side is in reset.
- RID is the partition ARID, RRESP is that of the NoC beat, and RLAST is set on the burst's last beat. A table per
  partition and ARID holds the first quarter of the next line and the beats left.
- R beats of different ARIDs of one partition can interleave at 64-byte granularity, which the partition accepts.

Registers
=========

The register file is in cclk and is reset by ``crst_n`` only. An access never waits on a link clock. The map,
the access protocol and the lock on window fields are given in the interface specification, section Partition
registers. Each BAR and window enable crosses to lclk through a two-flop synchronizer, and the match uses an
entry only while its synchronized enable is high. The link side reports its synchronized enables back to cclk,
and the fields of an entry can be written only while its enable is low in cclk and reported low by the link side.
Fields are therefore stable whenever the match can see them.

``atu_regs`` also samples the raw ``lrst_n`` pin through a two-flop synchronizer in cclk. While it is seen
asserted, the link side cannot be matching and counts as reporting every BAR and window disabled. The fields of an
entry whose enable is low in cclk can then be written, and STATUS reports the link side not ready. Fields of an
entry enabled in cclk stay locked whatever the link does. Because ``lrst_n`` is asserted while a link clock is
stopped or starts (see Resets), a port whose link clock has never run is not locked.

A register reset clears every EN bit at once and takes no access while it is asserted. The fields and CPL_ID are
cleared during the reset as soon as the link side reports every entry disabled (its enables low, or ``lrst_n``
seen low). A report is trusted only after four consecutive reset cycles, the round trip of the cleared enables
through the link clock, because an earlier one may predate an enable written just before the reset. The
synchronizers of the reported enables and of ``lrst_n`` have no reset, so they keep sampling during a register
reset. A register reset of at least 8 cclk cycles, with the link clock running or ``lrst_n`` low, therefore
finishes the clear before it ends. If an entry is still reported enabled when the reset ends, the clear waits
until every entry is reported disabled, and every locked write is ignored until then.

Resets
======

Each clock domain has a reset of its own. ``lrst_n`` resets the link side of its port, ``frst_n`` the fabric side
of all partitions and of the top, and ``crst_n`` the registers. Each reset is taken through a two-flop reset
synchronizer of its domain. Its output asserts at the first clock edge after the input falls and releases at the
second edge after it rises. The registers it resets take their reset values at the second edge after the fall,
and no later than the third, which is the edge that the interface states. A reset acts
only while its clock runs, because all flops have synchronous resets. The integrator must hold each reset low for
at least 8 cycles of its clock. ``lrst_n`` must be asserted while the port's link clocks (``lclk5``, ``lclk4``) are
stopped and while they start, because the register lock reads it in place of the link side's reports. No port
accepts a transfer while the logic behind it is in reset.

``frst_n`` resets the whole fabric clock domain, including the NoC's ports that face the design. The integrator
resets them with it, and no AXI or NoC transaction survives a fabric reset. Inside the top the partitions' fabric
sides, ``u_noc0``, ``u_noc1`` and the write-combining buffers reset together.

Crossing reset handshake
------------------------

All crossings of a partition between lclk and fclk (the write buffer, both command FIFOs, the ID FIFO, the
reorder buffer and the order counters) share one reset handshake. The link controller L in lclk drives
``l_hold`` and the fabric controller F in fclk drives ``f_hold``, and each crosses through a two-flop
synchronizer. Each controller also sends its own reset state, ``in_reset``, a flop loaded with its synchronized
reset. It crosses through a two-flop synchronizer that the receiving side's reset clears
(``u_link_xreset/u_reset_sync`` and ``u_fabric_xreset/u_reset_sync``).

A domain reset clears its controller and its traffic state but keeps its crossing ends (the Gray pointers of
the FIFOs, the write buffer and ID FIFO pointers, ``wr_done``) as they are, because the other side may still be
sampling them. Its hold is low during the reset and its synchronizers are held at 0. A side clears its own ends
only in HOLD, once it has seen the other hold high, since the other side then no longer samples them.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - State
     - Hold
     - Behaviour
   * - RUN
     - low
     - Traffic flows. On seeing the other hold high or the other side in reset, the side goes to FLUSH.
   * - FLUSH
     - low
     - The side ends what it holds (listed below), then goes to HOLD.
   * - own reset
     - low
     - Controller and traffic state are cleared and the crossing ends are kept. On release, HOLD.
   * - HOLD
     - low, then high
     - The hold rises once its low level has lasted the minimum hold time. With its hold high and the other hold
       seen high, the side clears its own ends.
   * - RELEASE (L only)
     - low
     - L lowers ``l_hold`` once its ends are clear and the high level has lasted the minimum hold time. On seeing
       ``f_hold`` fall, L waits the settling time and enters RUN if every crossing FIFO reads empty and
       ``wr_done`` reads 0. Otherwise, and whenever it sees F in reset, it goes back to HOLD.
   * - HOLD to RUN (F only)
     - high, then low
     - F, with its ends clear and having seen ``l_hold`` high and then low, waits the settling time and enters
       RUN, lowering ``f_hold``, if every crossing FIFO reads empty and it does not see L in reset. Otherwise it
       forgets that it saw ``l_hold`` high and waits for it again.

L always lowers its hold first, and F lowers its hold as it enters RUN. A side that sees the other hold fall cannot
tell a release from a reset of the other side, whose ends may not be clear yet. The reset state and the empty check
tell them apart, so neither side enters RUN while it sees the other in reset. A side that sees anything but empty
FIFOs returns to HOLD, and the handshake runs again once the other side leaves its reset. ``rx_ready`` and
``rx_np_ready`` are high only in RUN, apart from the end of a TLP in progress described below.

The minimum hold time lets the other side's synchronizer catch every level of a hold. A two-flop synchronizer
takes up to three destination cycles, and the crossing bound adds 0.9 ns:

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Direction
     - Slowest destination
     - Needed
     - Minimum hold
   * - fclk to lclk
     - lclk4, 2.0 ns
     - 3 x 2.0 + 0.9 = 6.9 ns
     - 8 fclk cycles (7.27 ns)
   * - lclk to fclk
     - fclk, 0.909 ns
     - 3 x 0.909 + 0.9 = 3.63 ns
     - 4 lclk cycles (4.0 ns at Gen5)

The settling time is 4 cycles of the receiving side's own clock after it sees the hold change. Every count was
sent at least one source cycle before the hold, so its copy has landed by then. ``in_reset`` changes at the same
clock edge as the hold, so the settling time covers it too. The 8-cycle minimum reset lets the other side see a
reset in the same way, 8 fclk cycles (7.27 ns) against the 6.9 ns that lclk4 needs.

FLUSH on the link side follows a fabric reset only, since a link reset takes L straight to HOLD. In it L does
this:

- A TLP in progress is taken to its ``rx_eop`` with ``rx_ready`` high and its beats are dropped, so the
  transaction layer never has half a TLP left. ``rx_ready`` is low from the next cycle, and ``rx_np_ready`` is low
  outside RUN. Both are registers, so a header can still be taken in the first cycle of FLUSH. A read header
  taken then is queued and kept, and a write is taken to its end and dropped.
- Write headers, write pieces in flight and their payload are dropped.
- Reads in the read header queue that the cutter has not started are kept, and are served normally after the
  handshake.
- A read that the cutter has started is cut to its end. Its remaining pieces go to the read queue and end with
  CA, while its pieces already completed stay completed, so the host can see SC completions and then one CA. The
  piece marked last always reaches ``atu_cpl``, so the discard rule ends at that request.
- Every piece in the read queue and every allocated entry whose data has not landed ends as a CA completion
  without AXI. An entry whose landing L has already seen completes normally with SC, because the reorder buffer
  keeps its contents. Under the discard rule a request gets one CA completion and nothing after it.
- The flush ends once no TLP is in progress at the pins, no read is being cut, the cutter, match and translation
  stages hold no piece, the read queue and the tracker are empty and no completion is being sent. It therefore
  waits for ``tx_ready``, since the CA completions must be sent.

F enters FLUSH a few fclk cycles after ``lrst_n`` falls, once it sees L in reset. In FLUSH F stops issuing AW and
AR, sends the remaining W beats of each AW already issued (each has its whole payload in the buffer), takes and
discards all outstanding R and B, and then goes to HOLD. Write pieces still in the write command FIFO are dropped
when the ends are cleared. A B taken in FLUSH still counts in ``wr_done``, which is cleared afterwards.

Outcome of each reset
---------------------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Reset
     - In reset and at the ports
     - Requests in flight
     - First access after the reset ends
   * - ``lrst_n`` of port N
     - Port N's link side. ``rx_ready``, ``rx_np_ready`` and ``tx_valid`` are low, and a completion being sent
       stops where it is. Registers, the fabric side and other ports keep working.
     - All requests of port N held in the link side are dropped, with their pending completions. F sees L in
       reset, and issues no further AW or AR, at most two link cycles and three fclk cycles after ``lrst_n``
       falls. Until then it may still issue write pieces and reads already in its command FIFOs. Writes issued on
       AXI complete in memory, and reads issued are taken and discarded.
     - ``rx_ready`` rises once both controllers are in RUN. A beat offered in the first cycle after
       ``lrst_n`` rises waits for it and is then served normally.
   * - ``frst_n``
     - The fabric side of all partitions, both NoC ports of the top and the NoC's ports. L sees F in reset and
       enters FLUSH while ``frst_n`` is still low. Without a TLP in progress ``rx_ready`` falls within 10 lclk
       edges after ``frst_n`` falls at Gen5 and 8 at Gen4. A TLP in progress is taken to its ``rx_eop`` and
       dropped. ``rx_ready`` and ``rx_np_ready`` then stay low until both controllers are in RUN after
       ``frst_n`` rises. Registers keep working.
     - Reads in the read header queue are kept and served after the handshake. A read being cut ends with CA, after
       any SC completions of its first pieces. Each other accepted read whose landing the link side has not seen
       ends with one CA completion for its request, and one whose data landed completes normally. A read accepted
       after ``frst_n`` falls and before L sees the reset may also get CA. Writes not yet issued on AXI are
       dropped, writes issued on the NoC may or may not have reached memory, and a write split by a swap may be
       applied in part. The reorder buffer keeps its contents (the macros have no reset).
     - The fabric side ports are idle until the synchronizer releases. ``rx_ready`` then rises as for a link
       reset, and traffic restarts with empty buffers.
   * - ``crst_n``
     - The register file and ``atu_reg_port``. ``reg_ack`` stays low and a request waits. Link and fabric
       traffic keep flowing.
     - All EN bits clear at once. Pieces matched after the link side sees the enables fall miss (writes
       dropped, reads UR, the rest of a read request discarded). Pieces matched earlier complete as matched.
       Fields and CPL_ID clear during the reset once the link side reports every entry disabled, a report being
       trusted after four reset cycles.
     - All registers but STATUS read their reset values. A field write in the first cycle after the reset is
       taken when the reset lasted 8 cclk cycles or more and the link clock ran or ``lrst_n`` was low, because
       the clear is then done and the lock open.

A posted write accepted after ``frst_n`` falls and before L sees the reset may be dropped, while a later read of
the same address accepted in the same cycles is kept in the read header queue and served after the handshake.
That read then returns the data from before the write. The write was exposed to the reset, which may drop it, so
the outcome is allowed, and the testbench must accept the old or the new data for such a read.

Link and fabric resets may overlap in any order. Reads accepted before the link reset then get no completion, as
after a link reset alone, and writes see the fabric reset's effect. A fabric reset in the handshake of a link reset
makes the handshake run again, and L does not enter RUN while it sees F in reset.

A completion sent while a register reset clears CPL_ID carries the old or the cleared completer ID, and one built
within 6 cclk cycles after ``crst_n`` rises may still carry the old one, provided the reset lasts at least 4 cclk
cycles, which lets a take-over under way end before the copy is reloaded. The bench
does not check it across a register reset.

Rate switch
===========

The transaction layer changes the link rate as follows:

1. It holds ``rx_valid`` low and ``tx_ready`` low from before ``rate_sel`` changes.
2. It changes ``rate_sel`` (1 for lclk5, 0 for lclk4).
3. The enable of the old clock falls after two of its falling edges, and only then does the enable of the new
   clock rise, after two falling edges of the new clock. ``rate_ack``, a register in lclk, follows on the first
   rising edges of the new clock.
4. Once ``rate_ack`` equals ``rate_sel`` and its clock has changed, the transaction layer releases
   ``rx_valid`` and ``tx_ready``.

The link side only pauses while its clock is off, and the crossings keep their state. Requests in flight complete
after the switch without loss, duplication or reordering. The fabric side and AXI traffic continue throughout, and
R beats land in the reorder buffer while the link clock is off. The switch takes two periods of each clock plus
the synchronization, under 15 ns in either direction. Because each enable changes only while its clock is low, the
mux output has no high or low pulse shorter than half a lclk5 period (500 ps, against the specification's 450 ps).
At Gen4 the partition moves one beat per lclk4 cycle, 8 GB/s each way.

Clocks and test
===============

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 20 38

   * - Clock
     - Source
     - Period
     - Modes
     - Tree target
   * - lclk5
     - PHY, per port
     - 1.000 ns
     - ``gen5``
     - after the mux, skew 80 ps, insertion 350 ps
   * - lclk4
     - same PLL, per port
     - 2.000 ns
     - ``gen4``
     - the same tree and targets
   * - fclk
     - NoC PLL
     - 0.909 ns
     - ``gen5``, ``gen4``
     - top port to every register, skew 100 ps, insertion 600 ps
   * - cclk
     - register port
     - 10 ns
     - ``gen5``, ``gen4``
     -
   * - sclk
     - tester
     - 10 ns
     - ``shift``
     -

At the top the link clocks are ``p<N>_lclk5`` and ``p<N>_lclk4``. No other clock is created.

- ``atu_lclk_mux`` is built from kit cells. Each input has a two-flop enable synchronizer on its falling edge,
  and each input may request its enable only while the other input's final enable is low. The gated clocks are
  ORed. The last enable stages are ``u_en5_q`` and ``u_en4_q``. The four mux flops have no reset and no scan and
  settle within three falling edges of their running clocks.
- The mux output passes a test mux (``atu_clock_mux2``, sclk while ``test_mode`` is high) and drives one tree
  for both rates in each partition.
- Each partition passes its fclk and cclk pins through the same test mux and is a complete scan unit by
  itself. The top muxes fclk and cclk for its own logic only and feeds the partitions from its ports unmuxed,
  so each register sees one test mux on its path.
- Mode ``gen5`` holds the output of ``u_en4_q`` at 0 by case analysis and mode ``gen4`` holds that of
  ``u_en5_q``. Only the idle input is disabled. The live input keeps its clock-gating check, and no generated
  clock is needed. Both modes hold ``test_mode`` at 0 and mode ``shift`` holds it at 1.
- Link ports are timed against lclk5 in ``gen5`` and lclk4 in ``gen4``, the clocks that reach the boundary.
- Registers on port paths are within 30 ps of its clock's mean arrival, because port budgets count from
  that mean.
- fclk's 600 ps and 100 ps are shared between the levels. The top brings fclk to the partition pins within
  250 ps and 30 ps of each other, and the partition's tree from its pin takes at most 350 ps with 70 ps of skew.
  The partitions' fclk pins hang on a spine of their own (a root buffer, one buffer for each pair of
  neighbouring pins, and delay ahead of the root), whose delay is set by the mean arrival of the top's own
  fclk registers. In the first pass to GDS the partitions' registers lead the top's by 150 ps at the slow
  corner, because the top's handshake logic behind the partitions' AXI outputs takes up to 640 ps where the
  Budgets allow about 460; that lead takes the fclk skew through the hierarchy past its 100 ps, and the skew
  stays open until the handshake logic is shortened.

Crossings use four schemes. Data crosses in Gray-pointer FIFOs or the two-clock macros, single
bits, hold signals and ``rate_sel`` pass two-flop synchronizers, and each domain has a reset synchronizer.
CPL_ID reaches lclk by a toggle handshake: cclk loads a copy and toggles a request, lclk loads the copy when the
synchronized request changes and returns the toggle, and cclk reloads the copy only once it sees that return.

Scan
----

- Each partition has four chains (``scan_in[3:0]`` to ``scan_out[3:0]``), balanced, and the top has four of its
  own (bits 35:32 of the top's scan ports). Bits 4N+3 to 4N of the top's scan ports belong to partition N.
- All flops are scan flops except the four flops of each link mux.
- Each flop takes a synchronous reset from its domain's reset
  synchronizer, because the kit's scan flop has no asynchronous reset. In test mode each synchronizer's output
  is held inactive, and the chains alone set the flops.
- Clock gates are the kit's ICG behind ``atu_clock_gate``, with SE on ``scan_en``. They are open during shift.
- Mode ``shift`` holds ``test_mode`` and ``scan_en`` at 1 and times sclk alone.
- The chains are stitched after global placement. Each chain takes one horizontal band of the level's scan
  flops, so the four chains of a level differ in length by one flop at most (2,223 flops in the partition,
  3,670 or 3,671 in the top). Within its band a chain passes the flops of one clock tree after those of the
  other, so it changes trees at most twice, and it never ends on the first stage of a synchronizer.
- The kit's scan flop has only an inverted output, so every stage inverts. There are no lockup latches. Hold
  between two trees in shift is met with delay cells, like any other hold path.
- Every level port has a buffer, and the scan outputs take the last flop of their chain through it.

Clock trees
-----------

- The link tree starts at the test mux output behind ``atu_lclk_mux``. The raw link clocks ahead of the mux
  get no tree, because the tree builder would balance the mux's enable flops against the whole link tree
  behind the mux and clock them late, and the gating check in the mux would then fail. The enable flops get
  one clock buffer of their own on each raw link clock instead, so that no register hangs on a port's net.
- In the partition every other net from a clock port through buffers, muxes and clock gates gets a tree, from
  a list of nets. The top has no raw clock, and its tree builder finds the nets itself, which lets it balance
  branches behind clock gates against free ones.
- Hold is repaired at the fast corner and setup at the slow one, with 10 ps of setup margin at both levels
  and 15 ps of hold margin in the partition (10 at the top). Repair keeps slews 20% under Liberty's limit.
- The top's test muxes for fclk and cclk are moved to the centroid of the top's flops before the trees are
  built, so that each tree starts in the middle of the logic column. They are then fixed, so that the tree
  builder does not clone a root for loads far from the rest. A cloned root gives each copy a tree of its own
  from the port, and every branch is then balanced to the latest one.
- Register-file and RAM clock pins are taken off their nets while the trees are built and then hung on the
  nearest leaf of the register tree of the same net, so that a macro is clocked with the registers around it.
- The partition's flow constraints time every data port against sclk as well, as the shift mode does, so that
  hold at ports whose registers sclk reaches ahead of its mean is repaired in the layout.
- The top's flow constraints count the link ports' 40% from the mean arrival at the partition's link
  registers, which the partition's views write for each corner, as the partition itself does. The top's
  sign-off constraints cannot name that point (the sign-off command's mean arrival counts only a level's own
  registers), so there the link ports are timed from the clock at the top's pin, and flat timing across the
  levels is the check that counts.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 20 10 18 30

   * - Use
     - Macro (um)
     - Count
     - Clocks
     - Organisation
   * - Posted write buffer
     - ``fakeregfile_64x64`` (8.36 x 28.0)
     - 2 per partition
     - write lclk, read fclk
     - 64 entries of 128 bits
   * - Reorder buffer
     - ``fakeregfile_128x64`` (8.36 x 33.6)
     - 4 per partition
     - write fclk, read lclk
     - two banks of 128 lines of 128 bits, 16 lines per ID
   * - Write combining
     - ``fakeram7_64x256`` (33.25 x 46.8)
     - 8 in the top
     - fclk, one port
     - per NoC port, ping and pong of 64 lines of 512 bits

There are 56 macros. Each sits behind a wrapper (``atu_regfile_64x64``, ``atu_regfile_128x64``,
``atu_ram_64x256``) and is simulated with a model of our own that has the LEF's pin names, because the kit's
models have other ports or are empty. The macros have only a typical timing view. They are derated by 10%,
and the figures that rest on them (macro paths, power, IR drop) are estimates.

Budgets
=======

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget
   * - lclk5 register to register
     - 1,000 ps less 30 ps of setup uncertainty, with 5% derates (10% on the macros)
   * - Link ports at the partition pins
     - 40% of the link period outside (400 ps at Gen5, 800 ps at Gen4), so 600 ps and 1,200 ps inside less
       uncertainty
   * - Link ports at the top
     - The top has no link-clock register. Its ``p<N>_`` link ports carry the same 40% and are checked by flat
       timing across the hierarchy, with the strip's west edge at the top's west edge
   * - Partition AXI pins
     - Registered on both sides. The partition's constraints put 65% of the fclk period (591 ps) outside, which
       leaves 318 ps from a port register to the pin or back, less 27 ps of uncertainty
   * - Top side of the AXI pins
     - The remaining 65% carries the top's wire of up to about 250 um, the fclk skew between the two registers
       (at most 100 ps) and the uncertainty, so about 460 ps of wire and cell delay. Flat timing checks the whole
       path
   * - Partition register and scan pins
     - 50% of the cclk or sclk period outside, far from binding
   * - NoC ports
     - 50% of the fclk period (455 ps) outside. Every NoC output leaves a register through at most one
       inverter. Every input reaches a register through a few gates (``awready`` and ``arready`` 1 to 2,
       ``bvalid``, ``bid`` and ``bresp`` 3 to 4, ``rvalid`` and ``rid`` 3 to 5), except ``wready``, which reaches
       the write-combining macros' enable and address pins through 4 to 6 gates
   * - Register port of the top
     - 5 ns outside, against cclk
   * - Crossings
     - ``set_max_delay -ignore_clock_latency 0.9`` with ``set_false_path -hold`` on every crossing in every
       mode
   * - Port registers
     - within 30 ps of their clock's mean arrival

We split the AXI pins 35% to 65% because the partition's AXI logic stands at its east edge next to the pins,
while the top's side must cross the channel and the logic column to ``u_noc0`` or ``u_noc1``, which are beside
four strips and span about 240 um.

A Gray count is safe only while its bits arrive within one period of the clock that launches them. The fastest
source is fclk at 0.909 ns, so one bound of 0.9 ns serves all crossings in all modes. A bound of one
destination period would allow 2 ns from fclk into lclk4 at Gen4, two source periods, and a count could then be
sampled two steps off and release a read ahead of a write.

Header path
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Cycle
     - Unit
     - Work
   * - 0
     - ``atu_rx``
     - input registers at the west pins
   * - 1
     - ``atu_rx``
     - decode, header into the write or read header queue
   * - 2
     - ``atu_split``
     - cut, one piece a cycle
   * - 3
     - ``atu_match``
     - block address against 6 BARs and ``WINDOWS`` windows, one cycle, fixed, hit per window registered
   * - 4
     - ``atu_xlate``
     - lowest hit, its offset selected and registered
   * - 5
     - ``atu_xlate``
     - offset add, 48-bit check, command FIFO
   * - 6
     - ``atu_cmd_cdc``, ``atu_order``
     - write command FIFO, or read queue

A header that finds the cutter free reaches the crossing in 7 link cycles, against the specification's 8. The
offset select is registered before the add because the offset fields are cclk flops. Their path to the first
lclk register is then one AND-OR select, within the 0.9 ns crossing bound.
Later pieces of the same request follow one a cycle, and a read header waits while write headers are cut.

Throughput
----------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Path
     - Rate
   * - Link, each way, per port
     - 128 bits at 1.0 GHz = 16 GB/s at Gen5
   * - Partition AXI port, each channel
     - 128 bits at 1.1 GHz = 17.6 GB/s, 91% busy at the link rate
   * - NoC port, each way
     - 512 bits at 1.1 GHz = 70.4 GB/s, of which four ports use 64 GB/s (91%)
   * - Half-line assembly, per partition
     - one word write every two beats = 0.45 per fclk cycle at the link rate
   * - Write-combining macro
     - 64 GB/s in 32-byte words over two macros = 1.0 G words a second per macro = 0.91 per fclk cycle
   * - NoC reads
     - 64 GB/s in 64-byte reads = 0.91 AR and R beats a fclk cycle
   * - Read return, per partition
     - one line through the hold lines every 4 fclk cycles = 1.0 R beat a cycle, against 0.86 of read data at the
       link rate
   * - Completions
     - 17 beats for 256 bytes, 15.1 GB/s of read data at 100% of the beats

Without assembly registers, four ports would give 3.64 W beats a fclk cycle (64 GB/s in 16-byte beats) against
at most 2 masked beat writes into two macros, and each port would get about 55% of the link rate.

The tracker holds 16 pieces of 256 bytes, 4 KB in flight, which is 256 link cycles of transmit data at Gen5. An
entry is also held for its 17 transmit beats, both crossings and the spread of its four NoC reads, about 70
ns together. The NoC round trip (AR to R at the NoC port) must therefore stay below about 200 fclk cycles
(180 ns) for the transmit stream to stay full. Reads also wait at the fence for the writes before them, but they
hold no tracker entry there.

Throughput measurement
======================

Both figures come from the top-level bench, which drives all eight ports and both NoC ports.

- ``FIGURE link_beats_pct``, run ``test=workload``. Each port's transaction layer keeps ``rx_valid`` high,
  offering aligned 512-byte writes and 512-byte reads in turn to its windows (a read waits while
  ``rx_np_ready`` is low), and keeps ``tx_ready`` high. The bench's NoC answers after 50 ns with 4 ns of jitter
  (55 to 59 fclk cycles after the AR or the last W beat). The bench's NoC answers each read when its own delay is
  up, so answers to different IDs come in any order. The bench counts, for each port and each direction, the beats
  transferred in a window of 2,000 ns that starts 1,000 ns after the traffic starts, every port having been
  programmed before. The figure is the lowest of the sixteen counts divided by the window's link cycles, in
  percent rounded down. The specification requires 100. The run fails below 99, and sign-off's goal holds the
  figure to 100. The run also gives the activity for power. Run ``test=round_trip`` repeats the workload with
  the read round trip spread over 50 to 100 ns (55 to 110 fclk cycles), and then, in a second window that opens
  1,000 ns after the change, with reads answered as in the workload and each B 50 to 100 ns after its burst's
  last W beat (``FIGURE write_round_trip_beats_pct``). Each window fails below 99.
- ``FIGURE read512_cycles``, run ``test=read512``. 320 aligned 512-byte reads at 160 addresses, one at a time on
  each port with ``tx_ready`` high, ports N and N + 4 side by side since they share no NoC port. The NoC answers
  each 64-byte read 55 to 59 fclk cycles after its AR, when due. A quarter of the reads get the latest answers
  allowed to their second piece (its first line, or all its lines, 4 cycles late, the first piece's at once).
  For each read the bench counts link cycles from the first beat of the first completion to the last beat of the
  second, both included. The figure is the largest count, and the run fails on any read over 34, which the
  specification requires.

Floorplan
=========

Partition
---------

The partition is a 5:1 strip, sized so that the cells, taps and macros of the routed partition fill 53% of the
core, the requirements' target. Utilization counts the clock tree and the hold cells, because they take rows like any
other cell, and leaves out filler. The plan's first estimate was a strip of about 255 x 51 um for 26,000 cells.
The outline at RTL freeze was 283.716 x 57.51 um (a core of 281.556 x 56.43 um, 15,888 um\ :sup:`2`), from the
measured area at the freeze (see RTL freeze). The routed partition of run port_route_06, with its clock tree,
hold cells and touch-up buffers, filled 53.5% of that core (8,500 um\ :sup:`2`), so the strip was made 60 sites
wider: 286.956 x 57.51 um (a core of 284.796 x 56.43 um, 16,071 um\ :sup:`2`, which held that area at 52.9%). The
routed partition of run port_route_10, with the read queue of 16 pieces, fills 57.4% of that core, so the 53%
target is missed; the strip has not been sized again for it.

- Link pins and lclk (270 pins) are on the west short edge. AXI, fclk, cclk, register and scan pins (502) are on
  the east short edge. Both fit the 51 um edge on M4 and M6 tracks (48 and 64 nm pitch).
- Logic is placed in data-flow order from west to east. The receive and transmit registers come first, then
  match, translation and cutter, the tracker and completion builder, the macro row at the link-to-fabric
  boundary, and the fclk AXI logic at the east edge.
- The six macros stand unmirrored (R0), flush with the south edge, pins facing west to the link logic. Each has a
  placement-blocked pin channel of at most 12 um in front of it, so the row is at most 6 x (8.36 + 12) = 122 um
  long.
- The 502 east-edge nets then never cross the row. Only the fclk-side macro nets (about 440, the read side of the
  write buffer and the write side of the reorder buffer) pass over it on M5 and M6, where the 33.6 um row height
  gives 525 M6 tracks.
- Signals route on M1 to M6.

Top
---

- The eight strips are stacked north to south along the west (PHY) edge, port 0 at the north, with channels of
  5.4 um (at most 12 um). With the strip of the freeze the top's die was 383.952 x 503.424 um; with the wider
  strip it is 387.216 x 503.424 um (floorplan stage of run top_place_06).
- East of the stack, a logic column holds ``u_noc0`` beside ports 0 to 3, the register port in the middle and
  ``u_noc1`` beside ports 4 to 7.
- The eight ``fakeram7_64x256`` stand in a column along the east edge (8 x 46.8 = 374 um), pins facing west, with
  the NoC pins (2,462) behind them on the east edge.
- The fclk spine runs north to south between the strips and the logic column.
- Signals route on M1 to M7, and only M7 crosses a partition.

Power
-----

- The partition has M1 and M2 rails and M5 and M6 straps (5.4 um pitch for each pair), and the straps are
  its supply pins. The register files get M5 straps of their own over their M4 supply bars.
- The top joins them with M7 straps (0.544 um wide, 10.8 um pitch for each pair) that run over the strips and
  feeds them from an M8 and M9 mesh of 1.6 um straps, 10 um pitch for each pair.
- Each rail has a bump every 50 um in both directions, VDD at (25 + 50i, 25 + 50j) um and VSS at
  (50 + 50i, 50 + 50j) um, each on a 16 um pad. A bump feeds the M9 straps of its rail under its pad at four
  points each. The power grid stage writes these points, and ``make power-sources`` copies them into
  ``signoff/atu_top.power.toml``, which sign-off reads as the supply sources.
- Vias from V6 up are spaced by hand (0.078, 0.1 and 0.114 um cut pitch on V6, V7 and V8), because the grid
  generator's default arrays break the via spacing rules there.
- The specification's 3% static IR drop per rail is shared as 1.0% in the partition and 2.0% in the top, since
  the drops add. The partition takes the smaller share because M7 feeds its straps across its whole area and its
  current runs only a short way down to the rails. The top's mesh carries the current of all eight partitions
  and the macros from the bumps.
- Macro power for the IR analysis is 2.0 mW per ``fakeregfile_128x64``, 1.2 mW per ``fakeregfile_64x64`` and 4.5
  mW per ``fakeram7_64x256``, which is 10.4 mW of macros per partition and 36 mW in the top. These rest on the
  typical-only models and are estimates.

Sizing
======

The requirements estimate 26,000 cells per partition and 15,000 of the top's own logic, about 223,000 in all, and
the Silchar-ATU architecture plan, section Budgets, expects the top nearer 25,000. The counts are these:

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Netlist
     - Cells
     - Run
   * - ``atu_port``, ``WINDOWS`` = 8
     - 34,987
     - the flow's first synthesis (``make port-synth``, build folder ``atu_port/synth``)
   * - ``atu_port``, ``WINDOWS`` = 8
     - 36,906
     - the flow's synthesis of the RTL with the registered offset select (around commit 69e2e2b)
   * - ``atu_port``, ``WINDOWS`` = 4
     - 34,204
     - the same, with ``WINDOWS`` = 4
   * - top's own logic, before the ``atu_noc`` rework
     - 58,792
     - scratch synthesis with the flow's mapping, not in the repository
   * - top's own logic
     - 35,399 (14,666 flops)
     - the flow's synthesis (``make top-synth``) at commit a86a887, with the NoC pin registers

Both levels are off their estimates. The partition is about 32% above the requirements' 26,000, mostly in the
crossing back end, the read header queue and the register fields. It is within the specification's 52,000. The
top's own logic is more than twice the requirements' 15,000 and above the plan's 25,000. It is also above the
specification's 30,000 cells for the top's own logic, and within the sign-off size check, which allows 1.5 times
that. Eight partitions with the top come to about 309,000 cells.

Most of the top's flops sit at the NoC boundary: the half-line assembly registers (8 x 256 bits), the hold
lines (8 x 6 x 512), the R registers (8 x 128), the R input and W output registers (2 x 512 each), the two
staging registers of each partition, the two 20-entry burst queues, the AW and AR output and skid registers and the read tables. The
multiplexers around them are wide, among them a four-way 256-bit select into each macro column, the 512-bit
select of the W data, the head of each burst queue and the quarter and ARID selects of the read return. Later
runs of the flow are recorded in ``runs/`` with their counts.

``WINDOWS`` moves the size most. Each window adds about 130 flops of fields and enables, two 40-bit compares and a
share of the offset select, about 680 cells a window between 4 and 8 in the flow's synthesis. The requirements
plan 8 windows and accept 4 to 16. The design uses ``WINDOWS`` = 4, the count that comes nearest the planned
26,000 cells. Throughput does not change with ``WINDOWS``, because the match is one cycle for any count. The
partition strip in section Floorplan was set from the estimate and is sized again at RTL freeze.

Protocol models
===============

The ordering protocol and the read pipeline were model-checked in Murphi before their RTL was written.
``make model`` builds each model with rumur, compiles the verifier with ``-O2 -mcx16``, runs it on two threads
and fails on any error, on a verifier that cannot be built and on a run longer than 300 s.

- The ordering model is the message model. It holds port 0 completely, the fabric side of port 1 as a single
  writer, the ping and pong buffers of one NoC port, the NoC and the memory. Port 0 receives two posted writes to
  one address and one read of it, in any order, and one link reset and one fabric reset can be asserted and
  released at any point, overlapping too. Every hold, each side's reset state and every group of pointers
  crosses with a delay of its own. A read records its count when it is cut, as the RTL does for a read's first
  piece. It checks that no read returns data older than the newest earlier write that no reset touched, that
  writes are applied in order and never twice, that a CA goes only to a read that a fabric reset overlapped,
  that no message arrives in a state that does not expect it, that both sides' ends are clear when a handshake
  ends, that no beat is accepted in RUN once L sees F in reset and no AW or AR is issued once F sees L in reset,
  and that every state can reach idle with no request open. To keep the run time, an ended read keeps no
  outcome, fields that no rule reads are undefined and the two combining buffers are kept by role.
- The pipeline model is clocked, one rule per lclk edge and one per fclk edge, with every input chosen freely at
  every edge, a synchronizer's late resolution included. It holds two tracker entries, two requests of two
  pieces each with two R beats per hit piece, a read queue of two, the read command FIFO, the reorder lines,
  the ID FIFO and the completion sender, with only the plan's stall (allocation waits for the next entry in
  ring order) and its bypass (completions back to back). It checks ownership of entries, the data of every beat
  sent, completion order, the discard rule and the UR, CA and SC status, and that every piece can end.

.. list-table::
   :header-rows: 1
   :widths: 14 42 14 16 14

   * - Model
     - Size
     - States
     - Run time
     - Result
   * - ordering
     - 2 writes, 1 read, 2 ports, 1 link and 1 fabric reset
     - 6,960,394
     - 178 s, 218 s alongside a Verilator build
     - no error
   * - pipeline
     - 2 entries, 4 pieces in 2 requests, 2 beats
     - 9,208
     - under 1 s
     - no error

The ordering model is near the five-minute limit, so any growth of it needs a cut elsewhere. Each check was
shown able to fail by a one- or two-line change of a scratch copy (a read cut past a waiting write, lines that
close only when full, a swap that leaves lines open, a flush that drops a TLP in progress, RUN without the empty
check, reset states carried but ignored, no discard after a failure, allocation without a free entry, an ID FIFO
push one beat early), and every one gave an error.

The models found these faults, now fixed in this document:

- The handshake as first planned deadlocked when a side missed a short hold pulse, with a fabric reset alone and
  with overlapping resets. A 0.909 ns pulse of fclk is missed outright by lclk4. Holds are now low in reset, every
  level lasts the minimum hold time and L lowers its hold first.
- Clearing a side's crossing ends at its reset let the other side run with a stale pointer copy, and a Gray
  count cleared in one step can be caught as any mix of old and new bits. The ends are now kept at reset and
  cleared in HOLD.
- A fabric-caused flush in mid-TLP left the rest of a write to arrive without its header. The TLP in progress is
  now taken to its end and dropped.
- With holds low in reset, a reset of one side in mid-handshake looked like a release. RUN now requires every
  FIFO to read empty.
- A read cut while a write piece waited at the cutter passed that write. Write priority is now strict.
- Review finding R1 was confirmed, with a lone write then a read and with a swap that left another port's line
  open. The fix as specified passes.

The pipeline model found no fault once two decisions were taken: the read command FIFO and the ID FIFO have no
full flag, and an entry freed in a cycle is allocated at the earliest in the next.

The models leave out addresses, translation, windows, byte enables, strobes and lane realignment, the top's
half-line assembly, staging registers and burst queue, the read header queue and ``rx_np_ready``, the top's 64-byte
read split, its read return and NoC pin registers and the NoC's interleaving, the register reset, the rate switch
and the register port. A model holds one reset of each domain, one read in the message model and two tracker
entries. The sixteen entries and the wrap of the 8-bit counts are argued in this document, not checked.
Metastability is a delay of any length in the message model and a first stage that resolves one cycle late in the
pipeline model, so the minimum hold, minimum reset and settling times are guards in the models and rest on the
arithmetic above and on the crossing bound in the constraints.

RTL freeze
==========

The RTL is frozen at commit e4e708a. A later change to ``rtl/`` or ``macros/`` needs a reason from a run
report, a review or a failing test, and adds a row to the review table. The partition's measured area at the
freeze (run port_route_02, cells, taps and macros after the tree and hold repair) is 8,354.7 um\ :sup:`2`, and
the strip in section Floorplan holds it at 52.6% of the core.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Commit
     - Files
     - Reason
   * - 394b65c
     - ``rtl/atu_noc.sv``
     - Review finding X14: the partitions' ``rready`` reaches only flops in the top (run top_route_02)

Status of the figures
=====================

Apart from the model runs above, the cell counts in Sizing, the unit-bench rates in Write combining in the top
and the workload figure in Throughput measurement, the figures in this document are derived from the
requirements, the kit's LEF and the arithmetic shown. Other measured figures (cell counts of later runs, timing,
utilization, IR drop, ``read512_cycles``) are recorded in the run records with the run that made them.

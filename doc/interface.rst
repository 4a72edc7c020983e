=========================
Silchar-ATU interface
=========================

This is what the partition ``atu_port`` and the top ``atu_top`` show at their ports and registers. The
behaviour behind the ports is in the Silchar-ATU specification.

A stream or AXI transfer takes place at a rising edge of its clock where both valid and ready are high. Once
valid is high it stays high, with the other signals of the transfer stable, until that transfer takes place.
Ready may rise and fall at any time. The design's outputs come from registers in their clock
domains. A control output (a valid, ready or acknowledge) is low from the third clock
edge after its domain's reset input falls until the logic behind it is out of reset and, on the link and fabric
sides, the crossing handshake has ended. Data outputs are not reset and mean nothing while their valid is low.

At power-up the link clock mux must settle before the link side sees a clock edge. Its enable flops have no
reset and settle within three falling edges of the running link clock, so the link side's control outputs are
low from the sixth rising edge of the running link clock after power-up, with ``lrst_n`` low from the start.

Partition ports
===============

Link side (west edge)
---------------------

The link clock domain runs on the output of the glitch-free mux, lclk5 in ``gen5`` and lclk4 in ``gen4``.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``lclk5``
     - in
     - 1
     -
     -
     - Gen5 link clock, 1,000 MHz
   * - ``lclk4``
     - in
     - 1
     -
     -
     - Gen4 link clock, 500 MHz, from the same PLL
   * - ``lrst_n``
     - in
     - 1
     - async
     -
     - link reset, low active, asserted and released asynchronously
   * - ``rate_sel``
     - in
     - 1
     - async
     -
     - 1 selects lclk5, 0 selects lclk4
   * - ``rate_ack``
     - out
     - 1
     - link
     - 0
     - 1 while the mux output runs on lclk5, through a two-flop synchronizer of the mux enable
   * - ``rx_valid``
     - in
     - 1
     - link
     -
     - receive beat offered
   * - ``rx_ready``
     - out
     - 1
     - link
     - 0
     - receive beat taken when ``rx_valid`` is also high
   * - ``rx_np_ready``
     - out
     - 1
     - link
     - 0
     - a non-posted header may start in this cycle
   * - ``rx_sop``
     - in
     - 1
     - link
     -
     - first beat of a TLP (its header)
   * - ``rx_eop``
     - in
     - 1
     - link
     -
     - last beat of a TLP
   * - ``rx_data``
     - in
     - 128
     - link
     -
     - beat, DW0 in bits 31:0
   * - ``tx_valid``
     - out
     - 1
     - link
     - 0
     - completion beat offered
   * - ``tx_ready``
     - in
     - 1
     - link
     -
     - completion beat taken
   * - ``tx_sop``
     - out
     - 1
     - link
     - not reset
     - header beat of a completion
   * - ``tx_eop``
     - out
     - 1
     - link
     - not reset
     - last beat of a completion
   * - ``tx_data``
     - out
     - 128
     - link
     - not reset
     - beat, DW0 in bits 31:0

Fabric side (east edge)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 8 54

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``fclk``
     - in
     - 1
     -
     -
     - fabric clock, 1,100 MHz
   * - ``frst_n``
     - in
     - 1
     - async
     -
     - fabric reset, low active
   * - ``axi_awvalid``
     - out
     - 1
     - fclk
     - 0
     - write address valid
   * - ``axi_awready``
     - in
     - 1
     - fclk
     -
     - write address ready
   * - ``axi_awaddr``
     - out
     - 48
     - fclk
     - not reset
     - address of the first beat, bits 3:0 zero
   * - ``axi_awlen``
     - out
     - 8
     - fclk
     - not reset
     - beats less one, 0 to 15
   * - ``axi_wvalid``
     - out
     - 1
     - fclk
     - 0
     - write data valid
   * - ``axi_wready``
     - in
     - 1
     - fclk
     -
     - write data ready
   * - ``axi_wdata``
     - out
     - 128
     - fclk
     - not reset
     - write data
   * - ``axi_wstrb``
     - out
     - 16
     - fclk
     - not reset
     - byte strobes
   * - ``axi_wlast``
     - out
     - 1
     - fclk
     - not reset
     - last beat of the burst
   * - ``axi_bvalid``
     - in
     - 1
     - fclk
     -
     - write response valid
   * - ``axi_bready``
     - out
     - 1
     - fclk
     - 0
     - write response ready
   * - ``axi_bresp``
     - in
     - 2
     - fclk
     -
     - write response, counted for the fence whatever its value
   * - ``axi_arvalid``
     - out
     - 1
     - fclk
     - 0
     - read address valid
   * - ``axi_arready``
     - in
     - 1
     - fclk
     -
     - read address ready
   * - ``axi_arid``
     - out
     - 4
     - fclk
     - not reset
     - tracker entry of the read
   * - ``axi_araddr``
     - out
     - 48
     - fclk
     - not reset
     - address of the first beat, bits 3:0 zero
   * - ``axi_arlen``
     - out
     - 8
     - fclk
     - not reset
     - beats less one, 0 to 15
   * - ``axi_rvalid``
     - in
     - 1
     - fclk
     -
     - read data valid
   * - ``axi_rready``
     - out
     - 1
     - fclk
     - 0
     - read data ready
   * - ``axi_rid``
     - in
     - 4
     - fclk
     -
     - ID of the read
   * - ``axi_rdata``
     - in
     - 128
     - fclk
     -
     - read data
   * - ``axi_rresp``
     - in
     - 2
     - fclk
     -
     - read response, anything but OKAY (00) fails the piece
   * - ``axi_rlast``
     - in
     - 1
     - fclk
     -
     - last beat of the burst
   * - ``cclk``
     - in
     - 1
     -
     -
     - register clock, 100 MHz
   * - ``crst_n``
     - in
     - 1
     - async
     -
     - register reset, low active
   * - ``reg_req``
     - in
     - 1
     - cclk
     -
     - access requested
   * - ``reg_ack``
     - out
     - 1
     - cclk
     - 0
     - access done, one cycle
   * - ``reg_we``
     - in
     - 1
     - cclk
     -
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - cclk
     -
     - byte offset, bits 1:0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - cclk
     -
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - cclk
     - not reset
     - read data, valid with ``reg_ack``
   * - ``sclk``
     - in
     - 1
     -
     -
     - scan shift clock, 100 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - 1 selects sclk at all clock roots and holds the reset synchronizers inactive
   * - ``scan_en``
     - in
     - 1
     - sclk
     -
     - 1 shifts the chains and opens the clock gates
   * - ``scan_in``
     - in
     - 4
     - sclk
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - sclk
     - 0
     - chain outputs, tied low in the RTL until the chains are stitched

Top ports
=========

For each port N from 0 to 7 the top has the partition's link-side ports with the prefix ``p<N>_``
(``p<N>_lclk5``, ``p<N>_lclk4``, ``p<N>_lrst_n``, ``p<N>_rate_sel``, ``p<N>_rate_ack``, ``p<N>_rx_valid``,
``p<N>_rx_ready``, ``p<N>_rx_np_ready``, ``p<N>_rx_sop``, ``p<N>_rx_eop``, ``p<N>_rx_data``, ``p<N>_tx_valid``,
``p<N>_tx_ready``, ``p<N>_tx_sop``, ``p<N>_tx_eop``, ``p<N>_tx_data``), with the same widths, clocks, reset
values and rules. ``fclk``, ``frst_n``, ``cclk``, ``crst_n``, ``sclk``, ``test_mode`` and ``scan_en`` are as in the
partition and feed all eight. The remaining ports are these:

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 8 54

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``reg_req``, ``reg_we``
     - in
     - 1
     - cclk
     -
     - as in the partition
   * - ``reg_ack``
     - out
     - 1
     - cclk
     - 0
     - as in the partition
   * - ``reg_addr``
     - in
     - 16
     - cclk
     -
     - bit 15 clear selects partition bits 14:12 at offset 11:0, bit 15 set selects the top's registers
   * - ``reg_wdata``
     - in
     - 32
     - cclk
     -
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - cclk
     - not reset
     - read data, valid with ``reg_ack``
   * - ``scan_in``
     - in
     - 36
     - sclk
     -
     - bits 4N+3 to 4N feed partition N, bits 35:32 the top's own chains
   * - ``scan_out``
     - out
     - 36
     - sclk
     - 0
     - as ``scan_in``, tied low in the RTL until the chains are stitched
   * - ``noc<K>_awvalid``
     - out
     - 1
     - fclk
     - 0
     - write address valid
   * - ``noc<K>_awready``
     - in
     - 1
     - fclk
     -
     - write address ready
   * - ``noc<K>_awid``
     - out
     - 6
     - fclk
     - not reset
     - {partition within the NoC port, 0000}
   * - ``noc<K>_awaddr``
     - out
     - 48
     - fclk
     - not reset
     - address of the first line, bits 5:0 zero
   * - ``noc<K>_awlen``
     - out
     - 8
     - fclk
     - not reset
     - lines less one, 0 to 3
   * - ``noc<K>_wvalid``
     - out
     - 1
     - fclk
     - 0
     - write data valid
   * - ``noc<K>_wready``
     - in
     - 1
     - fclk
     -
     - write data ready
   * - ``noc<K>_wdata``
     - out
     - 512
     - fclk
     - not reset
     - one line
   * - ``noc<K>_wstrb``
     - out
     - 64
     - fclk
     - not reset
     - byte strobes
   * - ``noc<K>_wlast``
     - out
     - 1
     - fclk
     - not reset
     - last beat of the burst
   * - ``noc<K>_bvalid``
     - in
     - 1
     - fclk
     -
     - write response valid
   * - ``noc<K>_bready``
     - out
     - 1
     - fclk
     - 0
     - write response ready
   * - ``noc<K>_bid``
     - in
     - 6
     - fclk
     -
     - ID of the write
   * - ``noc<K>_bresp``
     - in
     - 2
     - fclk
     -
     - write response
   * - ``noc<K>_arvalid``
     - out
     - 1
     - fclk
     - 0
     - read address valid
   * - ``noc<K>_arready``
     - in
     - 1
     - fclk
     -
     - read address ready
   * - ``noc<K>_arid``
     - out
     - 6
     - fclk
     - not reset
     - {partition within the NoC port, partition ARID}
   * - ``noc<K>_araddr``
     - out
     - 48
     - fclk
     - not reset
     - address of the line, bits 5:0 zero
   * - ``noc<K>_rvalid``
     - in
     - 1
     - fclk
     -
     - read data valid
   * - ``noc<K>_rready``
     - out
     - 1
     - fclk
     - 0
     - read data ready
   * - ``noc<K>_rid``
     - in
     - 6
     - fclk
     -
     - ID of the read
   * - ``noc<K>_rdata``
     - in
     - 512
     - fclk
     -
     - one line
   * - ``noc<K>_rresp``
     - in
     - 2
     - fclk
     -
     - read response

NoC port 0 (K = 0) serves partitions 0 to 3 and NoC port 1 serves partitions 4 to 7, with the partition within
the NoC port numbered 0 to 3.

Receive stream
==============

- A TLP is one beat with ``rx_sop`` high, then its payload beats, the last with ``rx_eop`` high. A read is a
  single beat with both high, or two beats when a 4 DW header carries a digest, which is dropped. The format and the TLP subset are in the Silchar-ATU specification, section Stream
  format and TLP subset.
- ``rx_valid`` may be low between beats, inside a TLP too.
- A write's payload ends after the DWs that its Length gives or at ``rx_eop``. An ECRC digest after the data is
  dropped.
- ``rx_ready`` and ``rx_np_ready`` are registers and never depend on the beat offered in the same cycle.
- The transaction layer may offer a MRd header (any non-posted header) only in a cycle in which ``rx_np_ready``
  is high. ``rx_np_ready`` is high in a cycle when at least 4 of the 8 read header queue entries were free in the
  cycle before. Each of the up to three headers that can arrive after the queue is sampled still finds room. Posted
  writes never wait on ``rx_np_ready``. A non-posted header offered while ``rx_np_ready``
  is high stays offered until ``rx_ready`` takes it, even if ``rx_np_ready`` falls meanwhile.
- ``rx_ready`` falls only while the write header queue or the posted write buffer is short of room, and during a
  reset or a crossing handshake. When a fabric reset starts a handshake in the middle of a TLP, ``rx_ready`` stays
  high until that TLP's ``rx_eop``, its beats are dropped, and ``rx_ready`` is low from the next cycle. It never
  falls because reads are waiting. With ``tx_ready`` held low, posted writes keep flowing while ``rx_np_ready``
  is low.

Transmit stream
===============

- A completion is one header beat with ``tx_sop`` high, then its data beats, the last with ``tx_eop`` high. A
  completion without data is a single beat with both high.
- Once a completion has started, ``tx_valid`` stays high to its last beat. The next completion may start in the
  cycle after the last beat.
- Completions leave in the order in which their pieces were allocated, which is request order, and address order
  within a request.

Link rate
=========

``rate_sel`` is asynchronous. The transaction layer changes it only as the Silchar-ATU specification, section
Rate switch, describes, and the bench checks that it does. Both link clocks must run whenever ``rate_sel``
changes. ``rate_sel`` must not change again before ``rate_ack`` has followed. ``rate_ack`` reads 0 during a link
reset, so a rate switch is made only while ``lrst_n`` is high.

Partition AXI port
==================

The partition is an AXI4 manager with this subset:

- All writes use ID 0, and there is no AWID or BID. AWSIZE is 16 bytes and AWBURST is INCR, and both are tied
  outside the partition with AWLOCK, AWCACHE, AWPROT, AWQOS and AWREGION.
- A write burst is 1 to 16 beats inside one 256-byte block and never crosses 4 KB. W bursts go out in the
  order of their AWs, and middle beats have all strobes set.
- ARID is the tracker entry, 0 to 15, and no ID is outstanding twice. ARSIZE is 16 bytes and ARBURST is INCR, tied
  outside. A read burst is 1 to 16 beats inside one 256-byte block.
- The subordinate returns R beats of one ID in order and may interleave beats of different IDs. RLAST marks the
  last beat of each burst.
- ``axi_bready`` and ``axi_rready`` stay high while the fabric side runs, since the reorder buffer has room for
  every issued read.
- At most 16 write pieces are taken from the command FIFO and not done at any time, so at most 16 bursts wait
  for their B.

NoC ports
=========

Each NoC port is an AXI4 manager with 512-bit data and this subset:

- AWSIZE and ARSIZE are 64 bytes and AWBURST is INCR. These, ARLEN (0) and the AxLOCK, AxCACHE, AxPROT, AxQOS
  and AxREGION fields are not ports, and the integrator ties them.
- A write burst is 1 to 4 beats and never crosses 4 KB. All writes of a partition carry one ID, AWID {p, 0000}.
- An AW is issued when its burst closes and can lead its W data by up to a buffer period. W bursts follow in AW
  order, and while ``noc<K>_awready`` is low the W data of a burst can also precede its AW, as AXI allows.
- Each read is a single 64-byte beat, without ARLEN or RLAST. ARID is {p, partition ARID}.
- The NoC must keep the AXI ordering rules for one ID and answer each AR with exactly one R beat.
- ``noc<K>_bready`` is a register. It is low while the two-entry B input buffer may be full in the next cycle.
- ``noc<K>_rready`` is a register. It is low while the R input register holds a beat that cannot move on in the
  next cycle, because all six hold lines of its partition are full. Such a beat holds up its NoC port until the
  partition has sent the oldest line's last quarter, at most four cycles.

Register port
=============

- The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``, and holds all four stable
  until it samples ``reg_ack`` high.
- The target raises ``reg_ack`` for exactly one cclk cycle per access. A read's data is on ``reg_rdata`` in that
  cycle, and a write returns 0 there.
- The requester may keep ``reg_req`` high after the acknowledge cycle, and the next access then starts in the
  following cycle.
- The partition raises ``reg_ack`` in the cclk cycle after ``reg_req`` rises, and at the earliest at the third cclk
  edge after ``crst_n`` rises.
- At the top, ``reg_ack`` follows ``reg_req`` within 16 cclk cycles whenever ``crst_n`` is high, and the delay
  never depends on a link or fabric clock. While ``crst_n`` is low no access is acknowledged.
- Addresses are byte addresses and bits 1:0 are ignored. An unmapped address reads 0, ignores a write and is still
  acknowledged.

Partition registers
===================

Each register is 32 bits in cclk and is reset by ``crst_n``. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 20 16 8 12 44

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x41545504
     - [31:8] 0x415455, [7:0] ``WINDOWS`` (4)
   * - 0x004
     - CPL_ID
     - RW, locked
     - 0
     - [15:0] completer ID of all completions
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] link side ready (out of reset, handshake done, ``lrst_n`` high), [1] ``rate_ack``, [2] fabric side ready (F in RUN, so low during every crossing handshake)
   * - 0x040 + 0x10 b
     - BAR_CTRL (b = 0 to 5)
     - RW
     - 0
     - [0] EN, [13:8] SIZE_LOG2 (locked)
   * - 0x044 + 0x10 b
     - BAR_BASE_LO
     - RW, locked
     - 0
     - [31:12] base 31:12
   * - 0x048 + 0x10 b
     - BAR_BASE_HI
     - RW, locked
     - 0
     - [15:0] base 47:32
   * - 0x100 + 0x20 w
     - WIN_CTRL (w below ``WINDOWS``)
     - RW
     - 0
     - [0] EN, [10:8] BAR number 0 to 5 (locked)
   * - 0x104 + 0x20 w
     - WIN_BASE_LO
     - RW, locked
     - 0
     - [31:8] base 31:8
   * - 0x108 + 0x20 w
     - WIN_BASE_HI
     - RW, locked
     - 0
     - [15:0] base 47:32
   * - 0x10C + 0x20 w
     - WIN_LIMIT_LO
     - RW, locked
     - 0
     - [31:8] limit 31:8
   * - 0x110 + 0x20 w
     - WIN_LIMIT_HI
     - RW, locked
     - 0
     - [15:0] limit 47:32
   * - 0x114 + 0x20 w
     - WIN_OFFSET_LO
     - RW, locked
     - 0
     - [31:8] offset 31:8
   * - 0x118 + 0x20 w
     - WIN_OFFSET_HI
     - RW, locked
     - 0
     - [16:0] offset 48:32, bit 16 the sign

STATUS bits pass through two-flop synchronizers into cclk. The window covers block addresses from base 47:8 to
limit 47:8, both included. SIZE_LOG2 must be 12 to 47, and any other value gives an undefined match. A window
whose BAR number is 6 or 7 never hits.

Lock
----

A locked field of an entry (a BAR or a window) is written only while the lock of that entry is open, and a write
to it otherwise is acknowledged and ignored. CPL_ID is locked by all six BARs together. The lock of an entry is open
when both hold:

- its EN bit is 0 in cclk, and
- the link side reports its synchronized enable low, or ``lrst_n`` is seen low in cclk.

The EN bit is always writable. A write to BAR_CTRL or WIN_CTRL always sets EN, and sets its locked fields only
while the lock is open, judged before the write. Once EN has been cleared, the lock opens within 8 cclk cycles
of the acknowledge while the link clock runs. ``lrst_n`` must be low while the link clocks are stopped and while
they start (Silchar-ATU specification, section Resets).

The link side takes CPL_ID over through a handshake that runs all the time, within 6 cclk cycles of the write's
``reg_ack`` while the link clock runs. A completion whose header is built before then carries the old completer ID,
one built after carries the new one, and none carries a mix of the two. After a register reset the link side
takes the cleared CPL_ID over within 6 cclk cycles of ``crst_n`` rising.

A register reset clears all EN bits at once. During the reset the locked fields and CPL_ID are cleared once the
link side reports every entry disabled, a report being trusted after four reset cycles. After a register reset of
at least 8 cclk cycles, with the link clock running or ``lrst_n`` low, every field reads 0 and every lock is open
from the first cycle after it. After a shorter reset, or with an entry still reported enabled, the clear waits
until every entry is reported disabled, and locked writes are ignored until then.

Top registers
=============

.. list-table::
   :header-rows: 1
   :widths: 20 16 8 12 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000 to 0x7FFC
     - partition registers
     -
     -
     - partition ``reg_addr`` 14:12, offset 11:0
   * - 0x8000
     - TOP_ID
     - RO
     - 0x41545508
     - [31:8] 0x415455, [7:0] 8 ports

Any other address with bit 15 set reads 0 and ignores writes.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Read after write to the same address, one port
     - The read returns the written data. The read waits at the fence until the write's B is back, and the top
       returns that B only after the NoC has acknowledged all its lines.
   * - Write after read to the same address, one port
     - The order is free. Because a posted write may pass a read waiting at the fence, the read returns the old
       or the new data.
   * - Two writes to one address, one port
     - Applied in order. Each byte ends with the later write's value where its strobe is set.
   * - Two reads, one port
     - Completions leave in request order, and a request's completions in address order.
   * - Two ports writing one NoC address
     - The order between ports is free, and each byte ends with the value of one of the writes. Each port's
       writes stay in order.
   * - A read of one port after a write of another
     - The order is free. The read sees the write only if the write was complete at the NoC when the read
       reached it.
   * - Overlapping windows
     - The lowest-numbered window that hits wins, piece by piece. A request across the limit of one window into
       another uses each window for its pieces, and a piece in no window misses.
   * - Windows on one BAR, or BARs that overlap
     - A window hits only inside the BAR that it names. An overlap of BARs matters only through the windows
       tied to them.
   * - Register write under traffic
     - EN bits take effect always, locked fields only while the lock is open. A piece matched more than 4 link
       cycles after the top's ``reg_ack`` of the write sees the new EN, and so does each request whose header is
       accepted after that. A request whose pieces had all been issued on AXI, or answered, before ``reg_req`` of
       the write rose saw the old one. Pieces in between see either, piece by piece.
   * - BAR and window reprogramming
     - Clear EN, wait 8 cclk cycles after the acknowledge, write the fields, then set EN (with the BAR number in
       the same write for a window). Pieces matched while the entry is disabled miss or hit another window. A
       field write made while the lock is closed is ignored, which a read back shows.
   * - Register access to a port with its link clock stopped or in reset
     - Acknowledged as usual. ``lrst_n`` is low while the link clocks are stopped, so a locked write to an entry
       whose EN bit is 0 is taken.
   * - Rate switch with requests in flight
     - Each request completes after the switch, none is lost, duplicated or reordered, and AXI traffic continues
       during it.
   * - Reset with requests in flight
     - As given for each reset in the Silchar-ATU specification, section Outcome of each reset. Each read that
       was accepted gets its completions, or one UR or CA completion after any successful ones, except after a
       link reset of its port, which drops it. Reads still in the read header queue at a fabric reset are served
       normally after it. A read accepted while a fabric reset or its handshake is pending may get CA, and a
       write accepted then may be dropped while a later read of the same address is kept and returns the older
       data.
   * - Read queues full
     - ``rx_np_ready`` falls and posted writes continue.
   * - ID reuse
     - A tracker entry, and so its AXI ID and NoC ID, is reused only after its data has landed and its completion
       has been read out for sending (up to two of its beats may still wait on the transmit stream) or discarded.

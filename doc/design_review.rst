=============
Design review
=============

The plan was reviewed twice. The first review gave R1 to R11 and the second gave S1 to S6. M1 to M5 are faults
that the ordering model found in the settled design, and X1 to X9 are cases found while the specification and the
RTL were written and simulated, X10 to X17 cases found by the passes through layout, and X18 to X23 traffic cases at the ports found after both levels had been laid out. Each fix is in the Silchar-ATU specification. Bench runs are runs of the top-level
bench, named by their plusargs. The status is fixed when the RTL or the constraints as built contain the fix,
allowed when the case is accepted behaviour, and open while the case still stands.

.. list-table::
   :header-rows: 1
   :widths: 5 31 7 26 23 8

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - A lone 4-byte write, then a read, then nothing. The write-combining line never fills, no swap comes, B never
       returns and the read waits at the fence forever. A swap while another partition's line is half written
       strands that line the same way.
     - high
     - A line closes at its burst's last beat, and a swap closes all open lines of the filling buffer, which
       drains with the bytes it holds.
     - the ordering model, bench run test=strobes
     - fixed
   * - R2
     - Strobes built from start and length. A 1 DW write with First BE 1001 writes bytes 0 to 3, and two 8-byte
       writes to adjacent lines merged into one run write 56 bytes that were never sent.
     - high
     - Bursts are never merged, a NoC burst stays inside its partition burst's 256-byte block, and its strobes
       come from its start and the WSTRB of its own first and last beat.
     - bench run test=strobes
     - fixed
   * - R3
     - Four ports at 16 GB/s give 3.64 beats a fclk cycle against 2 masked beat writes into two single-port
       macros. Each port gets about 55% of the link rate.
     - high
     - A half-line assembly register per partition at the boundary, written into its macro column as one word,
       0.91 word writes a cycle per column at the link rate.
     - scratch unit bench of ``atu_noc``, not in the repository (0.944 W beats a fclk cycle per partition),
       bench run test=workload (FIGURE link_beats_pct, limited elsewhere, X9)
     - fixed
   * - R4
     - A link reset with a 512-byte write half received and 16 reads outstanding. An issued AW never gets its
       last beats, the write buffer pointers disagree, stale R beats land for a reused ID and the order counters
       differ.
     - high
     - An AW is issued only with its whole payload in the buffer. One handshake per partition drains the fabric
       side and clears both ends of all crossings together.
     - bench run test=link_reset, the ordering model
     - fixed
   * - R5
     - A fabric reset alone. The B count jumps from 34 to 0, releasing a fenced read early and then stranding
       later reads, and a command FIFO whose read side alone resets replays old commands.
     - high
     - The same handshake. Reads in the read header queue are served after it, and each other accepted read whose
       data has not landed ends with one CA completion.
     - bench run test=fabric_reset, the ordering model
     - fixed
   * - R6
     - A register access to a port whose link clock is stopped never acknowledges and blocks all eight ports. A
       window written in six accesses is matched half written.
     - high
     - Registers in cclk reset by ``crst_n``, enables synchronized, locked fields writable only while disabled
       at both ends, window fields carried with the piece.
     - bench runs test=regs and test=reg_reset
     - fixed
   * - R7
     - A 512-byte write at 0x4000_0700 across the limit of window 0 into window 1 sends its second half with
       window 0's offset.
     - high
     - Each piece is matched by itself (S1). A translated address outside 48 bits misses.
     - bench run test=windows
     - fixed
   * - R8
     - A crossing bound of one destination period is 2 ns from fclk into lclk4, two source periods. A Gray
       count is then sampled two steps off and a read passes a write.
     - high
     - All crossings are bounded at 0.9 ns in all modes.
     - sign-off checks sdc, exceptions and constrained in modes gen5 and gen4
     - fixed
   * - R9
     - With the macros at the east end, the east-edge nets and the macro nets need 104 to 130% of the horizontal
       tracks at the row, and a back-to-back pair turns one macro away from its logic.
     - high
     - The row stands at the link-to-fabric boundary with the fclk logic east of it, all six macros unmirrored
       with pin channels of at most 12 um.
     - global-route congestion report of the placed partition (``make port-report``), run port_place_03 in
       runs/: no overflow, M2 at 32.8% and M5 at 3.7% over the row
     - fixed
   * - R10
     - Assembly, hold and NoC port registers are about 12,000 flops, beyond the top's 15,000-cell estimate with
       any logic.
     - medium
     - No change of function. The assembly register holds half a line and the first quarter of an R beat
       bypasses the hold register. The top's own logic still comes to 35,399 cells and 14,666 flops with the NoC
       pin registers and the read pacing (58,792 cells before the ``atu_noc`` rework). That is off the estimate and above the
       specification's 30,000, within the size check's 1.5 times (Silchar-ATU specification, section Sizing).
     - cell count of the flow's top synthesis (``make top-synth``, 35,910 cells at commit 3ad3fc3) and the
       sign-off size check, record sizing in runs/
     - open
   * - R11
     - Case analysis on both mux enables removes the live clock's gating check.
     - medium
     - Each mode disables only the idle input's enable.
     - sign-off slack check (gating) in modes gen5 and gen4, sign-off gatesim of run test=rate_switch
     - fixed
   * - S1
     - Matching only the first and last byte. A 4 KB read from 0x1000 with window 0 ending at 0x17FF and window 1
       starting at 0x1900 translates the 256-byte gap with a window's offset.
     - high
     - Cut at 256-byte boundaries before matching and match each piece by its block address.
     - bench run test=windows
     - fixed
   * - S2
     - Completions held back by ``tx_ready`` fill the tracker, reads block the cutter and posted writes wait
       behind them. Posted requests cannot pass non-posted ones.
     - high
     - Read headers queue aside, writes go first at the cutter, and ``rx_np_ready`` guards the read header
       queue.
     - bench run test=ordering
     - fixed
   * - S3
     - A 512-byte read whose first piece misses gets UR and then a successful completion, which the requester
       sees after the request has ended.
     - high
     - After the first UR or CA completion, the rest of the request is discarded.
     - bench runs test=windows and test=ordering, the pipeline model
     - fixed
   * - S4
     - Nothing stopped traffic during a rate switch. A beat could be offered while the mux output is off or on
       the transaction layer's old clock.
     - high
     - The transaction layer holds ``rx_valid`` and ``tx_ready`` low from before ``rate_sel`` changes until
       ``rate_ack`` has followed and its clock has changed. This is a rule for the transaction layer, and the
       bench checks it.
     - bench run test=rate_switch, sign-off gatesim of that run
     - fixed
   * - S5
     - A register reset clears window fields at once while the link side still sees the old enables. A piece
       is then translated with half-cleared fields.
     - high
     - ``crst_n`` clears the enables first and the fields once the link side reports all entries disabled,
       during the reset when it lasts 8 cclk cycles (X7).
     - bench run test=reg_reset
     - fixed
   * - S6
     - After a fabric reset the NoC still returns B and R beats of the old transactions, which land on reused
       IDs.
     - high
     - ``frst_n`` resets the NoC's ports that face the design as well, and no transaction survives it. Inside the
       top the partitions' fabric sides and both ``atu_noc`` reset together.
     - bench run test=fabric_reset
     - fixed
   * - M1
     - A fabric reset alone, or a fabric reset overlapping a link reset. The link side raises and lowers its hold
       within a cycle or two while the fabric side is in reset or slow to sample, so the fabric side never sees
       it and both sides wait forever. A 0.909 ns fclk pulse is missed outright by lclk4.
     - high
     - Holds are low in reset, each hold level lasts a minimum time that covers the other side's synchronizer
       (8 fclk or 4 lclk cycles), and the link side lowers its hold first.
     - the ordering model, bench runs test=fabric_reset and test=link_reset (a fabric reset asserted while a link
       reset is asserted and released, then an access in the first cycle after)
     - fixed
   * - M2
     - A link reset clears the write buffer pointer while the fabric side still samples it. The fabric side
       enters RUN with a stale copy and takes a stale entry as payload, and a Gray count cleared in one step can
       be caught as any mix of old and new bits.
     - high
     - A reset keeps the crossing ends. Each side clears its own ends in HOLD after seeing the other hold high,
       and waits a settling time after the other hold falls.
     - the ordering model, bench run test=link_reset (reset in a half-received write with a second write queued,
       then a write and a read of that address)
     - fixed
   * - M3
     - A fabric reset in the middle of a write TLP. After the handshake the rest of its payload arrives without a
       header, and waiting for its end with ``rx_ready`` low deadlocks.
     - high
     - In a fabric-caused flush ``rx_ready`` stays high to the ``rx_eop`` of the TLP in progress, whose beats are
       dropped, and is low from the next cycle.
     - the ordering model, bench run test=fabric_reset (reset during a 512-byte write payload, then a write and a
       read of that address)
     - fixed
   * - M4
     - A fabric reset during the handshake of a link reset, with a read outstanding. Its hold falls in reset,
       which the link side takes for a release, and a stale landing then completes the read.
     - high
     - RUN only when every crossing FIFO reads empty and the done count reads 0, else back to HOLD. L also
       sees F's reset state and does not enter RUN while F is in reset (X8).
     - the ordering model, bench run test=fabric_reset (reset in the handshake of a link reset, no completion
       for the read)
     - fixed
   * - M5
     - A read cut while a write piece waits at the cutter for room in the command FIFO records a count without
       that write and returns old data.
     - medium
     - A read is cut only when no write piece waits at the cutter.
     - the ordering model, bench run test=ordering (``noc*_awready`` held low until the command FIFO is full,
       then a write and a read of one address)
     - fixed
   * - X1
     - More than 127 short writes waiting for B. The fence's 8-bit signed distance wraps and a read leaves ahead
       of a write.
     - high
     - ``atu_axi`` keeps at most 16 write pieces not done, and counts them done in issue order.
     - bench run test=ordering, with B held back over more than 16 short writes before a read
     - fixed
   * - X2
     - A fabric reset while reads wait in the read header queue. Clearing the front drops them. They never get a
       completion and the host times out.
     - high
     - Reads in the read header queue are kept through the flush and served normally after the handshake. A read
       that the cutter has started ends with CA (X5).
     - bench run test=fabric_reset, with ``tx_ready`` low so that reads queue, then successful completions with
       data after the handshake
     - fixed
   * - X3
     - A register access to a port whose link clock has never run. The lock and STATUS come from flops that were
       never reset. Field writes are taken or not at random.
     - medium
     - ``atu_regs`` synchronizes the raw ``lrst_n`` into cclk, and while it is seen low the link side counts as
       reporting every entry disabled. ``lrst_n`` must be low while a link clock is stopped or starts.
     - bench run test=regs (a port whose link clock is stopped and in reset)
     - fixed
   * - X4
     - A register reset while reads are outstanding clears CPL_ID under completions still to be sent.
     - low
     - None, because the completer ID does not route a completion. Those completions may carry either ID.
     - bench run test=reg_reset, which does not check the completer ID across the reset
     - allowed
   * - X5
     - A fabric reset while a read is being cut. Clearing the front drops the rest of the read, so no piece
       carries the last-piece flag, and the discard state of ``atu_cpl`` can swallow the next request.
     - high
     - The read being cut is cut to its end and its remaining pieces end with CA. The piece marked last always
       reaches ``atu_cpl``, so the discard ends at that request.
     - bench run test=fabric_reset (reset while a 512-byte read is cut, then another read)
     - fixed
   * - X6
     - Gen4, a fabric reset asserted while the link side is in RELEASE. A posted write accepted during the
       handshake is dropped, while a later read of the same address is kept in the read header queue and
       returns the data from before the write.
     - low
     - None. Since X8 the link side goes back to HOLD when it sees the fabric reset, but a write accepted in the
       few cycles before it sees the reset can be dropped the same way. The write was exposed to the fabric
       reset, which may drop it (Silchar-ATU specification, section Outcome of each reset), and the testbench
       accepts the old or the new data for that read.
     - the ordering model, bench run test=fabric_reset
     - allowed
   * - X7
     - A register reset with the link clock running. The cclk copies of the link-side enables reset to enabled,
       so the field clear waited until two cclk cycles after the release and wiped the first field write after
       the reset.
     - high
     - The enable report and ``lrst_n`` synchronizers have no reset and keep sampling. The fields clear during
       the reset once every entry is reported disabled, a report being trusted after four reset cycles, and no
       access is taken in reset.
     - bench run test=reg_reset (a field write in the first cycle after the reset, kept)
     - fixed
   * - X8
     - A fabric reset alone. The link side learned of it only when the fabric side raised its hold after the
       reset, since a hold is low during its own side's reset, and kept accepting requests while ``frst_n`` was
       low.
     - high
     - Each controller sends its reset state through a two-flop synchronizer. A side in RUN that sees the other
       in reset goes to FLUSH, and neither enters RUN while it sees the other in reset.
     - the ordering model (no beat accepted in RUN once L sees F in reset), bench run test=fabric_reset
       (``rx_ready`` low within 16 lclk cycles of ``frst_n`` falling)
     - fixed
   * - X9
     - Sustained 512-byte writes and reads on all eight ports. Reads wait at the fence for the round trip of the
       earlier writes through the top's write combining, and run test=workload at commit a86a887 gives FIGURE
       link_beats_pct 37 against 100.
     - high
     - A read records its fence count once for its request, so writes cut between its pieces no longer hold it
       (36 before). The rest of the shortfall is not yet fixed.
     - bench run test=workload (FIGURE link_beats_pct)
     - open
   * - X10
     - Power-up with the register reset asserted. The count of reset cycles has no reset and can power up as
       already settled, so the flag that requests the field clear is never set and the BAR and window fields
       keep their power-up values. The four-state reset simulation of the placed partition showed every field
       unknown and ``rx_ready`` unknown after reset.
     - high
     - The clear is requested while ``crst_n`` is low, not by a flag set in the first reset cycles.
     - own four-state reset simulation (``make own-reset-atu_port``), bench run test=reg_reset
     - fixed
   * - X11
     - ``axi_wlast`` and ``noc0_wlast``/``noc1_wlast`` are unknown after reset until the first write, because
       they come from registers without reset. AXI ignores WLAST while WVALID is low, but a controller that
       samples it is not protected.
     - low
     - Both are low while no beat is valid.
     - own four-state reset simulation
     - fixed
   * - X12
     - ``axi_arready`` arrives with 35% of the fclk period left and fed the read-count adder, which missed setup
       by 32 ps at the slow corner in the first routed partition.
     - medium
     - The AR handshake is registered before it counts, and the flush status waits for that register.
     - run port_route_01, bench runs test=fabric_reset and test=link_reset (flush)
     - fixed
   * - X13
     - The tree builder balanced the glitch-free mux's enable flops, on the raw link clocks, against the whole
       link tree behind the mux and clocked them 860 ps late, so the mux's gating check failed by 399 ps.
     - high
     - The raw link clocks get no tree; the tree starts at the test mux output.
     - run port_route_01 (gating check +367.9 ps at the slow corner)
     - fixed
   * - X14
     - The top's handshake logic behind the partitions' AXI outputs (``axi_rready`` into the R return's load
       enables and clock-gate enables in ``atu_noc``) takes up to 640 ps at the slow corner, where the Budgets
       leave about 460 ps for the top's side of an AXI pin. With the partitions' registers at the top's mean,
       1,055 such paths missed setup by up to 148 ps in a trial on the partition's tree-stage views.
     - medium
     - ``atu_noc`` takes each partition's ``rready`` into flops only: an R register counts as free when it is
       empty or its partition was ready in the previous cycle, which is exact because a partition lowers
       ``rready`` only while its fabric side is in reset. This also takes three gates off the worst path of
       run top_route_02 (``rvalid_q`` to an R-return clock-gate enable, setup -208.7 ps). An RTL change after
       the freeze, for this finding.
     - runs top_route_02 (trial, tree stage and sign-off ``slack``)
     - fixed
   * - X15
     - Yosys's FSM pass recodes the two crossing-reset state machines one-hot into registers of its own, so
       sign-off's ``rtl`` check cannot pair ``u_link_xreset.running``'s next state with the RTL. Behaviour is
       unchanged (gate-level simulation and equivalence pass).
     - low
     - Synthesis runs without Yosys's FSM pass, so the state machines keep their RTL state registers, and
       sign-off's ``rtl`` check passes (run port_route_04). Listing the state registers under ``[[retimed]]``
       had left 2,268 registers unproved and was not kept.
     - runs port_route_03 and port_route_04 (sign-off ``rtl``)
     - fixed
   * - X16
     - The partitions' timing views relate every pin to sclk as well as to its functional clock, for the shift
       mode, and case analysis does not reach inside a view. In gen5 and gen4 the top's sign-off therefore
       timed fclk paths into the partitions' pins against sclk (setup -842.1 ps) and read 16,936 fclk and cclk
       paths between the partitions and the top as crossings.
     - medium
     - The top's gen5 and gen4 constraints disable the views' sclk arcs, and the top's crossing list takes the
       partitions' resets, rate selects and functional pins on the reason of the partition's own crossings
       check.
     - run top_route_02 (sign-off slack and crossings, second runs)
     - fixed
   * - X17
     - The partition's LEF obstructions follow the extent of its routed wires, so a repair stage that routes
       the partition again moves them (57.371 to 57.407 um), and the top, made with the earlier LEF, fails
       sign-off's ``macros`` check.
     - low
     - None yet: the next pass of the top reads the LEF written after the repair stage.
     - run top_route_02 (sign-off ``macros``)
     - open
   * - X18
     - A read waits in the read queue (tracker full, ``tx_ready`` low, or its later piece behind a stream of
       writes at the cutter) while more than 127 write pieces received after it are done. The 8-bit distance
       from its recorded count then reads negative, and the read and every later read of the port never leave.
     - high
     - Each read queue entry has a release flag, set in the first cycle in which its count is seen done and
       taken over by later pieces of a released read (section Ordering). An RTL change after the freeze.
     - bench run test=ordering (24 reads behind 200 writes with ``tx_ready`` low; a two-piece read behind 200
       write pieces with R held)
     - fixed
   * - X19
     - A NoC that holds ``awready`` low from an accepted AW until that burst's last W beat deadlocks the top.
       The W data of an accepted AW can wait in the filling buffer for a swap, the swap waited for staged bursts
       to enter the queue, and they entered only once the AW skid register emptied, on a later ``awready``.
     - high
     - Each partition has a spare staging register, a NoC burst starts only while it is free, and the swap no
       longer waits for a push (section Write combining in the top). The other waits of W and R handshakes in
       ``atu_noc`` and ``atu_top`` were read in the RTL: each waits on its own transfer's ready or on earlier
       transfers. A partition's first W beat of a new NoC burst waits for the push of an earlier burst, whose W
       data is already queued. An RTL change after the freeze.
     - bench run test=traffic (one NoC port so for the whole run, the other for its second half)
     - fixed
   * - X20
     - With a NoC that answers different IDs out of AR order, two lines of one partition that arrive back to
       back hold the shared R input register, ``rready`` and every other partition's data for up to four
       cycles. The workload fell to 67% of the link rate with answers 50 ns plus up to 4 ns after the AR, and to
       40% with 50 to 100 ns.
     - high
     - Architecture change of the read return: six hold lines per partition in a ring in place of the hold
       register of three quarters and the shared quarter-0 register (section Read return in the top). AR issue
       is unchanged. Three lines met the 4 ns spread but gave 73% with 50 to 100 ns, four and five lines 87%
       and 96%. The six lines cost about 22,000 flops over the two NoC ports, measured by the flow's synthesis
       of ``atu_noc`` alone, and take the top's own logic further past its cell estimate. An RTL change after
       the freeze.
     - bench runs test=workload and test=round_trip
     - fixed
   * - X21
     - A 512-byte read whose second piece lands late by the NoC's jitter leaves one idle link cycle between its
       two completions (35 link cycles in about one read of 80 to 150). A partition's lines come back at one R
       beat a fclk cycle, so the second piece lands at least 16 fclk cycles after the first, and the completion
       builder needed the same time from landing to header for both pieces, leaving about 2.5 ns against 4 ns of
       jitter.
     - medium
     - A later piece of a request sends its header as its first line arrives, two link cycles sooner than a
       first piece, and a beat needs a second line only when its piece starts off a line's first DW (section
       Tracker, reorder buffer and completions). The first piece keeps its wait. An RTL change after the freeze.
     - bench run test=read512 (320 reads, a quarter with the latest answers allowed to the second piece)
     - fixed
   * - X22
     - The completer ID, a cclk register, reached the completion header in the link clock without a
       synchronizer. A CPL_ID write near a link clock edge could give a completion bits of the old and the new ID,
       or a metastable ``tx_data`` flop, and the partition's crossing entry claimed that no completion was built
       while the ID changed, which UR completions contradict.
     - medium
     - CPL_ID reaches lclk by a toggle handshake that runs all the time, from a copy that changes only between
       take-overs (section Clocks and test). The crossing entries name the handshake. An RTL change after the
       freeze.
     - sign-off ``crossings`` of the partition (without the old entry, the RTL before the change shows 32 unlisted
       crossings into ``u_cpl.tx_data`` and ``skid_data``), bench run test=regs (old or new ID only)
     - fixed
   * - X23
     - With each B 50 to 100 ns after its burst's last W beat, well inside the full-rate write round trip, the
       workload fell to 89 to 91% of the link rate. Each read waits at the fence for the B of the write received
       before it, the read queue of 8 pieces (four 512-byte reads) filled first, and ``rx_np_ready`` then held
       the stream.
     - high
     - A read queue of 16 pieces (section Ordering). Beyond about 200 fclk cycles of write round trip the top's
       16 NoC write bursts without B per partition bind, with any queue depth. An RTL change after the freeze.
     - bench run test=round_trip (second window)
     - fixed

Bench workload: link_beats_pct from 37 to 99
============================================

Run ``test=workload`` of the top-level bench (seed 1): every port alternates aligned 512-byte writes and
512-byte reads with ``tx_ready`` always high, the NoC model answers after 55 fclk cycles with up to 4 cycles of
jitter, and the figure is the lower of receive and transmit beats per link cycle over 2,000 ns starting 1,000 ns
after every port is ready. The goal is at least 100.

.. list-table::
   :header-rows: 1

   * - Commit
     - link_beats_pct
     - read512_cycles
     - Change
   * - f43bca5
     - 37
     - 34
     -
   * - 5b8fa40
     - 37
     - 34
     - every piece of a read uses the write count of its first piece
   * - 3ad3fc3
     - 99
     - 34
     - each partition reads at most one NoC line every four fclk cycles

At 37, ``rx_ready`` never fell, but reads waited on ``rx_np_ready`` for 935 of 1,500 cycles and the tracker was
full. The first fix removed false fence waits (later pieces of a read waiting for writes received after the
read) and moved the figure by nothing, so the fence was not the limit. The trace then showed the NoC R channel
at 0.37 lines per fclk cycle: a partition's four line reads went out in consecutive cycles, came back back to
back, and each line held the shared R input register for up to four cycles while its partition's hold register
drained, stalling the other three partitions. Spacing each partition's line reads to one every four fclk cycles
(17.6 GB/s, above the link's 16 GB/s) keeps every AR slot busy with four ports active and lifted the figure to 99.

Receive runs at 100% on every port. Transmit loses 1 to 6 of 2,000 cycles on ports 3 to 7 whenever a read's
fence wait (the previous write's round trip through the write combining, 102 to 120 ns) sets a new maximum in
the window. A 3,000 ns warm-up gave 99 too. The fence queue of 8 pieces covers about 136 link cycles of reads,
so it hides a NoC write response of up to about 70 fclk cycles; a 16-piece queue held 99 up to 120 cycles but
costs 3,387 cells a partition and was not taken. The figure stays open at 99 in ``signoff/pending``.

NoC that answers when due
-------------------------

The bench's NoC now answers each read when its own delay is up, so answers to different IDs come back in any
order, and the window starts 1,000 ns after the traffic starts, every port having been programmed before. Run
``test=round_trip`` repeats the workload with the read round trip spread over 55 to 110 fclk cycles. The bench
of commit f3676cb, seed 1:

.. list-table::
   :header-rows: 1

   * - RTL
     - test=workload
     - test=round_trip
     - ``rready`` low while R offered (workload, round_trip)
   * - 9d7c775 (one hold register per partition)
     - 67
     - 40
     - 889 of 2,200 cycles, 1,410 of 2,200
   * - db29eb2 (three hold lines)
     - 99
     - 73
     -
   * - c8abc0c (six hold lines)
     - 99
     - 99
     - 0 of 1,882 cycles, 117 of 1,998 (noc0)

Four and five hold lines gave 87 to 89 and 95 to 97 in run ``test=round_trip`` over seeds 1 to 3, six lines 99
for each seed. Transmit still loses 0 to 6 of 2,000 cycles a port to the fence waits described above, and
receive runs at 100%.

Not run: seeds other than 1 for run ``test=workload``, and either run at Gen4.

Write round trip
----------------

With the workload's reads as in the measurement and each B 55 to 110 fclk cycles after its burst's last W beat
(in order within the ID, so up to 115 cycles), the read queue of 8 pieces gave 89 to 91 on seeds 1 to 4:
``rx_ready`` never fell, but reads waited on ``rx_np_ready`` for 25 to 112 cycles a port. Each read waits at
the fence for the B of the write received just before it, and 8 pieces (four 512-byte reads, 136 link cycles)
were used up before that B came, so the cutter and then the stream stopped behind the queue. The read queue now
holds 16 pieces (``QUEUE_LOG2`` = 4 in ``atu_order``). A first trial of the bench, run ``test=write_round_trip``
with the write timing from the start, gave these figures (AW to B at the NoC port, fclk cycles, over the window):

.. list-table::
   :header-rows: 1

   * - Read queue
     - Seeds
     - link_beats_pct
     - Lowest rx and tx beats
     - AW to B, mean and max
   * - 8 pieces
     - 1 to 4
     - 89 to 91
     - 1,878 to 1,897 and 1,786 to 1,820
     - 119 to 120, 151 to 153
   * - 16 pieces
     - 1 to 4
     - 99
     - 2,000 and 1,984 to 1,991
     - 127, 154 to 157

Sign-off's bench check allows twelve runs, so the case went into run ``test=round_trip`` as a second window,
which opens 1,000 ns after the NoC's timing changes (``FIGURE write_round_trip_beats_pct``). On seeds 1 to 4 it
gives 90 to 91 with 8 pieces and 100 with 16. It reads 100 where the first trial read 99: after 4 us of traffic
the fence waits have set their maxima before the window opens, so the second window is kinder than a fresh start.
The 8-piece figure still rose from 88 to 93 as that wait grew from 300 to 3,000 ns in a scratch copy of the
bench.

Longer write round trips, with 16 pieces, in a scratch copy of the bench (seeds 1 to 3, B the given fclk cycles
after the last W beat):

.. list-table::
   :header-rows: 1

   * - B after last W
     - link_beats_pct
     - AW to B, mean and max
   * - 100 to 110
     - 99
     - 144, 156 to 157
   * - 130 to 140
     - 99
     - 174, 186
   * - 160 to 170
     - 99
     - 199 to 203, 213 to 216
   * - 180 to 200
     - 82 to 85
     - 203 to 207, 227 to 234

At 180 to 200 cycles no read waits on ``rx_np_ready``; ``rx_ready`` falls for 157 to 297 cycles a port, because
each partition's 16 NoC write bursts without their B are all open (15.6 on average). A buffer swap splits a
piece, so 2,024 NoC bursts carried 1,424 pieces on seed 1, about 1.4 a piece. The specification's full-rate write
round trip of about 200 fclk cycles is that limit.

With 16 pieces, run ``test=workload`` gives 99 on seeds 1 to 6 (lowest transmit 1,993 to 1,996) and the first
window of run ``test=round_trip`` 99 on seeds 1 to 6 (1,980 to 1,987). The bench runs seed 1 only.

Twenty seeds
------------

A scratch copy of the bench at commit b43e24e, built with Verilator as the bench's own build does, ran seeds 1
to 20 of runs ``test=workload`` and ``test=round_trip``. A second variant of run ``test=round_trip`` also spread
each B over 55 to 110 fclk cycles after its burst's last W beat in the first window (write jitter 55 in place
of 4), and a probe in the copy kept each port's largest read latency (request header to the first completion
beat) from the start of the traffic. Neither change is in the bench.

.. list-table::
   :header-rows: 1

   * - Window
     - link_beats_pct by seed
     - Lowest transmit count
   * - ``test=workload``
     - 99 on all 20
     - 1,991
   * - ``test=round_trip``, read round trip spread
     - 99 on 14, 98 on 6 (seeds 8, 14, 15, 17, 18, 19)
     - 1,965 (seed 8)
   * - ``test=round_trip``, write round trip spread
     - 100 on all 20
     - 2,000
   * - both round trips spread (variant)
     - 99 on 4, 98 on 14, 97 on seed 8, 96 on seed 19
     - 1,937 (seed 19)

Every port received all 2,000 beats in every window. On seeds 1, 8 and 19, in both variants of the first window
(48 port windows), a port's transmit shortfall equalled the growth of its largest read latency inside the window,
in link cycles, in 47 of them; the other read 1 cycle short against 4 ns of growth. The reads arrive at the
transmit stream's own rate, so the stream never makes up a longer wait. The seed-1 figure of the bench is
therefore not the lowest that the design gives.


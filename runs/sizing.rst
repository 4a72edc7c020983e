Sizing: cell counts of the first syntheses and the choice of WINDOWS
====================================================================

Counts of the flow's synthesis (``flow/synth.tcl``, ASAP7 SS libraries, scan-twin flops, delay-driven ABC),
buffers and ties included. The partition's count is for one copy.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Cells
     - Flops
     - Planned
   * - atu_port, ``WINDOWS`` = 8
     - first full synthesis, commit c846cea
     - 34,987
     - 8,412
     - 26,000
   * - atu_port, ``WINDOWS`` = 8
     - after the registered offset select, near commit 69e2e2b
     - 36,906
     - 9,391
     - 26,000
   * - atu_port, ``WINDOWS`` = 4
     - the same RTL with four windows
     - 34,204
     - not read
     - 26,000
   * - atu_port, ``WINDOWS`` = 4
     - ``make port-synth`` at commit 3ad3fc3
     - 34,967
     - 8,896
     - 26,000
   * - atu_top, own logic
     - first version of ``atu_noc``, scratch synthesis with the flow's mapping
     - 58,792
     - 20,096
     - 15,000 (30,000 in the limits)
   * - atu_top, own logic
     - half-line assembly and burst queue, commit 0d81e3a
     - 34,513
     - 14,270
     - 15,000 (30,000 in the limits)
   * - atu_top, own logic
     - ``make top-synth`` at commit 3ad3fc3
     - 35,910
     - 14,682
     - 15,000 (30,000 in the limits)

Each window costs about 680 cells between 4 and 8 windows (its base, limit and offset registers, two 40-bit
comparators, the offset select and the register read mux). Even at four windows the partition is about a third
over the 26,000 that the requirements estimate, so we set ``WINDOWS`` = 4, the value in 4 to 16 that comes
nearest. The rest of the excess is in the crossing back end (16-deep read command and ID FIFOs, the tracker, the
completion line buffer), the 8-entry read header queue and the cclk register fields, none of which depends on
``WINDOWS``. Throughput does not depend on ``WINDOWS``.

The top's own logic is off the requirements' 15,000-cell estimate by more than twice, and over the 30,000 of the
limits file, though within the sign-off size check's 1.5 times. Its flops are the assembly registers (one half
line per partition), the R input, hold and R registers, the W output register and the closed-burst queue, and
the rest is wide multiplexing of 128-bit and 512-bit data. Review finding R10 foresaw this and stays open: the
plan's estimate is to be corrected, or the top's architecture changed, at RTL freeze.

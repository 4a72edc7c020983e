atu_port route 06: the touch-up stage in the chain, and SIGNOFF PASS
====================================================================

The partition at the frozen RTL (its files unchanged since commit e4e708a), with the databases of run
port_route_05 up to the repair stage and the touch-up stage (``flow/touchup.tcl``) now between the repair
stage and the final stage. ``make port-eco`` ran the repair stage again first, since its script had been
split into ``flow/eco.tcl`` and ``flow/eco_procs.tcl``; at ``NUM_THREADS=8`` its database came out byte for
byte the same as run port_route_05's. Then ``make port`` (touch-up, final stage, views, flow report), and
``signoff run signoff/atu_port.toml -j 10 --record`` in full (folder ``build/signoff/atu_port``, 14
minutes). The flow is that of the commit that adds this record.

What changed in the touch-up stage, and why
-------------------------------------------

- The one clock leaf over the stage's bar (``clknet_leaf_4_fabric_clk``, 90.3 ps at the slow corner) drove
  20 registers and the write clock pins of two register-file macros, whose pins lie up to 38 um below the
  registers. Its buffer's own output slew (85.2 ps) made up most of the registers' slew. The stage now splits
  such a leaf: a second BUFx12, fed from the same parent net (so at the same depth), takes the macros' clock
  pins and stands at their middle; the leaf's buffer keeps its 20 registers and its place. In run
  port_route_05's trial the leaf's buffer was moved to its loads' middle instead, and its longer input wire
  made the registers' slew worse (74.5 ps at the typical corner at sign-off).
- Every net is routed again on its kept guides (``touchup_route_all`` in
  ``flow/settings/atu_port_touchup.tcl``), since routing only the touched nets and their neighbours stopped
  twice with DRT-1231 on nets that had not been touched.
- The final stage reads the touch-up stage's database (``FINAL_INPUT=touchup`` in the Makefile).

Touch-up stage
--------------

From the stage's log (``build/atu_port/touchup/touchup.log``):

- Before, on its own extraction of the repair stage's database: setup +2.6 ps, hold +11.0 ps.
- One leaf split (2 loads to the second buffer); repair_design inserted 1 buffer; setup repair within 15 ps
  resized 14 cells, swapped pins on 1 and cloned 1; hold repair within the usual margin inserted 90 buffers.
  106 cells changed, legalized with the others locked.
- Router, 45,974 nets on their kept guides: 15,345, 1,860, 1,252, 38, 13, 9, 9 and 0 violations; 53 min
  40 s, 19.0 GB peak.
- After, on a new extraction: setup +14.3 ps, hold +12.6 ps. Clock pin slew at the slow corner: worst
  68.9 ps (``u_wbuf.read_ptr[5]_reg/CLK``), 56 pins over 60 ps there (the bar of sign-off is 60 ps at the
  typical corner).

Final stage, flow report (extracted, both corners)
--------------------------------------------------

.. code-block:: text

   setup_slow           14.3
   hold_slow            29.1
   setup_fast          102.7
   hold_fast            12.6
   cells 45456  flops 8892  macros_um2 1591.7  cells_um2 6860.0  core_um2 15888.2  utilization_pct 53.5  target_pct 53
   vt_share_pct  LVT 83.4  RVT 16.0  SLVT 0.7

Sign-off
--------

The last line of the run:

.. code-block:: text

   SIGNOFF PASS atu_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures (``runs/signoff.csv`` was written by this run): setup slack +10.1 ps and hold slack +11.9 ps
over every mode and corner, power 63.0 mW, cell area 6,860.0 um2, 56,226 timed endpoints. The clocks check
passes all 27 items (run port_route_05: 9 pins over 60 ps at the typical corner), DRC passes on 36 of the
die's 174 windows (14,395 markers in 14 rules that stock blocks break too are not judged), IR passes, and
the mutants check reads 100% of all mutants and 95% of the control set by the partition's own bench. The
two pending rows of the partition (slack and clocks) were taken out before the run.

Own checks and figures on this database
---------------------------------------

- lclk5 tree, measured on the final database with the flow's extraction at the slow corner
  (``constraints/atu_port_gen5.sdc``), from the merge gate's output over its 6,884 registers: skew 88.2 ps,
  insertion 365.4 ps (limits 80 and 350 ps; run port_route_05: 87.9 and 365.4 ps). The touch-up stage does
  not touch the link tree's branches. The fclk registers lie within 79.0 ps.
- Utilization: 53.5% of the core against 53% (the touch-up's 92 buffers added 0.1 point).
- Own gate-level checks on the final netlist (``make own-reset-atu_port own-scan-atu_port own-rate``): the
  four-state reset passes (no control output unknown after any reset, 15 s), the scan flush passes (4
  chains, every length as traced, 43 s), and the rate switch passes (18 reads and 18 writes across Gen5 to
  Gen4 and back; shortest mux output pulse 520 ps high and 480 ps low, against 450 ps; 1,003 s).

.. image:: atu_port_route_06.png

The routed partition of this run, from the final stage's report (``flow/report.tcl``), scaled to 1,200
pixels.

Built again from a clean checkout
---------------------------------

``make NUM_THREADS=8 port`` at commit 9244484 (whose partition files are this run's) on a new machine with an
empty build folder, its cores at 2.0 GHz. Every figure it printed up to its repair stage equals this run's and
run port_route_05's: tree stage setup -1.5 ps and hold +11.8 ps after 5,981 hold buffers; global route setup
-27.8 then -14.5 ps and hold -0.5 then +5.6 ps after 286 hold buffers; 491,356 vias; repair stage setup -25.6
then +10.3 ps and hold +3.5 then +15.0 ps after 367 hold buffers. Detailed routing took 1 h 48 min (17.2 GB
peak) against 41 min before. The machine was taken away during the repair stage's router, so the touch-up
stage, the final stage, the views and sign-off of that build were not reached.

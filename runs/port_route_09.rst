atu_port route 09: a setup ECO stage on run port_route_08's routed partition
============================================================================

Run port_route_08 missed setup at sign-off by 8.2 ps on 7 endpoints, all from the ``axi_wready`` input to
``u_axi.axi_wdata`` registers, through ``hold13378`` (BUFx2, SLVT), a buffer that the touch-up stage's hold repair
had put in series ahead of a clone buffer that drives six of those registers' input gates. Every cell on the
paths was SLVT already, so the VT swap stage could do nothing more. An analysis session on run port_route_08's
final database with sign-off's extraction read the worst hold slack through that buffer as 61.9 ps (fast
corner), against the level's hold margin of 15 ps.

Change
------

A setup ECO stage between the VT swap stage and the final stage (``flow/setup_eco.tcl``, with its extraction in
a session of its own, ``flow/setup_eco_extract.tcl``; ``make port-setup-eco``). On the VT swap stage's routed
database and extraction, each buffer that hold repair inserted on a setup path under 10 ps is taken out where
the worst hold slack at its loads stays at the hold margin and their setup slack rises; otherwise it stays. Only
the nets that gain loads lose their wires and are routed again.

A first trial routed the one changed net with the clock trees' non-default rules still on their nets: the
router counted 446 M1 and M2 spacings between rails and clock nets' kept pin-access wires, and two passes of
ten minutes each left the count unchanged, so that trial was stopped. The stage now takes the rules off every
net before routing, as the top's route_clean stage does; the router then ended its first pass with 0
violations.

Every stage before it is that of run port_route_08 (``make NUM_THREADS=8 port-setup-eco`` reported each as
unchanged), on the RTL of commit 5e8823d, on a machine of 15 cores.

Stages
------

Flow figures at the slow corner (setup) and over both corners (hold), in ps, from the stage's log and the
flow's final report.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Notes
   * - Setup ECO stage, on its extraction of the VT swap database
     - -7.9 (17 paths under 10 ps)
     - +12.3
     - one hold buffer on those paths: ``hold13378`` out (setup at its loads -7.9 to +43.3 ps and hold 61.9
       to 30.9 ps, both read before routing with the old parasitics)
   * - Setup ECO stage, after routing, its own extraction
     - +8.0
     - +12.3
     - 1 net routed again, non-default rules off 156 nets; router 4 minutes, 0 violations; stage 11 minutes
   * - Final stage, final extraction (``make port-final-report``)
     - +8.0 (fclk)
     - +12.3 (fast)
     - 46,522 cells

.. code-block:: text

   fclk                  8.0          0.0        0
   setup_slow            8.0
   hold_slow            20.5
   setup_fast          100.6
   hold_fast            12.3
   cells 46522  flops 8940  macros_um2 1591.7  cells_um2 6924.9  core_um2 16071.0  utilization_pct 53.3  target_pct 53
   vt_share_pct  LVT 81.5  RVT 17.6  SLVT 1.0

The worst setup path is now ``axi_wready`` to ``u_axi.skid_data[17]_reg`` (+8.0 ps), through three
BUFx12f repeaters of the skid data's load enable.

Sign-off
--------

``signoff run signoff/atu_port.toml -j 7 --record`` on the final database (folder ``build/signoff/atu_port``,
18 minutes beside a top tree-stage trial at 7 threads): every check passed but ``slack`` and ``record``, which
failed only because their pending rows (``atu_port:slack``, ``atu_port:record``) no longer named a miss:

.. code-block:: text

   FAIL  slack        72 of 73 items passed, 719 s
           fail pending/*: nothing fails under the pending row atu_port:slack: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row atu_port:record: remove the row

Setup is +7.8 ps (gen5 and gen4, slow corner) and hold +12.3 ps (fast corner); power 61.7 mW; IR drop 0.59%;
crossings 14 of 14. The run recorded its figures in ``runs/signoff.csv``. With both rows gone from
``signoff/pending``, ``signoff run signoff/atu_port.toml -j 5`` on the same database, without ``--record``
(26 minutes beside the top's placement and tree stages):

.. code-block:: text

   PASS  slack        72 of 72 items passed, 746 s
   PASS  record       17 of 17 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1304 s
           note: the deck ran on 36 of the die's 174 windows; --seed draws others
           note: 14644 markers lie in 15 rules that stock blocks break too, and are not judged
   SIGNOFF PASS atu_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Own checks on this netlist
--------------------------

``make -j2 own-reset-atu_port own-scan-atu_port own-rate own-gate-bad`` on the final netlist: the four-state
reset passes (no control output unknown after any reset, 19 s), the scan flush passes (4 chains, all lengths as
traced, 74 s), the rate switch passes (18 reads and 18 writes across Gen5 to Gen4 and back on the netlist with
its slow-corner SDF, 1,125 s), and both bad inputs fail as they must (a cut reset leaves ``tx_valid``,
``tx_sop`` and ``tx_eop`` unknown; a chain with a flop left out breaks after
``u_rx.g_rq[5].entry[21]_reg``). The tree check (lclk insertion from the mux) reads the top's final netlist
too and was not run.

Rebuilt after a refactor
------------------------

After the run above, the path walk and the removal of the non-default rules moved into procedures shared by
the VT swap stage, this stage and the top's route_clean stage (``flow/routed_procs.tcl``), which changes the
keys of the VT swap stage and every later one. ``make NUM_THREADS=8 port-final-report port-views`` ran them
again: the VT swap stage's log and database, the setup ECO stage's database, the final DEF and netlist and all
seven view files came out byte for byte as before; the SPEF and GDS carry the run's date, and were not
compared otherwise. ``signoff run signoff/atu_port.toml -j 6`` on the rebuilt database: SIGNOFF PASS atu_port,
28 passed, the same six not applicable.

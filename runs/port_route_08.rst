atu_port route 08: the partition on the RTL with the fence's release flags and the completer ID handshake
=========================================================================================================

The partition at commit 5e8823d's RTL (review cases X18, X21 and X22: a release flag for each read queue entry,
a later piece's earlier header and the completer ID's handshake into the link clock), built from an empty build
folder with ``make NUM_THREADS=8 port`` on the flow of run port_route_07, unchanged, on a machine of 15 cores.
Synthesis gave 35,181 cells (34,949 before). Then ``signoff run signoff/atu_port.toml -j 7`` in full, without
``--record``, beside a CI run.

Stages
------

Flow figures at the slow corner (setup) and over both corners (hold), in ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Notes
   * - Placement (ideal clocks)
     - +1.7 (fclk)
     - +12.1
     - 37,749 cells, utilization 48.4%
   * - Tree stage, after repair
     - +4.7
     - +13.3
     -
   * - Global route, before and after repair
     - -31.1, then -30.0
     - -16.1, then -9.0
     - no overflow
   * - Detailed route
     -
     -
     - 0 violations, 64 min, 17.5 GB peak
   * - Repair stage, its extraction, then after its repairs
     - -46.3, then +10.1
     - +3.2, then +15.0
     - 7 clock leaves' buffers moved, 264 hold buffers; router 54 min, 0 violations
   * - Touch-up stage, its extraction, then after routing
     - -10.4, then -50.1
     - -2.7, then +9.7
     - 6 clock leaves split, 330 hold buffers; every net routed again (55 min, 0 violations)
   * - VT swap stage, its extraction, then final extraction
     - -38.0, then -7.9 (fclk, 6 endpoints, TNS -29.2)
     - +12.3 (fast)
     - 72 cells swapped in two passes, none in the third; SLVT 1.0% of cells

The flow's final report (``make port-final-report``):

.. code-block:: text

   fclk                 -7.9        -29.2        6
   setup_slow           -7.9
   hold_slow            20.6
   setup_fast          100.6
   hold_fast            12.3
   cells 46523  flops 8940  macros_um2 1591.7  cells_um2 6925.0  core_um2 16071.0  utilization_pct 53.3  target_pct 53
   vt_share_pct  LVT 81.5  RVT 17.6  SLVT 1.0

The six failing paths are those of run port_route_07's last miss: from the ``axi_wready`` input (input delay
590.8 ps) to ``u_axi.axi_wdata`` registers, now through a hold buffer (``hold13378``, BUFx2, 36.4 ps) that the
touch-up stage put on the net shared with the skid data's load enable, a clone buffer and an OA211x2 that drives
9.6 fF (54.4 ps). Every cell on them is already SLVT, so the VT swap stage stops. The touch-up stage's own
repairs cost about 40 ps here, where on run port_route_07 they gained 35.

Sign-off
--------

``signoff run signoff/atu_port.toml -j 7`` (folder ``build/signoff/atu_port``, 22 minutes beside a CI run):
SIGNOFF FAIL atu_port, 26 checks passed, ``slack`` and ``record`` failed, six not applicable.

.. code-block:: text

   FAIL  slack        70 of 72 items passed, 466 s
           fail setup/gen5/SS: -0.008191 ns (at least 0), axi_wready to u_axi.axi_wdata[4]_reg/D; 7 of 18416 endpoints miss, by 0.03096 ns in all
           fail setup/gen4/SS: -0.008191 ns (at least 0), axi_wready to u_axi.axi_wdata[4]_reg/D; 7 of 18415 endpoints miss, by 0.03096 ns in all
   PASS  crossings    14 of 14 items passed, 284 s
   FAIL  record       15 of 17 items passed, 0 s
           fail excepted_endpoints: 1208, recorded as 1264 (within 0.02)
           fail power_mw: 61.736, recorded as 63.093 (within 1.26)

The crossings check passes with the completer ID handshake's entries (2 synchronized toggles, 16 qualified
copy bits). Hold is +12.3 ps, and equivalence, the gate-level bench, DRC (0 judged, 36 of 174 windows), LVS,
IR, clocks and electrical pass. ``record`` compares with run port_route_07's recorded figures, on the RTL before
the changes.

Next: a scripted ECO on the routed database for these six endpoints, for example taking the hold buffer off the
shared net and onto the hold endpoint's own branch, and sizing the OA211 stage, then the final and view
stages again. Not run: the own checks (trees, reset, scan flush, rate run) on this netlist.

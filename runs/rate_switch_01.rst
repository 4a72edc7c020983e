rate_switch_01: the own rate run on run port_route_07's netlist with the link model on the port budget
======================================================================================================

What was run
------------

``scripts/gate_sim.sh rate atu_port`` on run port_route_07's final netlist (``build/atu_port/final``), with and
without its slow-corner SDF, each in a folder of its own, after one change to the testbench's link model
(``tests/gate/gate_link.sv``). The partition's reset run and the gate-level bad-input check were run again on
the same netlist, since they use the same model.

Cause and change
----------------

Run port_route_07's rate run missed (9 completions for 18 reads): at Gen5 the partition's TX outputs change
548 to 560 ps after the rising edge of the link clock, and the model sampled them at the falling edge plus
50 ps, which is inside that transition. The link ports are budgeted at 40% of the link period outside the
partition, so an output is only held to be valid from 60% of the period after the rising edge. The model now
samples the TX outputs 5 ps after that point, with the period taken as twice the high phase of the same cycle
(the benches' link clocks have a 50% duty cycle), so a rate switch never leaves it with the other rate's
period. A tx_ready that the model changes at the falling edge still counts in that cycle.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - Rate, slow-corner SDF
     - ``PASS atu_port rate: 18 reads and 18 writes across Gen5 to Gen4 and back``; mux pulses 521 ps high,
       479 ps low, mux delay 174 ps
     - 809 s
   * - Rate, zero delays
     - pass, 18 reads and 18 writes
     - 16 s
   * - Rate, slow-corner SDF, sample point moved to 55% (a local edit, not kept)
     - ``MISS 2791.880 ns: 9 completions for 18 reads``, as before the change
     - 946 s
   * - Partition reset
     - ``PASS atu_port reset: no control output unknown after any reset``
     - 14 s
   * - Bad inputs (cut reset synchronizer, bypassed scan flop)
     - both miss, as they must
     - 57 s

Not run: the top's reset run, which uses the same model, since the top has no final netlist yet.

Payload, beat and ready checks
------------------------------

A second change to the model and the rate bench closes the first weaknesses that the above left:

- Every completion's beat count is checked against its header (a CplD needs one beat more than its length in
  128-bit beats, a Cpl one beat), as are a completion that ends without ``tx_eop`` and a data beat without a
  header.
- Each write's payload DW is ``{8'h5A, tag, DW index}``, and at the end of the rate run every read completion
  must carry 8 DW equal to what the bench wrote at that address. The NoC-side AXI model answers reads with a
  fill pattern, so the rate bench keeps the window's 4 KB of AXI space itself, written by the W beats under
  their strobes and read back on R.
- ``rx_ready`` and ``rx_np_ready`` are read at the same sample point as the TX outputs; a beat is put on the
  inputs at the falling edge after a sample that showed ready, and counts as taken at the next rising edge.
- The reset benches' verdict counts the link models' misses too (it did not before).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - Rate, slow-corner SDF
     - ``PASS atu_port rate: 18 reads and 18 writes across Gen5 to Gen4 and back``, no miss
     - 701 s
   * - Rate, zero delays
     - pass
     - 15 s
   * - Partition reset
     - pass
     - 13 s
   * - Top reset, on run top_place_07's placed netlist (the top has no final netlist yet) and the partition's
       final netlist
     - ``PASS atu_top reset: no control output unknown after any reset``
     - 203 s
   * - Bad inputs of the gate-level checks
     - both miss, as they must
     - 61 s

Each new check was seen to fail on a bad input, with edited copies of the model or bench at zero delays:

.. code-block:: text

   one payload bit flipped:     MISS 822.640 ns: completion 2 DW 5 is 5a040025, expected 5a040005 from 10000054
   11th TX beat dropped:        MISS 496.205 ns: completion 3 (tag 7) has 2 beats, its header gives 8 DW in 3 beats
   11th TX beat doubled:        MISS 496.205 ns: completion 3 (tag 7) has 4 beats, its header gives 8 DW in 3 beats
   a bit of the AXI memory:     MISS 822.640 ns: completion 1 DW 7 is 5a020017, expected 5a020007 from 1000003c
   rx_np_ready low at a read:   MISS 496.205 ns: read header 15 offered in a cycle with rx_np_ready low
   a link-model miss in reset:  GATE FAIL reset: 1 misses

Weaknesses left
---------------

- The bench moves the model's clock two lclk4 cycles after ``rate_ack``, later than the netlist's mux changes
  over, so the first sample after the switch to Gen4 falls at 55% of that cycle (harmless here, since the
  outputs settle by about 560 ps, but not on the budget).
- In ``switch_rate`` the falling edges of lclk5 and lclk4 coincide, and which of the model's waits fires first
  depends on the simulator's event order.
- A read header may be offered only in a cycle whose ``rx_np_ready`` is high, but that output is valid only
  from 60% of the cycle while inputs must arrive by 40%. The model offers the header at the falling edge after
  a sample that showed it high, and reports a miss of its own if it is low in the cycle of the offer; no run
  here met that case. The interface's rule should say which cycle it means.
- The rate bench's AXI memory copies the AXI model's rules (R beats in AR order, one a handshake); a change
  there would show as data misses.
- Not checked: AR addresses, a completion's byte count and lower address, and the unused lanes of its last
  beat. The model has no reset input, so a completion cut by ``lrst_n`` would count as a beat-count miss.
- The model drives the RX inputs at the falling edge, later than the 40% input budget, which is stricter than
  the budget.
- The model measures from the clock at the partition's pin, while the constraints take the budget from the
  port registers' mean clock arrival; the model is the stricter of the two by the clock's insertion delay.

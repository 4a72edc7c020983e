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

Weaknesses left
---------------

- The bench moves the model's clock two lclk4 cycles after ``rate_ack``, later than the netlist's mux changes
  over, so the first sample after the switch to Gen4 falls at 55% of that cycle (harmless here, since the
  outputs settle by about 560 ps, but not on the budget).
- In ``switch_rate`` the falling edges of lclk5 and lclk4 coincide, and which of the model's waits fires first
  depends on the simulator's event order.
- The model counts end-of-packet beats and compares header tags and status only; a lost or doubled payload
  beat, or wrong payload data, would not be caught.
- ``rx_ready`` and ``rx_np_ready`` are still read at the falling edge, before the 60% point, and the model
  drives the RX inputs at the falling edge, later than the 40% input budget.
- The model measures from the clock at the partition's pin, while the constraints take the budget from the
  port registers' mean clock arrival; the model is the stricter of the two by the clock's insertion delay.

// Unknown-output check of the reset benches, which declare CONTROLS, control and control_name (top bit first), and link_misses().

  logic armed = 1'b0;
  int misses = 0;
  int unknown_seen [CONTROLS];

  function automatic void miss(input string message);
    misses++;
    $display("MISS %0.3f ns: %s", $realtime, message);
  endfunction

  // Sampled mid-cycle in every domain, from the end of the power-on reset on
  always @(negedge lclk5 or negedge fclk or negedge cclk) begin
    if (armed) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if (control[index] === 1'bx || control[index] === 1'bz) begin
          if (unknown_seen[index] == 0)
            miss($sformatf("%s is %b", control_name[CONTROLS-1-index], control[index]));
          unknown_seen[index]++;
        end
      end
    end
  end

  // The link models' own misses (beat counts, handshakes) count too, from the
  // bench's link_misses()
  task automatic finish();
    if (misses + link_misses() == 0)
      $display("GATE PASS reset: no control output unknown after any reset");
    else
      $display("GATE FAIL reset: %0d misses", misses + link_misses());
    $finish;
  endtask

  initial begin
    #20000;
    miss("time-out at 20 us");
    finish();
  end

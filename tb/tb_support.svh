// Run state, random numbers, failure reporting and resets

  string       test_name = "";
  int unsigned seed = 1;
  bit [31:0]   random_state = 32'h1234_5678;
  int          errors = 0;
  bit          finished = 1'b0;
  longint      cycle = 0;
  longint      watchdog_cycles = 600000;
  bit          checks_armed = 1'b0;
  bit          bist_requested = 1'b0;
  bit          decoder_asleep = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // random numbers (xorshift32), the same on every simulator
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // reporting
  int messages = 0;

  function automatic void fail(string message);
    errors++;
    messages++;
    if (messages <= 40) begin
      $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
    end
  endfunction

  // a protocol rule that can break every cycle is reported at its first break only
  int rule_breaks [string];

  function automatic void fail_once(input string rule, input string message);
    if (!rule_breaks.exists(rule)) begin
      rule_breaks[rule] = 0;
      fail(message);
    end else begin
      errors++;
    end
    rule_breaks[rule]++;
  endfunction

  function automatic void note(string message);
    $display("%s cycle %0d: %s", test_name, cycle, message);
  endfunction

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    foreach (rule_breaks[rule]) begin
      if (rule_breaks[rule] > 1) begin
        $display("BENCH FAIL %s: rule \"%s\" broken %0d times", test_name, rule, rule_breaks[rule]);
      end
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endfunction

  // watchdog
  always @(negedge clk) begin
    if (cycle >= watchdog_cycles && !finished) begin
      fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  // drive point in the high phase of aclk; the next aclk edge samples what is driven here
  task automatic aclk_point();
    do begin
      @(negedge clk);
    end while (!aclk);
  endtask

  // Core reset windows, in clk edges: low_edge is the first edge that samples rst_n low,
  // high_edge the first that samples it high again.
  typedef struct {
    longint low_edge;
    longint high_edge;
  } reset_window_t;

  reset_window_t core_resets[$];
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // The synchronizer has two stages, so the core is in reset from just after edge
  // low_edge + 1 to just after edge high_edge + 1. A pixel presented in cycle c
  // comes out in cycle c + 7, so those presented from low_edge - 6 to high_edge may be lost.
  function automatic bit core_reset_covers(input longint cycle_number);
    foreach (core_resets[i]) begin
      if (cycle_number >= core_resets[i].low_edge - 6 && cycle_number <= core_resets[i].high_edge) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // cycles in which the core's ports must be quiet
  function automatic bit core_held(input longint cycle_number);
    foreach (core_resets[i]) begin
      if (cycle_number >= core_resets[i].low_edge + 1 && cycle_number <= core_resets[i].high_edge) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // edge at which the core leaves its last reset
  function automatic longint core_release_edge();
    if (core_resets.size() == 0) begin
      return 0;
    end
    return core_resets[$].high_edge + 2;
  endfunction

  // asserts rst_n at a clk drive point, for the given number of clk edges
  task automatic assert_core_reset();
    rst_n = 1'b0;
    memory_reset();
    core_resets.push_back('{cycle + 1, NEVER});
    written_frame = -1;
    written_region_free = 1'b0;
    frame_tracker_reset();
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    core_resets[$].high_edge = cycle + 1;
  endtask

  task automatic pulse_core_reset(input int edges);
    @(negedge clk);
    assert_core_reset();
    repeat (edges) @(negedge clk);
    release_core_reset();
  endtask

  // aresetn at aclk drive points; the master's own valids and readies drop with it
  task automatic assert_axi_reset();
    aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    region_base[0] = 20'h00000;
    region_base[1] = 20'h2A800;
  endtask

  task automatic pulse_axi_reset(input int edges);
    aclk_point();
    assert_axi_reset();
    repeat (edges) aclk_point();
    aresetn = 1'b1;
  endtask

  // trst_n is asynchronous: a short pulse at whatever time the caller has reached
  task automatic pulse_tap_reset();
    trst_n = 1'b0;
    #50.0;
    trst_n = 1'b1;
    tap_state_reset();
  endtask

  // all three resets at their minimum lengths, from the current drive point
  task automatic reset_all_minimum();
    fork
      begin
        assert_core_reset();
        repeat (4) @(negedge clk);
        release_core_reset();
        checks_armed = 1'b1;
      end
      begin
        if (!aclk) begin
          @(negedge clk);
        end
        assert_axi_reset();
        repeat (2) aclk_point();
        aresetn = 1'b1;
      end
      begin
        #3.3;
        pulse_tap_reset();
      end
    join
  endtask

  // First reset of a run. The resets start inactive and fall once the clocks run,
  // because an asynchronous clear acts on its falling edge in simulation and a reset
  // that is low from time 0 would leave gated flip-flops at their start values.
  task automatic power_up();
    checks_armed = 1'b0;
    wait_clk(4);
    aclk_point();
    assert_core_reset();
    assert_axi_reset();
    trst_n = 1'b0;
    wait_clk(8);
    aclk_point();
    aresetn = 1'b1;
    trst_n = 1'b1;
    tap_state_reset();
    release_core_reset();
    checks_armed = 1'b1;
    wait_clk(4);
  endtask

// Unit bench of the BIST sequencer with one wrapper of each kind per group
`timescale 1ns/1ps

module mbist_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic bist_start = 1'b0;
  logic tap_request = 1'b0;
  logic traffic = 1'b0;
  int   errors = 0;

  always #4.255 clk = !clk;

  // sequencer
  logic [2:0]  bist_enable;
  logic        bist_valid;
  logic        bist_write;
  logic        bist_port_b;
  logic [8:0]  bist_addr;
  logic        bist_data;
  logic        bist_clear;
  logic        bist_hold;
  logic [13:0] collar_fail;
  logic        bist_busy;
  logic        bist_done;
  logic [13:0] bist_fail;

  odc_mbist dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .bist_start  (bist_start),
    .tap_request (tap_request),
    .bist_enable (bist_enable),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_port_b (bist_port_b),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_hold   (bist_hold),
    .collar_fail (collar_fail),
    .bist_busy   (bist_busy),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  // Functional users act on bist_hold one cycle late, the slowest that the
  // sequencer allows for.
  logic        func_a_en;
  logic        func_a_we;
  logic [8:0]  func_a_addr;
  logic [31:0] func_a_wdata;
  logic        func_b_en;
  logic [8:0]  func_b_addr;
  logic        func_en;
  logic        func_we;
  logic [8:0]  func_addr;
  logic [63:0] func_wdata;

  always_ff @(posedge clk) begin
    func_a_en    <= traffic && rst_n && !bist_hold && ($urandom_range(3) == 0);
    func_a_we    <= $urandom_range(1) == 0;
    func_a_addr  <= 9'($urandom);
    func_a_wdata <= $urandom;
    func_b_en    <= traffic && rst_n && !bist_hold && ($urandom_range(3) == 0);
    func_b_addr  <= 9'($urandom);
    func_en      <= traffic && rst_n && !bist_hold && ($urandom_range(3) == 0);
    func_we      <= $urandom_range(1) == 0;
    func_addr    <= 9'($urandom);
    func_wdata   <= {$urandom, $urandom};
  end

  // macros: 0 group A, 5 group B, 10 and 13 group C
  logic [31:0] enc_a_rdata;
  logic [31:0] enc_b_rdata;
  logic [31:0] dec_a_rdata;
  logic [31:0] dec_b_rdata;
  logic [31:0] table_rdata;
  logic [63:0] pointer_rdata;

  // Release 3 wrappers also take their unit's root clock, gate enable and
  // scan_en, and .* connects them to these. Every unit's gate enable holds
  // bist_hold, so its clock runs free through a BIST run, and the wrappers get
  // the root clock with the enable at 1. Release 1 wrappers have none of them.
  logic root_clk;
  logic unit_enable;
  logic scan_en;

  assign root_clk    = clk;
  assign unit_enable = 1'b1;
  assign scan_en     = 1'b0;

  sram_2p_512x32 u_enc_bank (
    .clk         (clk),
    .rst_n       (rst_n),
    .*,
    .a_en        (func_a_en),
    .a_we        (func_a_we),
    .a_addr      (func_a_addr),
    .a_wdata     (func_a_wdata),
    .a_wmask     ('1),
    .a_rdata     (enc_a_rdata),
    .b_en        (func_b_en),
    .b_we        (1'b0),
    .b_addr      (func_b_addr),
    .b_wdata     ('0),
    .b_wmask     ('1),
    .b_rdata     (enc_b_rdata),
    .bist_enable (bist_enable[0]),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_port_b (bist_port_b),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (collar_fail[0])
  );

  sram_2p_512x32 u_dec_bank (
    .clk         (clk),
    .rst_n       (rst_n),
    .*,
    .a_en        (func_a_en),
    .a_we        (func_a_we),
    .a_addr      (func_a_addr),
    .a_wdata     (func_a_wdata),
    .a_wmask     ('1),
    .a_rdata     (dec_a_rdata),
    .b_en        (func_b_en),
    .b_we        (1'b0),
    .b_addr      (func_b_addr),
    .b_wdata     ('0),
    .b_wmask     ('1),
    .b_rdata     (dec_b_rdata),
    .bist_enable (bist_enable[1]),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_port_b (bist_port_b),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (collar_fail[5])
  );

  sram_1p_256x32 u_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .*,
    .en          (func_en),
    .we          (func_we),
    .addr        (func_addr[7:0]),
    .wdata       (func_wdata[31:0]),
    .wmask       ('1),
    .rdata       (table_rdata),
    .bist_enable (bist_enable[2]),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_port_b (bist_port_b),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (collar_fail[10])
  );

  sram_1p_512x64 u_pointer (
    .clk         (clk),
    .rst_n       (rst_n),
    .*,
    .en          (func_en),
    .we          (func_we),
    .addr        (func_addr),
    .wdata       (func_wdata),
    .wmask       ('1),
    .rdata       (pointer_rdata),
    .bist_enable (bist_enable[2]),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_port_b (bist_port_b),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (collar_fail[13])
  );

  assign collar_fail[4:1]   = '0;
  assign collar_fail[9:6]   = '0;
  assign collar_fail[12:11] = '0;

  // Each macro pin view: BIST_EN and whether the macro samples an access
  // at this edge. BIST_EN must not change within two edges of an access.
  logic [3:0] pin_bist_en;
  logic [3:0] pin_access;
  logic [3:0] pin_bist_write;
  logic [3:0] pin_bist_read;

  assign pin_bist_en[0] = u_enc_bank.u_ram.A_BIST_EN;
  assign pin_bist_en[1] = u_dec_bank.u_ram.A_BIST_EN;
  assign pin_bist_en[2] = u_table.u_ram.A_BIST_EN;
  assign pin_bist_en[3] = u_pointer.u_ram.A_BIST_EN;

  assign pin_access[0] = u_enc_bank.u_ram.A_MEN || u_enc_bank.u_ram.B_MEN
                      || u_enc_bank.u_ram.A_BIST_MEN || u_enc_bank.u_ram.B_BIST_MEN;
  assign pin_access[1] = u_dec_bank.u_ram.A_MEN || u_dec_bank.u_ram.B_MEN
                      || u_dec_bank.u_ram.A_BIST_MEN || u_dec_bank.u_ram.B_BIST_MEN;
  assign pin_access[2] = u_table.u_ram.A_MEN || u_table.u_ram.A_BIST_MEN;
  assign pin_access[3] = u_pointer.u_ram.A_MEN || u_pointer.u_ram.A_BIST_MEN;

  assign pin_bist_write[0] = u_enc_bank.u_ram.A_BIST_EN && u_enc_bank.u_ram.A_BIST_MEN && u_enc_bank.u_ram.A_BIST_WEN;
  assign pin_bist_write[1] = u_dec_bank.u_ram.A_BIST_EN && u_dec_bank.u_ram.A_BIST_MEN && u_dec_bank.u_ram.A_BIST_WEN;
  assign pin_bist_write[2] = u_table.u_ram.A_BIST_EN && u_table.u_ram.A_BIST_MEN && u_table.u_ram.A_BIST_WEN;
  assign pin_bist_write[3] = u_pointer.u_ram.A_BIST_EN && u_pointer.u_ram.A_BIST_MEN && u_pointer.u_ram.A_BIST_WEN;

  assign pin_bist_read[0] = u_enc_bank.u_ram.B_BIST_EN && u_enc_bank.u_ram.B_BIST_MEN && u_enc_bank.u_ram.B_BIST_REN;
  assign pin_bist_read[1] = u_dec_bank.u_ram.B_BIST_EN && u_dec_bank.u_ram.B_BIST_MEN && u_dec_bank.u_ram.B_BIST_REN;
  assign pin_bist_read[2] = u_table.u_ram.A_BIST_EN && u_table.u_ram.A_BIST_MEN && u_table.u_ram.A_BIST_REN;
  assign pin_bist_read[3] = u_pointer.u_ram.A_BIST_EN && u_pointer.u_ram.A_BIST_MEN && u_pointer.u_ram.A_BIST_REN;

  logic [3:0] enable_seen [5];
  logic [3:0] access_seen [5];
  int         writes [4];
  int         reads [4];

  always @(posedge clk) begin
    for (int i = 4; i > 0; i--) begin
      enable_seen[i] <= enable_seen[i-1];
      access_seen[i] <= access_seen[i-1];
    end
    enable_seen[0] <= pin_bist_en;
    access_seen[0] <= pin_access;
    if (rst_n) begin
      // stage 2 is the first edge after the change; stages 1 to 4 must be idle
      for (int m = 0; m < 4; m++) begin
        if (enable_seen[2][m] != enable_seen[3][m]
            && (access_seen[1][m] || access_seen[2][m] || access_seen[3][m] || access_seen[4][m])) begin
          $display("ERROR: macro %0d BIST_EN changed next to an access at %0t", m, $time);
          errors++;
        end
        if (pin_bist_write[m]) begin
          writes[m]++;
        end
        if (pin_bist_read[m]) begin
          reads[m]++;
        end
      end
    end
  end

  // Group order and one group at a time
  int enable_changes;
  logic [2:0] enable_last;

  always @(posedge clk) begin
    enable_last <= bist_enable;
    if (rst_n && bist_enable != enable_last) begin
      enable_changes++;
    end
    if (!$onehot0(bist_enable)) begin
      $display("ERROR: more than one group enabled at %0t", $time);
      errors++;
    end
    if (bist_enable != '0 && !bist_hold) begin
      $display("ERROR: group enabled without bist_hold at %0t", $time);
      errors++;
    end
  end

  // busy length
  int busy_cycles;

  always @(posedge clk) begin
    if (bist_busy) begin
      busy_cycles++;
    end
  end

  // fail flags against done
  // bist_fail may change only at a clk edge with bist_done low both before and
  // after it, so the flags settle at least a cycle before done rises and clear
  // at least a cycle after it falls. Sampled between edges.
  logic        done_last = 1'b0;
  logic [13:0] fail_last = '0;
  logic        reset_last = 1'b0;
  logic [13:0] run_fail = '0;

  always @(negedge clk) begin
    done_last  <= bist_done;
    fail_last  <= bist_fail;
    reset_last <= rst_n;
    if (rst_n && reset_last && bist_fail != fail_last && (bist_done || done_last)) begin
      $display("ERROR: bist_fail went from %014b to %014b on the edge where bist_done went from %b to %b, at %0t",
               fail_last, bist_fail, done_last, bist_done, $time);
      errors++;
    end
    if (bist_done && !done_last) begin
      run_fail <= bist_fail;
    end
  end

  // Crossing model
  // A two-stage synchronizer on an unrelated test clock samples the status
  // bundle {done, busy, fail}, with a path delay of its own on each bit of 0 to
  // SKEW_MAX (a clk period less the setup uncertainty). Sixteen phases of a
  // 20 MHz clock are 3.125 ns apart, so every window of that width or more
  // between two bits is hit. A metastable first stage only moves a bit's
  // arrival, which the delay range already covers. Captures 0 to 15 see done
  // late and the rest early, 16 to 31 see done early and the rest late, and
  // 32 to 47 draw each bit's delay at random.
  localparam int      PHASES = 16;
  localparam int      CAPTURES = 3 * PHASES;
  localparam realtime TEST_PERIOD = 50.0;
  localparam realtime SKEW_MAX = 8.26;
  localparam int      HISTORY = 16;

  logic [15:0] status;
  realtime     change_time [HISTORY];
  logic [15:0] change_value [HISTORY];
  int          change_count = 0;
  realtime     reset_time = -1.0e6;

  assign status = {bist_done, bist_busy, bist_fail};

  always @(status) begin
    change_time[change_count % HISTORY]  = $realtime;
    change_value[change_count % HISTORY] = status;
    change_count++;
  end

  always @(negedge rst_n) begin
    reset_time = $realtime;
  end

  function automatic logic [15:0] status_at(input realtime moment);
    int index;
    for (int back = 1; back <= HISTORY && back <= change_count; back++) begin
      index = (change_count - back) % HISTORY;
      if (change_time[index] <= moment) begin
        return change_value[index];
      end
    end
    return '0;
  endfunction

  // reads by outcome, per step
  int reads_done;
  int reads_done_busy;
  int reads_reset;

  // Done with flags other than those the run ended with is a pass or another
  // run's result. Next to a core reset it is only counted.
  task automatic check_read(input int capture, input logic [15:0] value, input logic near_reset);
    if (value[15]) begin
      reads_done++;
    end
    if (value[15] && value[14]) begin
      reads_done_busy++;
    end
    if (value[15] && value[13:0] != run_fail) begin
      if (near_reset) begin
        reads_reset++;
      end else begin
        $display("ERROR: capture %0d read done with bist_fail %014b at %0t, the run ended with %014b",
                 capture, value[13:0], $time, run_fail);
        errors++;
      end
    end
  endtask

  for (genvar c = 0; c < CAPTURES; c++) begin : capture
    realtime     delay [16];
    logic [15:0] stage0 = '0;
    logic [15:0] stage1 = '0;
    logic        near_reset0 = 1'b0;
    logic        near_reset1 = 1'b0;

    initial begin
      logic [15:0] sample;
      logic [15:0] skewed;

      for (int b = 0; b < 16; b++) begin
        case (c / PHASES)
          0:       delay[b] = (b == 15) ? SKEW_MAX : 0.0;
          1:       delay[b] = (b == 15) ? 0.0 : SKEW_MAX;
          default: delay[b] = SKEW_MAX * $urandom_range(1000) / 1000.0;
        endcase
      end

      #(TEST_PERIOD * (c % PHASES) / PHASES + 0.37);
      forever begin
        for (int b = 0; b < 16; b++) begin
          sample = status_at($realtime - delay[b]);
          skewed[b] = sample[b];
        end
        stage1      = stage0;
        near_reset1 = near_reset0;
        stage0      = skewed;
        near_reset0 = !rst_n || ($realtime - reset_time <= SKEW_MAX);
        check_read(c, stage1, near_reset1);
        #(TEST_PERIOD);
      end
    end
  end

  task automatic clear_reads();
    reads_done = 0;
    reads_done_busy = 0;
    reads_reset = 0;
  endtask

  task automatic show_reads(input string name);
    $display("%s: %0d captures read done, %0d of them with busy, %0d with cleared flags next to a core reset",
             name, reads_done, reads_done_busy, reads_reset);
  endtask

  task automatic start_pulse();
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
  endtask

  task automatic clear_counts();
    for (int m = 0; m < 4; m++) begin
      writes[m] = 0;
      reads[m] = 0;
    end
    busy_cycles = 0;
    enable_changes = 0;
  endtask

  task automatic wait_done(input string name);
    int waited;
    waited = 0;
    while (!bist_done && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (!bist_done) begin
      $display("ERROR: %s: no bist_done after %0d cycles", name, waited);
      errors++;
    end
    repeat (4) @(posedge clk);
  endtask

  // Every macro sees each of the five writing elements and five reading
  // elements once over its depth; the 256-word table ignores the upper half.
  task automatic check_run(input string name, input logic [13:0] expected_fail);
    int depth [4];
    depth = '{512, 512, 256, 512};
    if (bist_busy || bist_hold) begin
      $display("ERROR: %s: busy or hold still set", name);
      errors++;
    end
    if (bist_fail != expected_fail) begin
      $display("ERROR: %s: bist_fail %014b, expected %014b", name, bist_fail, expected_fail);
      errors++;
    end
    if (busy_cycles != 15391) begin
      $display("ERROR: %s: busy for %0d cycles, expected 15391", name, busy_cycles);
      errors++;
    end
    if (enable_changes != 6) begin
      $display("ERROR: %s: %0d enable changes, expected 6", name, enable_changes);
      errors++;
    end
    for (int m = 0; m < 4; m++) begin
      if (writes[m] != 5 * depth[m] || reads[m] != 5 * depth[m]) begin
        $display("ERROR: %s: macro %0d saw %0d writes and %0d reads, expected %0d each",
                 name, m, writes[m], reads[m], 5 * depth[m]);
        errors++;
      end
    end
    $display("%s: fail %014b, busy %0d cycles", name, bist_fail, busy_cycles);
  endtask

  task automatic check_cleared(input string name);
    if (bist_busy || bist_done || bist_fail != '0) begin
      $display("ERROR: %s: busy %b, done %b, fail %014b after the reset",
               name, bist_busy, bist_done, bist_fail);
      errors++;
    end
  endtask

  initial begin
    clear_counts();
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    traffic = 1'b1;
    repeat (50) @(posedge clk);

    // good macros, started from the registers, with a second start ignored
    clear_counts();
    start_pulse();
    repeat (3000) @(posedge clk);
    start_pulse();
    wait_done("good");
    check_run("good", '0);

    // functional access after the run
    traffic = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    force func_a_en = 1'b1;
    force func_a_we = 1'b1;
    force func_a_addr = 9'd7;
    force func_a_wdata = 32'hA5A5_5A5A;
    @(negedge clk);
    force func_a_en = 1'b0;
    force func_b_en = 1'b1;
    force func_b_addr = 9'd7;
    @(negedge clk);
    force func_b_en = 1'b0;
    repeat (2) @(negedge clk);
    if (enc_b_rdata != 32'hA5A5_5A5A) begin
      $display("ERROR: functional read after BIST gave %h", enc_b_rdata);
      errors++;
    end
    release func_a_en;
    release func_a_we;
    release func_a_addr;
    release func_a_wdata;
    release func_b_en;
    release func_b_addr;
    traffic = 1'b1;

    // stuck read bits in group B and group C
    clear_counts();
    force u_dec_bank.b_dout[5] = 1'b1;
    force u_pointer.dout[40] = 1'b0;
    start_pulse();
    wait_done("stuck");
    check_run("stuck", 14'b10_0000_0010_0000);
    release u_dec_bank.b_dout[5];
    release u_pointer.dout[40];

    // the flags clear at the next start, here from the TAP request
    clear_counts();
    @(negedge clk);
    tap_request = 1'b1;
    repeat (10) @(posedge clk);
    if (!bist_busy) begin
      $display("ERROR: TAP request started no run");
      errors++;
    end
    wait_done("tap");
    check_run("tap", '0);

    // a request still high across a core reset starts nothing
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (50) @(posedge clk);
    if (bist_busy || bist_done) begin
      $display("ERROR: a request held across reset started a run");
      errors++;
    end
    tap_request = 1'b0;
    repeat (20) @(posedge clk);
    if (bist_busy) begin
      $display("ERROR: a falling request started a run");
      errors++;
    end

    // a failed run, then a start from the registers into a run with other
    // faults; both edges of done cross with their flags
    repeat (40) @(posedge clk);
    clear_counts();
    clear_reads();
    force u_enc_bank.b_dout[17] = 1'b0;
    force u_table.dout[3] = 1'b1;
    start_pulse();
    wait_done("failed");
    check_run("failed", 14'b00_0100_0000_0001);
    release u_enc_bank.b_dout[17];
    release u_table.dout[3];
    repeat (40) @(posedge clk);
    show_reads("failed");

    clear_counts();
    clear_reads();
    force u_dec_bank.b_dout[5] = 1'b1;
    start_pulse();
    wait_done("restart");
    check_run("restart", 14'b00_0000_0010_0000);
    repeat (40) @(posedge clk);
    show_reads("restart");

    // Core resets around a failed run. rst_n stands for the synchronized core
    // reset here, so it changes at a clk edge.
    clear_reads();
    @(posedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (40) @(posedge clk);
    show_reads("reset after a failed run");
    check_cleared("reset after a failed run");

    // The reset falls between groups, after the decoder bank has failed. In
    // mid-march it would drop BIST_EN one edge after a BIST access, which the
    // macro pin check above flags.
    clear_reads();
    start_pulse();
    do @(negedge clk); while (!bist_enable[1]);
    do @(negedge clk); while (bist_enable[1]);
    @(posedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (40) @(posedge clk);
    show_reads("reset during a failed run");
    check_cleared("reset during a failed run");

    clear_reads();
    start_pulse();
    do @(negedge clk); while (bist_fail == '0);
    @(posedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (40) @(posedge clk);
    show_reads("reset as the flags settle");
    check_cleared("reset as the flags settle");

    clear_reads();
    start_pulse();
    do @(negedge clk); while (!bist_done);
    @(posedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (40) @(posedge clk);
    show_reads("reset as done rises");
    check_cleared("reset as done rises");
    release u_dec_bank.b_dout[5];

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule

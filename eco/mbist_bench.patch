diff -ruN a/tests/unit/mbist/mbist_tb.sv b/tests/unit/mbist/mbist_tb.sv
--- a/tests/unit/mbist/mbist_tb.sv	2026-12-24 10:17:29.536607621 +0000
+++ b/tests/unit/mbist/mbist_tb.sv	2026-12-24 10:29:59.275428562 +0000
@@ -60,13 +60,13 @@
   logic [63:0] func_wdata;
 
   always_ff @(posedge clk) begin
-    func_a_en    <= traffic && !bist_hold && ($urandom_range(3) == 0);
+    func_a_en    <= traffic && rst_n && !bist_hold && ($urandom_range(3) == 0);
     func_a_we    <= $urandom_range(1) == 0;
     func_a_addr  <= 9'($urandom);
     func_a_wdata <= $urandom;
-    func_b_en    <= traffic && !bist_hold && ($urandom_range(3) == 0);
+    func_b_en    <= traffic && rst_n && !bist_hold && ($urandom_range(3) == 0);
     func_b_addr  <= 9'($urandom);
-    func_en      <= traffic && !bist_hold && ($urandom_range(3) == 0);
+    func_en      <= traffic && rst_n && !bist_hold && ($urandom_range(3) == 0);
     func_we      <= $urandom_range(1) == 0;
     func_addr    <= 9'($urandom);
     func_wdata   <= {$urandom, $urandom};
@@ -259,6 +259,144 @@
     end
   end
 
+  // fail flags against done
+  // bist_fail may change only at a clk edge with bist_done low both before and
+  // after it, so the flags settle at least a cycle before done rises and clear
+  // at least a cycle after it falls. Sampled between edges.
+  logic        done_last = 1'b0;
+  logic [13:0] fail_last = '0;
+  logic        reset_last = 1'b0;
+  logic [13:0] run_fail = '0;
+
+  always @(negedge clk) begin
+    done_last  <= bist_done;
+    fail_last  <= bist_fail;
+    reset_last <= rst_n;
+    if (rst_n && reset_last && bist_fail != fail_last && (bist_done || done_last)) begin
+      $display("ERROR: bist_fail went from %014b to %014b on the edge where bist_done went from %b to %b, at %0t",
+               fail_last, bist_fail, done_last, bist_done, $time);
+      errors++;
+    end
+    if (bist_done && !done_last) begin
+      run_fail <= bist_fail;
+    end
+  end
+
+  // Crossing model
+  // A two-stage synchronizer on an unrelated test clock samples the status
+  // bundle {done, busy, fail}, with a path delay of its own on each bit of 0 to
+  // SKEW_MAX (a clk period less the setup uncertainty). Sixteen phases of a
+  // 20 MHz clock are 3.125 ns apart, so every window of that width or more
+  // between two bits is hit. A metastable first stage only moves a bit's
+  // arrival, which the delay range already covers. Captures 0 to 15 see done
+  // late and the rest early, 16 to 31 see done early and the rest late, and
+  // 32 to 47 draw each bit's delay at random.
+  localparam int      PHASES = 16;
+  localparam int      CAPTURES = 3 * PHASES;
+  localparam realtime TEST_PERIOD = 50.0;
+  localparam realtime SKEW_MAX = 8.26;
+  localparam int      HISTORY = 16;
+
+  logic [15:0] status;
+  realtime     change_time [HISTORY];
+  logic [15:0] change_value [HISTORY];
+  int          change_count = 0;
+  realtime     reset_time = -1.0e6;
+
+  assign status = {bist_done, bist_busy, bist_fail};
+
+  always @(status) begin
+    change_time[change_count % HISTORY]  = $realtime;
+    change_value[change_count % HISTORY] = status;
+    change_count++;
+  end
+
+  always @(negedge rst_n) begin
+    reset_time = $realtime;
+  end
+
+  function automatic logic [15:0] status_at(input realtime moment);
+    int index;
+    for (int back = 1; back <= HISTORY && back <= change_count; back++) begin
+      index = (change_count - back) % HISTORY;
+      if (change_time[index] <= moment) begin
+        return change_value[index];
+      end
+    end
+    return '0;
+  endfunction
+
+  // reads by outcome, per step
+  int reads_done;
+  int reads_done_busy;
+  int reads_reset;
+
+  // Done with flags other than those the run ended with is a pass or another
+  // run's result. Next to a core reset it is only counted.
+  task automatic check_read(input int capture, input logic [15:0] value, input logic near_reset);
+    if (value[15]) begin
+      reads_done++;
+    end
+    if (value[15] && value[14]) begin
+      reads_done_busy++;
+    end
+    if (value[15] && value[13:0] != run_fail) begin
+      if (near_reset) begin
+        reads_reset++;
+      end else begin
+        $display("ERROR: capture %0d read done with bist_fail %014b at %0t, the run ended with %014b",
+                 capture, value[13:0], $time, run_fail);
+        errors++;
+      end
+    end
+  endtask
+
+  for (genvar c = 0; c < CAPTURES; c++) begin : capture
+    realtime     delay [16];
+    logic [15:0] stage0 = '0;
+    logic [15:0] stage1 = '0;
+    logic        near_reset0 = 1'b0;
+    logic        near_reset1 = 1'b0;
+
+    initial begin
+      logic [15:0] sample;
+      logic [15:0] skewed;
+
+      for (int b = 0; b < 16; b++) begin
+        case (c / PHASES)
+          0:       delay[b] = (b == 15) ? SKEW_MAX : 0.0;
+          1:       delay[b] = (b == 15) ? 0.0 : SKEW_MAX;
+          default: delay[b] = SKEW_MAX * $urandom_range(1000) / 1000.0;
+        endcase
+      end
+
+      #(TEST_PERIOD * (c % PHASES) / PHASES + 0.37);
+      forever begin
+        for (int b = 0; b < 16; b++) begin
+          sample = status_at($realtime - delay[b]);
+          skewed[b] = sample[b];
+        end
+        stage1      = stage0;
+        near_reset1 = near_reset0;
+        stage0      = skewed;
+        near_reset0 = !rst_n || ($realtime - reset_time <= SKEW_MAX);
+        check_read(c, stage1, near_reset1);
+        #(TEST_PERIOD);
+      end
+    end
+  end
+
+  task automatic clear_reads();
+    reads_done = 0;
+    reads_done_busy = 0;
+    reads_reset = 0;
+  endtask
+
+  task automatic show_reads(input string name);
+    $display("%s: %0d captures read done, %0d of them with busy, %0d with cleared flags next to a core reset",
+             name, reads_done, reads_done_busy, reads_reset);
+  endtask
+
   task automatic start_pulse();
     @(negedge clk);
     bist_start = 1'b1;
@@ -320,6 +458,14 @@
     $display("%s: fail %014b, busy %0d cycles", name, bist_fail, busy_cycles);
   endtask
 
+  task automatic check_cleared(input string name);
+    if (bist_busy || bist_done || bist_fail != '0) begin
+      $display("ERROR: %s: busy %b, done %b, fail %014b after the reset",
+               name, bist_busy, bist_done, bist_fail);
+      errors++;
+    end
+  endtask
+
   initial begin
     clear_counts();
     repeat (5) @(posedge clk);
@@ -401,6 +547,79 @@
       errors++;
     end
 
+    // a failed run, then a start from the registers into a run with other
+    // faults; both edges of done cross with their flags
+    repeat (40) @(posedge clk);
+    clear_counts();
+    clear_reads();
+    force u_enc_bank.b_dout[17] = 1'b0;
+    force u_table.dout[3] = 1'b1;
+    start_pulse();
+    wait_done("failed");
+    check_run("failed", 14'b00_0100_0000_0001);
+    release u_enc_bank.b_dout[17];
+    release u_table.dout[3];
+    repeat (40) @(posedge clk);
+    show_reads("failed");
+
+    clear_counts();
+    clear_reads();
+    force u_dec_bank.b_dout[5] = 1'b1;
+    start_pulse();
+    wait_done("restart");
+    check_run("restart", 14'b00_0000_0010_0000);
+    repeat (40) @(posedge clk);
+    show_reads("restart");
+
+    // Core resets around a failed run. rst_n stands for the synchronized core
+    // reset here, so it changes at a clk edge.
+    clear_reads();
+    @(posedge clk);
+    rst_n = 1'b0;
+    repeat (4) @(posedge clk);
+    rst_n = 1'b1;
+    repeat (40) @(posedge clk);
+    show_reads("reset after a failed run");
+    check_cleared("reset after a failed run");
+
+    // The reset falls between groups, after the decoder bank has failed. In
+    // mid-march it would drop BIST_EN one edge after a BIST access, which the
+    // macro pin check above flags.
+    clear_reads();
+    start_pulse();
+    do @(negedge clk); while (!bist_enable[1]);
+    do @(negedge clk); while (bist_enable[1]);
+    @(posedge clk);
+    rst_n = 1'b0;
+    repeat (4) @(posedge clk);
+    rst_n = 1'b1;
+    repeat (40) @(posedge clk);
+    show_reads("reset during a failed run");
+    check_cleared("reset during a failed run");
+
+    clear_reads();
+    start_pulse();
+    do @(negedge clk); while (bist_fail == '0);
+    @(posedge clk);
+    rst_n = 1'b0;
+    repeat (4) @(posedge clk);
+    rst_n = 1'b1;
+    repeat (40) @(posedge clk);
+    show_reads("reset as the flags settle");
+    check_cleared("reset as the flags settle");
+
+    clear_reads();
+    start_pulse();
+    do @(negedge clk); while (!bist_done);
+    @(posedge clk);
+    rst_n = 1'b0;
+    repeat (4) @(posedge clk);
+    rst_n = 1'b1;
+    repeat (40) @(posedge clk);
+    show_reads("reset as done rises");
+    check_cleared("reset as done rises");
+    release u_dec_bank.b_dout[5];
+
     if (errors == 0) begin
       $display("TEST PASS");
     end else begin

// Line start pointer table. Each line_done pulse writes one 21-bit field of a
// 64-bit word under a bit mask, three lines to a word, and the decoder's reads
// take the cycles in which no write is waiting. The decoder holds ptr_req until
// the one-cycle ptr_ack, which comes four cycles after the request when no write
// is waiting.
module sm_pointers (
  input  logic        clk,
  input  logic        root_clk,
  input  logic        unit_enable,
  input  logic        scan_en,
  input  logic        rst_n,

  input  logic        line_done,
  input  logic        line_done_region,
  input  logic [9:0]  line_done_line,
  input  logic        line_done_valid,
  input  logic [19:0] line_done_start,

  output logic        written,
  output logic        written_region,
  output logic [9:0]  written_lines,

  input  logic        ptr_req,
  input  logic        ptr_region,
  input  logic [9:0]  ptr_line,
  output logic        ptr_ack,
  output logic        ptr_valid,
  output logic [19:0] ptr_start,

  input  logic        hold,
  output logic        busy,

  input  logic        bist_enable,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic        bist_port_b,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // line L sits in word L/3, field L%3; the product form is exact below 2048
  function automatic logic [7:0] word_of(input logic [9:0] line);
    return 8'((21'(line) * 21'd683) >> 11);
  endfunction

  function automatic logic [1:0] field_of(input logic [9:0] line, input logic [7:0] word);
    return 2'(line - 10'(word) * 10'd3);
  endfunction

  // pending write
  // Writes have priority over reads and a pulse comes at most once a cycle, so
  // one register holds each pulse until its write in the next cycle.
  logic        pending;
  logic [8:0]  pending_address;
  logic [1:0]  pending_field;
  logic [9:0]  pending_line;
  logic [20:0] pending_entry;
  logic [7:0]  incoming_word;
  logic        write;

  assign incoming_word = word_of(line_done_line);
  assign write         = pending && !hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= line_done && !hold;
    end
  end

  logic clk_pending;

  odc_clock_gate u_gate_pending (
    .clk         (root_clk),
    .enable      (unit_enable && line_done),
    .test_enable (scan_en),
    .gclk        (clk_pending)
  );

  always_ff @(posedge clk_pending or negedge rst_n) begin
    if (!rst_n) begin
      pending_address <= '0;
      pending_field   <= '0;
      pending_line    <= '0;
      pending_entry   <= '0;
    end else begin
      pending_address <= {line_done_region, incoming_word};
      pending_field   <= field_of(line_done_line, incoming_word);
      pending_line    <= line_done_line;
      pending_entry   <= {line_done_valid, line_done_start};
    end
  end

  // region line counts follow the writes
  assign written        = write;
  assign written_region = pending_address[8];
  assign written_lines  = pending_line + 10'd1;

  // decoder reads
  logic       read_pending;
  logic       read_issue;
  logic       read_request;
  logic [1:0] read_flight;
  logic [8:0] read_address;
  logic [1:0] read_field;
  logic [7:0] request_word;

  assign request_word = word_of(ptr_line);
  assign read_issue   = read_pending && !pending && !hold;
  assign read_request = ptr_req && !read_pending && (read_flight == 2'b00) && !ptr_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_flight  <= '0;
    end else if (hold) begin
      read_pending <= 1'b0;
      read_flight  <= '0;
    end else begin
      read_flight <= {read_flight[0], read_issue};
      if (read_issue) begin
        read_pending <= 1'b0;
      end else if (read_request) begin
        read_pending <= 1'b1;
      end
    end
  end

  logic clk_request;

  odc_clock_gate u_gate_request (
    .clk         (root_clk),
    .enable      (unit_enable && !hold && read_request),
    .test_enable (scan_en),
    .gclk        (clk_request)
  );

  always_ff @(posedge clk_request or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '0;
      read_field   <= '0;
    end else begin
      read_address <= {ptr_region, request_word};
      read_field   <= field_of(ptr_line, request_word);
    end
  end

  // macro
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [63:0] rdata;

  always_comb begin
    case (pending_field)
      2'd0: begin
        write_data = {43'b0, pending_entry};
        write_mask = {43'b0, {21{1'b1}}};
      end
      2'd1: begin
        write_data = {22'b0, pending_entry, 21'b0};
        write_mask = {22'b0, {21{1'b1}}, 21'b0};
      end
      default: begin
        write_data = {1'b0, pending_entry, 42'b0};
        write_mask = {1'b0, {21{1'b1}}, 42'b0};
      end
    endcase
  end

  sram_1p_512x64 u_ptr (
    .clk         (clk),
    .root_clk    (root_clk),
    .unit_enable (unit_enable),
    .scan_en     (scan_en),
    .rst_n       (rst_n),
    .en          (write || read_issue),
    .we          (write),
    .addr        (write ? pending_address : read_address),
    .wdata       (write_data),
    .wmask       (write_mask),
    .rdata       (rdata),
    .bist_enable (bist_enable),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_port_b (bist_port_b),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail)
  );

  // answer once the read data is in the capture register
  logic [20:0] read_entry;
  logic        unused_rdata;

  assign unused_rdata = rdata[63];

  always_comb begin
    case (read_field)
      2'd0:    read_entry = rdata[20:0];
      2'd1:    read_entry = rdata[41:21];
      default: read_entry = rdata[62:42];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ptr_ack <= 1'b0;
    end else begin
      ptr_ack <= read_flight[1] && !hold;
    end
  end

  logic clk_ptr_start;

  odc_clock_gate u_gate_ptr_start (
    .clk         (root_clk),
    .enable      (unit_enable && read_flight[1]),
    .test_enable (scan_en),
    .gclk        (clk_ptr_start)
  );

  always_ff @(posedge clk_ptr_start or negedge rst_n) begin
    if (!rst_n) begin
      ptr_valid <= 1'b0;
      ptr_start <= '0;
    end else begin
      ptr_valid <= read_entry[20];
      ptr_start <= read_entry[19:0];
    end
  end

  assign busy = line_done || pending || ptr_req || read_pending
                || (read_flight != 2'b00) || ptr_ack;

endmodule

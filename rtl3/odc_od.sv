// Overdrive unit. Each current pixel is looked up, per colour, in a 17x17 table
// cell addressed by the high nibbles of the previous-frame level (FIFO head) and
// the current level, and the four corners are blended by the low nibbles. The
// path is fixed at seven cycles from the pixel input: transit register, table
// read, two interpolation stages and the bypass mux at the output registers.
// A frame is overdriven only when the decoder's FIFO holds the previous frame at
// its accepted sof, that frame had the same size and no sof was refused since it.
// Software table accesses take free slots in the table stage.
module odc_od (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        s1_valid,
  input  logic        s1_sof,
  input  logic        s1_sol,
  input  logic [23:0] s1_data,
  input  logic        s1_in_frame,
  input  logic [1:0]  s1_frame_tag,
  input  logic [10:0] frame_width,
  input  logic [9:0]  frame_height,
  input  logic [10:0] previous_width,
  input  logic [9:0]  previous_height,

  input  logic        fifo_valid,
  input  logic        fifo_first,
  input  logic [1:0]  fifo_tag,
  input  logic        fifo_ok,
  input  logic [23:0] fifo_data,
  output logic        od_pop,
  output logic        od_frame_sof,
  output logic [1:0]  od_frame_tag,
  output logic        od_frame_restart,
  output logic        od_starved,

  output logic        pix_out_valid,
  output logic        pix_out_sof,
  output logic        pix_out_sol,
  output logic [23:0] pix_out_data,

  input  logic        ctrl_force_bypass,
  input  logic        tables_loaded,

  input  logic        tbl_req,
  input  logic        tbl_we,
  input  logic [1:0]  tbl_sel,
  input  logic [7:0]  tbl_index,
  input  logic [31:0] tbl_wdata,
  input  logic [31:0] tbl_wmask,
  output logic        tbl_ack,
  output logic [31:0] tbl_rdata,
  output logic        tbl_err,

  output logic        ev_starved,
  output logic        ev_displaced,

  input  logic        bist_enable,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic        bist_port_b,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  input  logic        bist_hold,
  output logic [2:0]  bist_fail
);

  // unit clock gate
  logic gclk;
  logic clock_enable;
  logic pipe_busy;
  logic access_busy;
  logic bist_enable_q;

  odc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // frame decision at the accepted sof
  logic       frame_active;
  logic       accepted_sof;
  logic       refused_sof;
  logic       sof_missed;
  logic       same_size;
  logic       fresh_frame;
  logic       overdrive_allowed;
  logic       head_matches;
  logic       frame_overdrive;
  logic       frame_pixel;
  logic       starve;
  logic       pixel_overdrive;
  logic [1:0] previous_tag;

  // After a refused sof the panel shows other pixels than the decoder holds, and a frame of
  // another size goes to bypass whole, not only where the previous frame lacks its pixel.
  // The decoder then restarts at the frame, so the frame after it can be overdriven.
  assign accepted_sof      = s1_valid && s1_sof && s1_in_frame;
  assign refused_sof       = s1_valid && s1_sof && !s1_in_frame;
  assign same_size         = (frame_width == previous_width) && (frame_height == previous_height);
  assign fresh_frame       = sof_missed || !same_size;
  assign overdrive_allowed = tables_loaded && !ctrl_force_bypass && !bist_hold;
  assign previous_tag      = s1_frame_tag - 2'd1;
  assign head_matches      = fifo_valid && fifo_first && (fifo_tag == previous_tag);
  assign frame_overdrive   = accepted_sof ? (head_matches && overdrive_allowed && !fresh_frame) : frame_active;
  assign frame_pixel       = s1_valid && s1_in_frame && !bist_hold;

  assign od_pop          = frame_pixel && frame_overdrive && fifo_valid;
  assign starve          = frame_pixel && frame_overdrive && !fifo_valid;
  assign pixel_overdrive = od_pop && fifo_ok && overdrive_allowed;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
    end else if (bist_hold) begin
      frame_active <= 1'b0;
    end else if (s1_valid) begin
      frame_active <= s1_in_frame && frame_overdrive && !starve;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sof_missed <= 1'b0;
    end else if (accepted_sof) begin
      sof_missed <= 1'b0;
    end else if (refused_sof) begin
      sof_missed <= 1'b1;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      od_frame_sof     <= 1'b0;
      od_frame_tag     <= '0;
      od_frame_restart <= 1'b0;
      od_starved       <= 1'b0;
    end else begin
      od_frame_sof     <= accepted_sof;
      od_frame_tag     <= s1_frame_tag;
      od_frame_restart <= accepted_sof && fresh_frame;
      od_starved       <= starve;
    end
  end

  assign ev_starved = od_starved;

  // edge 2: transit register beside the tables
  logic        p2_valid;
  logic        p2_sof;
  logic        p2_sol;
  logic        p2_overdrive;
  logic [23:0] p2_current;
  logic [23:0] p2_previous;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      p2_valid     <= 1'b0;
      p2_sof       <= 1'b0;
      p2_sol       <= 1'b0;
      p2_overdrive <= 1'b0;
      p2_current   <= '0;
      p2_previous  <= '0;
    end else begin
      p2_valid     <= s1_valid;
      p2_sof       <= s1_valid && s1_sof;
      p2_sol       <= s1_valid && s1_sol;
      p2_overdrive <= pixel_overdrive;
      p2_current   <= s1_data;
      p2_previous  <= fifo_data;
    end
  end

  // software access slot
  logic        access;
  logic        displace;
  logic [31:0] table_rdata_r;
  logic [31:0] table_rdata_g;
  logic [31:0] table_rdata_b;

  od_table_access u_access (
    .clk         (gclk),
    .root_clk    (clk),
    .unit_enable (clock_enable),
    .scan_en     (scan_en),
    .rst_n       (rst_n),
    .tbl_req     (tbl_req),
    .tbl_sel     (tbl_sel),
    .tbl_ack     (tbl_ack),
    .tbl_rdata   (tbl_rdata),
    .tbl_err     (tbl_err),
    .slot_busy   (p2_overdrive),
    .bist_hold   (bist_hold),
    .access      (access),
    .busy        (access_busy),
    .rdata_r     (table_rdata_r),
    .rdata_g     (table_rdata_g),
    .rdata_b     (table_rdata_b)
  );

  assign displace = access && p2_overdrive;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ev_displaced <= 1'b0;
    end else begin
      ev_displaced <= displace;
    end
  end

  // tables, sampled at edge 3 and read data captured at edge 4
  logic       pixel_read;
  logic [2:0] table_enable;
  logic [7:0] address_r;
  logic [7:0] address_g;
  logic [7:0] address_b;

  assign pixel_read = p2_overdrive && !access;

  assign table_enable[0] = pixel_read || (access && (tbl_sel == 2'd0));
  assign table_enable[1] = pixel_read || (access && (tbl_sel == 2'd1));
  assign table_enable[2] = pixel_read || (access && (tbl_sel == 2'd2));

  assign address_r = access ? tbl_index : {p2_previous[23:20], p2_current[23:20]};
  assign address_g = access ? tbl_index : {p2_previous[15:12], p2_current[15:12]};
  assign address_b = access ? tbl_index : {p2_previous[7:4], p2_current[7:4]};

  sram_1p_256x32 u_table_r (
    .clk         (gclk),
    .root_clk    (clk),
    .unit_enable (clock_enable),
    .scan_en     (scan_en),
    .rst_n       (rst_n),
    .en          (table_enable[0]),
    .we          (access && tbl_we),
    .addr        (address_r),
    .wdata       (tbl_wdata),
    .wmask       (tbl_wmask),
    .rdata       (table_rdata_r),
    .bist_enable (bist_enable),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_port_b (bist_port_b),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0])
  );

  sram_1p_256x32 u_table_g (
    .clk         (gclk),
    .root_clk    (clk),
    .unit_enable (clock_enable),
    .scan_en     (scan_en),
    .rst_n       (rst_n),
    .en          (table_enable[1]),
    .we          (access && tbl_we),
    .addr        (address_g),
    .wdata       (tbl_wdata),
    .wmask       (tbl_wmask),
    .rdata       (table_rdata_g),
    .bist_enable (bist_enable),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_port_b (bist_port_b),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1])
  );

  sram_1p_256x32 u_table_b (
    .clk         (gclk),
    .root_clk    (clk),
    .unit_enable (clock_enable),
    .scan_en     (scan_en),
    .rst_n       (rst_n),
    .en          (table_enable[2]),
    .we          (access && tbl_we),
    .addr        (address_b),
    .wdata       (tbl_wdata),
    .wmask       (tbl_wmask),
    .rdata       (table_rdata_b),
    .bist_enable (bist_enable),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_port_b (bist_port_b),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[2])
  );

  // edges 3 and 4: pixel follows its table read
  logic        p3_valid;
  logic        p3_sof;
  logic        p3_sol;
  logic        p3_overdrive;
  logic [23:0] p3_current;
  logic [11:0] p3_previous_fraction;
  logic        p4_valid;
  logic        p4_sof;
  logic        p4_sol;
  logic        p4_overdrive;
  logic [23:0] p4_current;
  logic [11:0] p4_previous_fraction;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      p3_valid             <= 1'b0;
      p3_sof               <= 1'b0;
      p3_sol               <= 1'b0;
      p3_overdrive         <= 1'b0;
      p3_current           <= '0;
      p3_previous_fraction <= '0;
      p4_valid             <= 1'b0;
      p4_sof               <= 1'b0;
      p4_sol               <= 1'b0;
      p4_overdrive         <= 1'b0;
      p4_current           <= '0;
      p4_previous_fraction <= '0;
    end else begin
      p3_valid             <= p2_valid;
      p3_sof               <= p2_sof;
      p3_sol               <= p2_sol;
      p3_overdrive         <= p2_overdrive && !displace;
      p3_current           <= p2_current;
      p3_previous_fraction <= {p2_previous[19:16], p2_previous[11:8], p2_previous[3:0]};
      p4_valid             <= p3_valid;
      p4_sof               <= p3_sof;
      p4_sol               <= p3_sol;
      p4_overdrive         <= p3_overdrive;
      p4_current           <= p3_current;
      p4_previous_fraction <= p3_previous_fraction;
    end
  end

  // edges 5 and 6: interpolation
  logic        p5_valid;
  logic        p5_sof;
  logic        p5_sol;
  logic        p5_overdrive;
  logic [23:0] p5_current;
  logic [11:0] p5_previous_fraction;
  logic        p6_valid;
  logic        p6_sof;
  logic        p6_sol;
  logic        p6_overdrive;
  logic [23:0] p6_current;
  logic [23:0] p6_level;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      p5_valid             <= 1'b0;
      p5_sof               <= 1'b0;
      p5_sol               <= 1'b0;
      p5_overdrive         <= 1'b0;
      p5_current           <= '0;
      p5_previous_fraction <= '0;
      p6_valid             <= 1'b0;
      p6_sof               <= 1'b0;
      p6_sol               <= 1'b0;
      p6_overdrive         <= 1'b0;
      p6_current           <= '0;
    end else begin
      p5_valid             <= p4_valid;
      p5_sof               <= p4_sof;
      p5_sol               <= p4_sol;
      p5_overdrive         <= p4_overdrive;
      p5_current           <= p4_current;
      p5_previous_fraction <= p4_previous_fraction;
      p6_valid             <= p5_valid;
      p6_sof               <= p5_sof;
      p6_sol               <= p5_sol;
      p6_overdrive         <= p5_overdrive;
      p6_current           <= p5_current;
    end
  end

  od_interp u_interp_r (
    .clk               (gclk),
    .rst_n             (rst_n),
    .corners           (table_rdata_r),
    .current_fraction  (p4_current[19:16]),
    .previous_fraction (p5_previous_fraction[11:8]),
    .level             (p6_level[23:16])
  );

  od_interp u_interp_g (
    .clk               (gclk),
    .rst_n             (rst_n),
    .corners           (table_rdata_g),
    .current_fraction  (p4_current[11:8]),
    .previous_fraction (p5_previous_fraction[7:4]),
    .level             (p6_level[15:8])
  );

  od_interp u_interp_b (
    .clk               (gclk),
    .rst_n             (rst_n),
    .corners           (table_rdata_b),
    .current_fraction  (p4_current[3:0]),
    .previous_fraction (p5_previous_fraction[3:0]),
    .level             (p6_level[7:0])
  );

  // edge 7: bypass mux and output registers
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pix_out_valid <= 1'b0;
      pix_out_sof   <= 1'b0;
      pix_out_sol   <= 1'b0;
      pix_out_data  <= '0;
    end else begin
      pix_out_valid <= p6_valid;
      pix_out_sof   <= p6_sof;
      pix_out_sol   <= p6_sol;
      pix_out_data  <= p6_overdrive ? p6_level : p6_current;
    end
  end

  // clock enable
  // The collar registers bist_enable on this clock, so the clock keeps running
  // for one cycle after bist_enable falls to let the collar see it.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable_q <= 1'b0;
    end else begin
      bist_enable_q <= bist_enable;
    end
  end

  assign pipe_busy = s1_valid || p2_valid || p3_valid || p4_valid || p5_valid || p6_valid
                     || pix_out_valid;

  assign clock_enable = pipe_busy || access_busy || tbl_req
                        || od_frame_sof || od_starved || ev_displaced
                        || bist_hold || bist_enable || bist_enable_q || bist_valid || bist_clear;

endmodule

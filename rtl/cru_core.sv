module cru_core #(
  parameter int          LANES  = 1,
  parameter logic [31:0] IDCODE = 32'h10C5A001
) (
  input  logic        clk_core,
  input  logic        clk_link,
  input  logic        clk_tck,
  input  logic        rst_n,

  input  logic [29:0] lin_data,
  input  logic        lin_valid,
  input  logic        lin_frame,
  output logic [15:0] lout_z,
  output logic        lout_valid,
  output logic        lout_frame,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  input  logic        jtag_trst_n,
  output logic        jtag_tdo,

  input  logic        test_mode,
  output logic        irq,

  output logic        scan_mode,
  (* keep *)
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int TAG_WIDTH = 5;

  // resets and test controls
  logic        core_rst_n;
  logic        link_rst_n;
  logic        scan_en;
  logic        pipe_reset;
  logic        pipe_clear;

  // input link
  logic        link_clear;
  logic        fifo_write_en;
  logic [31:0] fifo_write_data;
  logic        fifo_write_full;
  logic        fifo_write_ready;
  logic        fifo_read_en;
  logic        fifo_read_empty;
  logic        fifo_read_valid;
  logic [31:0] fifo_read_data;
  logic [8:0]  fifo_fill;
  logic        link_idle;
  logic        take_enable;
  logic        take_ack;
  logic        stop_damaged;
  logic        drop_toggle;

  // unpack to gather
  logic        run;
  logic        tok_valid;
  logic        tok_ready;
  logic        tok_kind;
  logic        tok_first;
  logic        tok_last;
  logic        tok_short;
  logic        tok_damaged;
  logic        tok_peak0;
  logic        tok_peak1;
  logic [5:0]  tok_cx;
  logic [5:0]  tok_fx0;
  logic [4:0]  tok_cy0;
  logic [10:0] tok_fy0;
  logic [4:0]  tok_cy1;
  logic [10:0] tok_fy1;
  logic        path_busy;
  logic        extra_beat;
  logic        overflow_seen;

  // grid access from the registers
  logic        grid_write;
  logic [10:0] grid_node;
  logic [40:0] grid_data;
  logic        grid_clear_write;
  logic [7:0]  grid_clear_addr;

  // gather to interpolators
  logic        issue_allow;
  logic [1:0]  issue_tokens;
  logic [1:0]  issue_reserve;
  logic        gather_valid;
  logic        gather_kind;
  logic        gather_first;
  logic        gather_last;
  logic        gather_short;
  logic        gather_damaged;
  logic        gather_peak0;
  logic        gather_peak1;
  logic [5:0]  gather_fx0;
  logic [5:0]  gather_fx1;
  logic [10:0] gather_fy0;
  logic [10:0] gather_fy1;
  logic [40:0] gather_n00_l0;
  logic [40:0] gather_n10_l0;
  logic [40:0] gather_n01_l0;
  logic [40:0] gather_n11_l0;
  logic [40:0] gather_n00_l1;
  logic [40:0] gather_n10_l1;
  logic [40:0] gather_n01_l1;
  logic [40:0] gather_n11_l1;
  logic        issue_first;
  logic        issue_busy;
  logic        conflict;
  logic [TAG_WIDTH-1:0] gather_tag;

  // lane 0 interpolator input, both lanes in turn when LANES = 1
  logic        lane0_valid;
  logic [TAG_WIDTH-1:0] lane0_tag;
  logic        lane0_peak;
  logic [5:0]  lane0_fx;
  logic [10:0] lane0_fy;
  logic [40:0] lane0_n00;
  logic [40:0] lane0_n10;
  logic [40:0] lane0_n01;
  logic [40:0] lane0_n11;

  // interpolators and binners, one per lane
  logic [19:0] x_origin;
  logic [15:0] x_scale;
  logic [4:0]  bin_shift;
  logic [1:0]  interp_valid;
  logic [TAG_WIDTH-1:0] interp_tag [2];
  logic [1:0]  interp_point;
  logic [19:0] interp_x [2];
  logic [19:0] interp_z [2];
  logic [1:0]  binner_valid;
  logic [TAG_WIDTH-1:0] binner_tag [2];
  logic [1:0]  binner_point;
  logic [9:0]  binner_bin [2];
  logic [15:0] binner_code [2];
  logic [1:0]  range_drop;

  // resampler to profile buffer
  logic        word_valid;
  logic        word_ready;
  logic        word_end;
  logic [7:0]  word_addr;
  logic [63:0] word_data;
  logic        word_short;
  logic        word_damaged;
  logic        late_drop0;
  logic        late_drop1;

  // profile buffer to transmitter
  logic        send_valid;
  logic        send_read;
  logic [7:0]  send_addr;
  logic        send_data_valid;
  logic [63:0] send_data;
  logic        send_done;
  logic        buffers_ready;
  logic        profile_done;
  logic        profile_short;
  logic        profile_damaged;

  // register bus
  logic        reg_write;
  logic [6:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_read;
  logic [31:0] reg_rdata;
  logic        grid_data_write;
  logic [40:0] grid_data_word;

  // memory test
  logic        bist_start;
  logic        core_idle;
  logic        bist_hold;
  logic        bist_busy;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_cmp;
  logic        bist_expect;
  logic [7:0]  bist_cmp_addr;
  logic        bist_clear;
  logic [7:0]  gather_bist_fail;
  logic [63:0] gather_bist_fail_addr;
  logic [1:0]  buffer_bist_fail;
  logic [15:0] buffer_bist_fail_addr;
  logic        fifo_bist_fail;
  logic [7:0]  fifo_bist_fail_addr;
  logic        result_done;
  logic [10:0] result_fail;
  logic [87:0] result_fail_addr;

  // reset synchronizers
  cru_reset_sync u_core_rst_sync (
    .clk      (clk_core),
    .rst_n_in (rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_n)
  );

  cru_reset_sync u_link_rst_sync (
    .clk      (clk_link),
    .rst_n_in (rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(link_rst_n)
  );

  assign scan_en = test_mode & scan_mode;

  // data path clear, also high in the first cycle after reset
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pipe_clear <= 1'b1;
    end else begin
      pipe_clear <= pipe_reset | bist_hold;
    end
  end

  // input link and crossing
  cru_link_rx u_link_rx (
    .clk         (clk_link),
    .rst_n       (link_rst_n),
    .clear       (link_clear),
    .lin_data    (lin_data),
    .lin_valid   (lin_valid),
    .lin_frame   (lin_frame),
    .take_enable (take_enable),
    .take_ack    (take_ack),
    .stop_damaged(stop_damaged),
    .drop_toggle (drop_toggle),
    .write_ready (fifo_write_ready),
    .write_full  (fifo_write_full),
    .write_en    (fifo_write_en),
    .write_data  (fifo_write_data)
  );

  cru_in_fifo u_in_fifo (
    .clk_link      (clk_link),
    .link_rst_n    (link_rst_n),
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .scan_mode     (scan_mode),
    .core_clear    (pipe_clear),
    .link_clear    (link_clear),
    .write_en      (fifo_write_en),
    .write_data    (fifo_write_data),
    .write_full    (fifo_write_full),
    .write_ready   (fifo_write_ready),
    .read_en       (fifo_read_en),
    .read_empty    (fifo_read_empty),
    .read_valid    (fifo_read_valid),
    .read_data     (fifo_read_data),
    .fill          (fifo_fill),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_cmp      (bist_cmp),
    .bist_expect   (bist_expect),
    .bist_cmp_addr (bist_cmp_addr),
    .bist_clear    (bist_clear),
    .bist_fail     (fifo_bist_fail),
    .bist_fail_addr(fifo_bist_fail_addr),
    .link_idle     (link_idle)
  );

  // beats to tokens
  cru_unpack u_unpack (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .clear        (pipe_clear),
    .run          (run),
    .take_enable  (take_enable),
    .take_ack     (take_ack),
    .stop_damaged (stop_damaged),
    .drop_toggle  (drop_toggle),
    .read_en      (fifo_read_en),
    .read_empty   (fifo_read_empty),
    .read_valid   (fifo_read_valid),
    .read_data    (fifo_read_data),
    .tok_valid    (tok_valid),
    .tok_ready    (tok_ready),
    .tok_kind     (tok_kind),
    .tok_first    (tok_first),
    .tok_last     (tok_last),
    .tok_short    (tok_short),
    .tok_damaged  (tok_damaged),
    .peak0        (tok_peak0),
    .peak1        (tok_peak1),
    .cx           (tok_cx),
    .fx0          (tok_fx0),
    .cy0          (tok_cy0),
    .fy0          (tok_fy0),
    .cy1          (tok_cy1),
    .fy1          (tok_fy1),
    .path_busy    (path_busy),
    .extra_beat   (extra_beat),
    .overflow_seen(overflow_seen)
  );

  // grid banks and corner crossbar
  cru_gather #(
    .LANES(LANES)
  ) u_gather (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .clear           (pipe_clear),
    .scan_mode       (scan_mode),
    .tok_valid       (tok_valid),
    .tok_kind        (tok_kind),
    .tok_first       (tok_first),
    .tok_last        (tok_last),
    .tok_short       (tok_short),
    .tok_damaged     (tok_damaged),
    .peak0           (tok_peak0),
    .peak1           (tok_peak1),
    .cx              (tok_cx),
    .fx0             (tok_fx0),
    .cy0             (tok_cy0),
    .fy0             (tok_fy0),
    .cy1             (tok_cy1),
    .fy1             (tok_fy1),
    .tok_ready       (tok_ready),
    .issue_allow     (issue_allow),
    .issue_tokens    (issue_tokens),
    .issue_reserve   (issue_reserve),
    .grid_write      (grid_write),
    .grid_node       (grid_node),
    .grid_data       (grid_data),
    .grid_clear_write(grid_clear_write),
    .grid_clear_addr (grid_clear_addr),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_cmp        (bist_cmp),
    .bist_expect     (bist_expect),
    .bist_cmp_addr   (bist_cmp_addr),
    .bist_clear      (bist_clear),
    .bist_fail       (gather_bist_fail),
    .bist_fail_addr  (gather_bist_fail_addr),
    .out_valid       (gather_valid),
    .out_kind        (gather_kind),
    .out_first       (gather_first),
    .out_last        (gather_last),
    .out_short       (gather_short),
    .out_damaged     (gather_damaged),
    .out_peak0       (gather_peak0),
    .out_peak1       (gather_peak1),
    .out_fx0         (gather_fx0),
    .out_fx1         (gather_fx1),
    .out_fy0         (gather_fy0),
    .out_fy1         (gather_fy1),
    .out_n00_l0      (gather_n00_l0),
    .out_n10_l0      (gather_n10_l0),
    .out_n01_l0      (gather_n01_l0),
    .out_n11_l0      (gather_n11_l0),
    .out_n00_l1      (gather_n00_l1),
    .out_n10_l1      (gather_n10_l1),
    .out_n01_l1      (gather_n01_l1),
    .out_n11_l1      (gather_n11_l1),
    .issue_first     (issue_first),
    .issue_busy      (issue_busy),
    .conflict        (conflict)
  );

  assign gather_tag = {gather_kind, gather_first, gather_last, gather_short, gather_damaged};

  // lane 0 input
  generate
    if (LANES == 1) begin : g_lane_serial
      // flags of the lane 0 token and of the lane 1 token
      localparam logic [TAG_WIDTH-1:0] START_FLAGS = 5'b11000;
      localparam logic [TAG_WIDTH-1:0] END_FLAGS   = 5'b10111;

      logic        gather_beat;
      logic        held_valid;
      logic [TAG_WIDTH-1:0] held_tag;
      logic        held_peak;
      logic [5:0]  held_fx;
      logic [10:0] held_fy;
      logic [40:0] held_n00;
      logic [40:0] held_n10;
      logic [40:0] held_n01;
      logic [40:0] held_n11;

      assign gather_beat = gather_valid & ~gather_kind;

      // Lane 1 follows lane 0 one cycle later as a token of its own, with the
      // flags that end the profile. A close-only token can leave the gather
      // right after a beat, so it is delayed by one cycle here as well.
      always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
          held_valid <= 1'b0;
        end else if (pipe_clear) begin
          held_valid <= 1'b0;
        end else begin
          held_valid <= gather_valid;
          assert (!(gather_beat && held_valid));
        end
      end

      always_ff @(posedge clk_core) begin
        if (gather_valid) begin
          held_tag  <= gather_kind ? gather_tag : gather_tag & END_FLAGS;
          held_peak <= gather_peak1;
          held_fx   <= gather_fx1;
          held_fy   <= gather_fy1;
          held_n00  <= gather_n00_l1;
          held_n10  <= gather_n10_l1;
          held_n01  <= gather_n01_l1;
          held_n11  <= gather_n11_l1;
        end
      end

      assign lane0_valid = gather_beat | held_valid;
      assign lane0_tag   = gather_beat ? gather_tag & START_FLAGS : held_tag;
      assign lane0_peak  = gather_beat ? gather_peak0 : held_peak;
      assign lane0_fx    = gather_beat ? gather_fx0 : held_fx;
      assign lane0_fy    = gather_beat ? gather_fy0 : held_fy;
      assign lane0_n00   = gather_beat ? gather_n00_l0 : held_n00;
      assign lane0_n10   = gather_beat ? gather_n10_l0 : held_n10;
      assign lane0_n01   = gather_beat ? gather_n01_l0 : held_n01;
      assign lane0_n11   = gather_beat ? gather_n11_l0 : held_n11;
    end else begin : g_lane_parallel
      assign lane0_valid = gather_valid;
      assign lane0_tag   = gather_tag;
      assign lane0_peak  = gather_peak0;
      assign lane0_fx    = gather_fx0;
      assign lane0_fy    = gather_fy0;
      assign lane0_n00   = gather_n00_l0;
      assign lane0_n10   = gather_n10_l0;
      assign lane0_n01   = gather_n01_l0;
      assign lane0_n11   = gather_n11_l0;
    end
  endgenerate

  // lane 0
  cru_interp #(
    .TAG_WIDTH(TAG_WIDTH)
  ) u_interp_0 (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .clear    (pipe_clear),
    .scan_en  (scan_en),
    .in_valid (lane0_valid),
    .in_tag   (lane0_tag),
    .in_peak  (lane0_peak),
    .fx       (lane0_fx),
    .fy       (lane0_fy),
    .n00      (lane0_n00),
    .n10      (lane0_n10),
    .n01      (lane0_n01),
    .n11      (lane0_n11),
    .out_valid(interp_valid[0]),
    .out_tag  (interp_tag[0]),
    .out_point(interp_point[0]),
    .x        (interp_x[0]),
    .z        (interp_z[0])
  );

  cru_binner #(
    .TAG_WIDTH(TAG_WIDTH)
  ) u_binner_0 (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .clear     (pipe_clear),
    .x_origin  (x_origin),
    .x_scale   (x_scale),
    .bin_shift (bin_shift),
    .in_valid  (interp_valid[0]),
    .in_tag    (interp_tag[0]),
    .in_point  (interp_point[0]),
    .x         (interp_x[0]),
    .z         (interp_z[0]),
    .out_valid (binner_valid[0]),
    .out_tag   (binner_tag[0]),
    .out_point (binner_point[0]),
    .bin       (binner_bin[0]),
    .code      (binner_code[0]),
    .range_drop(range_drop[0])
  );

  // lane 1
  generate
    if (LANES == 2) begin : g_lane_1
      cru_interp #(
        .TAG_WIDTH(TAG_WIDTH)
      ) u_interp_1 (
        .clk      (clk_core),
        .rst_n    (core_rst_n),
        .clear    (pipe_clear),
        .scan_en  (scan_en),
        .in_valid (gather_valid),
        .in_tag   (gather_tag),
        .in_peak  (gather_peak1),
        .fx       (gather_fx1),
        .fy       (gather_fy1),
        .n00      (gather_n00_l1),
        .n10      (gather_n10_l1),
        .n01      (gather_n01_l1),
        .n11      (gather_n11_l1),
        .out_valid(interp_valid[1]),
        .out_tag  (interp_tag[1]),
        .out_point(interp_point[1]),
        .x        (interp_x[1]),
        .z        (interp_z[1])
      );

      cru_binner #(
        .TAG_WIDTH(TAG_WIDTH)
      ) u_binner_1 (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .clear     (pipe_clear),
        .x_origin  (x_origin),
        .x_scale   (x_scale),
        .bin_shift (bin_shift),
        .in_valid  (interp_valid[1]),
        .in_tag    (interp_tag[1]),
        .in_point  (interp_point[1]),
        .x         (interp_x[1]),
        .z         (interp_z[1]),
        .out_valid (binner_valid[1]),
        .out_tag   (binner_tag[1]),
        .out_point (binner_point[1]),
        .bin       (binner_bin[1]),
        .code      (binner_code[1]),
        .range_drop(range_drop[1])
      );
    end else begin : g_lane_0_only
      assign interp_valid[1] = 1'b0;
      assign interp_tag[1]   = '0;
      assign interp_point[1] = 1'b0;
      assign interp_x[1]     = 20'd0;
      assign interp_z[1]     = 20'd0;
      assign binner_valid[1] = 1'b0;
      assign binner_tag[1]   = '0;
      assign binner_point[1] = 1'b0;
      assign binner_bin[1]   = 10'd0;
      assign binner_code[1]  = 16'hFFFF;
      assign range_drop[1]   = 1'b0;
    end
  endgenerate

  // resampling window
  cru_resampler #(
    .LANES (LANES),
    .FLIGHT(LANES == 1 ? 13 : 12)
  ) u_resampler (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .clear        (pipe_clear),
    .in_valid     (binner_valid[0]),
    .in_kind      (binner_tag[0][4]),
    .in_first     (binner_tag[0][3]),
    .in_last      (binner_tag[0][2]),
    .in_short     (binner_tag[0][1]),
    .in_damaged   (binner_tag[0][0]),
    .in_point0    (binner_point[0]),
    .in_bin0      (binner_bin[0]),
    .in_code0     (binner_code[0]),
    .in_point1    (binner_point[1]),
    .in_bin1      (binner_bin[1]),
    .in_code1     (binner_code[1]),
    .issue_allow  (issue_allow),
    .issue_tokens (issue_tokens),
    .issue_reserve(issue_reserve),
    .word_valid   (word_valid),
    .word_ready   (word_ready),
    .word_end     (word_end),
    .word_addr    (word_addr),
    .word_data    (word_data),
    .word_short   (word_short),
    .word_damaged (word_damaged),
    .late_drop0   (late_drop0),
    .late_drop1   (late_drop1)
  );

  // profile buffers
  cru_profile_buf u_profile_buf (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .clear          (pipe_clear),
    .scan_mode      (scan_mode),
    .word_valid     (word_valid),
    .word_end       (word_end),
    .word_short     (word_short),
    .word_damaged   (word_damaged),
    .word_addr      (word_addr),
    .word_data      (word_data),
    .word_ready     (word_ready),
    .send_valid     (send_valid),
    .send_read      (send_read),
    .send_addr      (send_addr),
    .send_data_valid(send_data_valid),
    .send_data      (send_data),
    .send_done      (send_done),
    .buffers_ready  (buffers_ready),
    .profile_done   (profile_done),
    .profile_short  (profile_short),
    .profile_damaged(profile_damaged),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_cmp       (bist_cmp),
    .bist_expect    (bist_expect),
    .bist_cmp_addr  (bist_cmp_addr),
    .bist_clear     (bist_clear),
    .bist_fail      (buffer_bist_fail),
    .bist_fail_addr (buffer_bist_fail_addr)
  );

  // output link
  cru_link_tx u_link_tx (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .clk_link       (clk_link),
    .link_rst_n     (link_rst_n),
    .clear          (pipe_clear),
    .link_clear     (link_clear),
    .send_valid     (send_valid),
    .send_read      (send_read),
    .send_addr      (send_addr),
    .send_data_valid(send_data_valid),
    .send_data      (send_data),
    .send_done      (send_done),
    .lout_z         (lout_z),
    .lout_valid     (lout_valid),
    .lout_frame     (lout_frame)
  );

  // host interface
  cru_spi u_spi (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .grid_data_write(grid_data_write),
    .grid_data_word (grid_data_word),
    .reg_read       (reg_read),
    .reg_rdata      (reg_rdata)
  );

  cru_regs u_regs (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .clear           (pipe_clear),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_read        (reg_read),
    .reg_rdata       (reg_rdata),
    .grid_data_write (grid_data_write),
    .grid_data_word  (grid_data_word),
    .run             (run),
    .pipe_reset      (pipe_reset),
    .x_origin        (x_origin),
    .x_scale         (x_scale),
    .bin_shift       (bin_shift),
    .irq             (irq),
    .grid_write      (grid_write),
    .grid_node       (grid_node),
    .grid_data       (grid_data),
    .grid_clear_write(grid_clear_write),
    .grid_clear_addr (grid_clear_addr),
    .extra_beat      (extra_beat),
    .range_drop0     (range_drop[0]),
    .range_drop1     (range_drop[1]),
    .late_drop0      (late_drop0),
    .late_drop1      (late_drop1),
    .fifo_overflow   (overflow_seen),
    .fifo_fill       (fifo_fill),
    .profile_done    (profile_done),
    .profile_short   (profile_short),
    .profile_damaged (profile_damaged),
    .buffers_ready   (buffers_ready),
    .path_busy       (path_busy),
    .tok_valid       (tok_valid),
    .tok_ready       (tok_ready),
    .tok_last        (tok_last),
    .issue_first     (issue_first),
    .issue_busy      (issue_busy),
    .conflict        (conflict),
    .bist_busy       (bist_busy),
    .bist_done       (result_done),
    .bist_fail       (result_fail)
  );

  // test access port
  cru_tap #(
    .IDCODE_VALUE(IDCODE)
  ) u_tap (
    .jtag_tck      (clk_tck),
    .jtag_trst_n   (jtag_trst_n),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .rst_n         (rst_n),
    .bist_done     (result_done),
    .bist_fail     (result_fail),
    .bist_fail_addr(result_fail_addr),
    .scan_mode     (scan_mode),
    .bist_start    (bist_start)
  );

  // memory test; these are the memory accesses that can still be seen from here
  assign core_idle = ~(fifo_read_en | tok_valid | grid_write | grid_clear_write | word_valid | send_read);

  cru_bist u_bist (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .bist_start      (bist_start),
    .link_idle       (link_idle),
    .core_idle       (core_idle),
    .bist_hold       (bist_hold),
    .bist_busy       (bist_busy),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_cmp        (bist_cmp),
    .bist_expect     (bist_expect),
    .bist_cmp_addr   (bist_cmp_addr),
    .bist_clear      (bist_clear),
    .mem_fail        ({fifo_bist_fail, buffer_bist_fail, gather_bist_fail}),
    .mem_fail_addr   ({fifo_bist_fail_addr, buffer_bist_fail_addr, gather_bist_fail_addr}),
    .result_done     (result_done),
    .result_fail     (result_fail),
    .result_fail_addr(result_fail_addr)
  );

  // scan outputs, reconnected to the chain ends when the chains are stitched
  (* keep *)
  sg13g2_buf_1 u_scan_out_0 (
    .A(1'b0),
    .X(scan_out[0])
  );

  (* keep *)
  sg13g2_buf_1 u_scan_out_1 (
    .A(1'b0),
    .X(scan_out[1])
  );

  (* keep *)
  sg13g2_buf_1 u_scan_out_2 (
    .A(1'b0),
    .X(scan_out[2])
  );

  (* keep *)
  sg13g2_buf_1 u_scan_out_3 (
    .A(1'b0),
    .X(scan_out[3])
  );

  (* keep *)
  sg13g2_buf_1 u_scan_out_4 (
    .A(1'b0),
    .X(scan_out[4])
  );

  (* keep *)
  sg13g2_buf_1 u_scan_out_5 (
    .A(1'b0),
    .X(scan_out[5])
  );

  (* keep *)
  sg13g2_buf_1 u_scan_out_6 (
    .A(1'b0),
    .X(scan_out[6])
  );

  (* keep *)
  sg13g2_buf_1 u_scan_out_7 (
    .A(1'b0),
    .X(scan_out[7])
  );

  (* keep *)
  sg13g2_buf_1 u_scan_out_8 (
    .A(1'b0),
    .X(scan_out[8])
  );

  (* keep *)
  sg13g2_buf_1 u_scan_out_9 (
    .A(1'b0),
    .X(scan_out[9])
  );

  (* keep *)
  sg13g2_buf_1 u_scan_out_10 (
    .A(1'b0),
    .X(scan_out[10])
  );

  (* keep *)
  sg13g2_buf_1 u_scan_out_11 (
    .A(1'b0),
    .X(scan_out[11])
  );

  (* keep *)
  sg13g2_buf_1 u_scan_out_12 (
    .A(1'b0),
    .X(scan_out[12])
  );

  (* keep *)
  sg13g2_buf_1 u_scan_out_13 (
    .A(1'b0),
    .X(scan_out[13])
  );

  (* keep *)
  sg13g2_buf_1 u_scan_out_14 (
    .A(1'b0),
    .X(scan_out[14])
  );

  (* keep *)
  sg13g2_buf_1 u_scan_out_15 (
    .A(1'b0),
    .X(scan_out[15])
  );

endmodule

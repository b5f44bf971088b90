module cru_link_tx (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        clk_link,
  input  logic        link_rst_n,
  input  logic        clear,
  input  logic        link_clear,

  input  logic        send_valid,
  output logic        send_read,
  output logic [7:0]  send_addr,
  input  logic        send_data_valid,
  input  logic [63:0] send_data,
  output logic        send_done,

  output logic [15:0] lout_z,
  output logic        lout_valid,
  output logic        lout_frame
);

  // the core side moves a word pointer and the link side a bin pointer, so
  // each Gray pointer steps by one
  localparam int SLOTS = 4;

  // crossing start-up, core side
  typedef enum logic [1:0] {
    CROSS_DOWN,
    CROSS_UP,
    CROSS_RUN
  } cross_state_t;

  cross_state_t cross_state;
  logic         core_active;
  logic         link_active;
  logic         link_active_core;

  cru_sync2 #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_sync_link_active (
    .clk  (clk_core),
    .rst_n(core_rst_n),
    .d    (link_active),
    .q    (link_active_core)
  );

  // the core side stays down until the link side has seen it down, so both
  // pointers restart from zero together after any clear
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cross_state <= CROSS_DOWN;
      core_active <= 1'b0;
    end else if (clear) begin
      cross_state <= CROSS_DOWN;
      core_active <= 1'b0;
    end else begin
      case (cross_state)
        CROSS_DOWN: begin
          if (!link_active_core) begin
            cross_state <= CROSS_UP;
            core_active <= 1'b1;
          end
        end
        CROSS_UP: begin
          if (link_active_core) begin
            cross_state <= CROSS_RUN;
          end
        end
        default: begin
          if (!link_active_core) begin
            cross_state <= CROSS_DOWN;
            core_active <= 1'b0;
          end
        end
      endcase
    end
  end

  // word FIFO storage, written on clk_core
  logic [63:0]      slot_data [SLOTS];
  logic [SLOTS-1:0] slot_frame;
  logic [2:0]       write_ptr;
  logic [2:0]       write_gray;
  logic [2:0]       read_gray;
  logic [2:0]       read_gray_core;
  logic [2:0]       read_word_core;
  logic [2:0]       used;

  cru_sync2 #(
    .WIDTH      (3),
    .RESET_VALUE(1'b0)
  ) u_sync_read_ptr (
    .clk  (clk_core),
    .rst_n(core_rst_n),
    .d    (read_gray),
    .q    (read_gray_core)
  );

  assign read_word_core[2] = read_gray_core[2];
  assign read_word_core[1] = read_gray_core[2] ^ read_gray_core[1];
  assign read_word_core[0] = read_gray_core[2] ^ read_gray_core[1] ^ read_gray_core[0];

  assign used = write_ptr - read_word_core;

  // reading the sending buffer
  logic       sending;
  logic [8:0] read_count;
  logic [8:0] data_count;
  logic [2:0] reserved;
  logic       read_start;
  logic       read_next;

  assign read_start = (cross_state == CROSS_RUN) & ~sending & ~send_done & send_valid;

  // a read is never issued in the cycle after a read, which the buffer uses
  // to write the word back empty
  assign read_next = (cross_state == CROSS_RUN) & sending & ~read_count[8] & ~send_read
                   & ({1'b0, used} + {1'b0, reserved} < 4'(SLOTS));

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sending    <= 1'b0;
      read_count <= 9'd0;
      data_count <= 9'd0;
      reserved   <= 3'd0;
      send_read  <= 1'b0;
      send_addr  <= 8'd0;
      send_done  <= 1'b0;
      write_ptr  <= 3'd0;
      write_gray <= 3'd0;
      slot_frame <= '0;
    end else if (clear) begin
      sending    <= 1'b0;
      read_count <= 9'd0;
      data_count <= 9'd0;
      reserved   <= 3'd0;
      send_read  <= 1'b0;
      send_addr  <= 8'd0;
      send_done  <= 1'b0;
      write_ptr  <= 3'd0;
      write_gray <= 3'd0;
      slot_frame <= '0;
    end else begin
      send_read <= read_next;
      send_done <= send_data_valid & (data_count == 9'd255);
      reserved  <= reserved + 3'(read_next) - 3'(send_data_valid);

      if (read_start) begin
        sending    <= 1'b1;
        read_count <= 9'd0;
        data_count <= 9'd0;
      end else if (send_data_valid && data_count == 9'd255) begin
        sending <= 1'b0;
      end

      if (read_next) begin
        send_addr  <= read_count[7:0];
        read_count <= read_count + 9'd1;
      end

      if (send_data_valid) begin
        data_count                 <= data_count + 9'd1;
        slot_frame[write_ptr[1:0]] <= data_count == 9'd0;
      end

      if (cross_state == CROSS_DOWN) begin
        write_ptr  <= 3'd0;
        write_gray <= 3'd0;
      end else if (send_data_valid) begin
        write_ptr  <= write_ptr + 3'd1;
        write_gray <= (write_ptr + 3'd1) ^ ((write_ptr + 3'd1) >> 1);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (send_data_valid) begin
      slot_data[write_ptr[1:0]] <= send_data;
    end
  end

  // link side
  logic       core_active_link;
  logic [2:0] write_gray_sync;
  logic [2:0] write_gray_link;
  logic [2:0] write_bin_link;
  logic [4:0] read_ptr;
  logic [4:0] read_ptr_next;
  logic       available;

  cru_sync2 #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_sync_core_active (
    .clk  (clk_link),
    .rst_n(link_rst_n),
    .d    (core_active),
    .q    (core_active_link)
  );

  cru_sync2 #(
    .WIDTH      (3),
    .RESET_VALUE(1'b0)
  ) u_sync_write_ptr (
    .clk  (clk_link),
    .rst_n(link_rst_n),
    .d    (write_gray),
    .q    (write_gray_sync)
  );

  assign write_bin_link[2] = write_gray_link[2];
  assign write_bin_link[1] = write_gray_link[2] ^ write_gray_link[1];
  assign write_bin_link[0] = write_gray_link[2] ^ write_gray_link[1] ^ write_gray_link[0];

  // the write pointer passes one stage more than the active flag, so a
  // pointer reset on the core side is never seen before the flag falls
  assign available     = link_active & core_active_link & (read_ptr[4:2] != write_bin_link);
  assign read_ptr_next = read_ptr + 5'd1;

  always_ff @(posedge clk_link or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_active     <= 1'b0;
      write_gray_link <= 3'd0;
      read_ptr        <= 5'd0;
      read_gray       <= 3'd0;
      lout_z          <= 16'd0;
      lout_valid      <= 1'b0;
      lout_frame      <= 1'b0;
    end else if (link_clear) begin
      link_active     <= 1'b0;
      write_gray_link <= 3'd0;
      read_ptr        <= 5'd0;
      read_gray       <= 3'd0;
      lout_z          <= 16'd0;
      lout_valid      <= 1'b0;
      lout_frame      <= 1'b0;
    end else begin
      link_active     <= core_active_link;
      write_gray_link <= write_gray_sync;
      if (!link_active) begin
        read_ptr  <= 5'd0;
        read_gray <= 3'd0;
      end else if (available) begin
        read_ptr  <= read_ptr_next;
        read_gray <= read_ptr_next[4:2] ^ (read_ptr_next[4:2] >> 1);
      end

      lout_valid <= available;
      lout_frame <= available & slot_frame[read_ptr[3:2]] & (read_ptr[1:0] == 2'd0);
      if (available) begin
        lout_z <= slot_data[read_ptr[3:2]][16*read_ptr[1:0] +: 16];
      end
    end
  end

endmodule

module cru_spi (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        reg_write,
  output logic [6:0]  reg_addr,
  output logic [31:0] reg_wdata,
  output logic        grid_data_write,
  output logic [40:0] grid_data_word,
  output logic        reg_read,
  input  logic [31:0] reg_rdata
);

  localparam logic [6:0] GRID_DATA_ADDR = 7'h09;

  logic        sclk_sync;
  logic        cs_n_sync;
  logic        mosi_sync;
  logic        sclk_last;
  logic        cs_n_last;
  logic        selected;
  logic        sclk_rise;
  logic        sclk_fall;

  logic        command_done;
  logic        write_frame;
  logic        grid_frame;
  logic [5:0]  bit_count;
  logic [40:0] shift_in;
  logic [40:0] receive;
  logic        group_end;
  logic        read_load;
  logic [31:0] transmit;
  logic        miso_bit;

  // pin synchronizers
  cru_sync2 #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_sync_sclk (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (spi_sclk),
    .q    (sclk_sync)
  );

  // cs_n leaves reset low, so a frame already under way at reset release
  // shows no falling edge and is ignored until cs_n has been high
  cru_sync2 #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_sync_cs_n (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (spi_cs_n),
    .q    (cs_n_sync)
  );

  cru_sync2 #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_sync_mosi (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (spi_mosi),
    .q    (mosi_sync)
  );

  // edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sclk_last <= 1'b0;
      cs_n_last <= 1'b0;
      selected <= 1'b0;
    end else begin
      sclk_last <= sclk_sync;
      cs_n_last <= cs_n_sync;
      if (cs_n_sync) begin
        selected <= 1'b0;
      end else if (cs_n_last) begin
        selected <= 1'b1;
      end
    end
  end

  assign sclk_rise = selected & ~cs_n_sync & sclk_sync & ~sclk_last;
  assign sclk_fall = selected & ~cs_n_sync & ~sclk_sync & sclk_last;

  // receive
  assign shift_in = {receive[39:0], mosi_sync};
  assign group_end = grid_frame ? (bit_count == 6'd47) : (bit_count == 6'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_done <= 1'b0;
      write_frame <= 1'b0;
      grid_frame <= 1'b0;
      bit_count <= '0;
      receive <= '0;
      reg_addr <= '0;
      reg_write <= 1'b0;
      grid_data_write <= 1'b0;
      reg_read <= 1'b0;
    end else begin
      reg_write <= 1'b0;
      grid_data_write <= 1'b0;
      reg_read <= 1'b0;
      if (!selected) begin
        command_done <= 1'b0;
        bit_count <= '0;
      end else if (sclk_rise) begin
        receive <= shift_in;
        if (!command_done) begin
          if (bit_count == 6'd7) begin
            command_done <= 1'b1;
            write_frame <= shift_in[7];
            grid_frame <= shift_in[7] & (shift_in[6:0] == GRID_DATA_ADDR);
            reg_addr <= shift_in[6:0];
            reg_read <= ~shift_in[7];
            bit_count <= '0;
          end else begin
            bit_count <= bit_count + 6'd1;
          end
        end else if (write_frame) begin
          if (group_end) begin
            reg_write <= ~grid_frame;
            grid_data_write <= grid_frame;
            bit_count <= '0;
          end else begin
            bit_count <= bit_count + 6'd1;
          end
        end
      end
    end
  end

  assign reg_wdata = receive[31:0];
  assign grid_data_word = receive;

  // transmit
  // the register file answers one cycle after reg_read, long before the
  // eighth falling edge can be seen through the synchronizers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_load <= 1'b0;
      transmit <= '0;
      miso_bit <= 1'b0;
    end else begin
      read_load <= reg_read;
      if (!selected) begin
        transmit <= '0;
        miso_bit <= 1'b0;
      end else if (read_load) begin
        transmit <= reg_rdata;
      end else if (sclk_fall && command_done) begin
        miso_bit <= transmit[31];
        transmit <= {transmit[30:0], 1'b0};
      end
    end
  end

  assign spi_miso = miso_bit;

endmodule

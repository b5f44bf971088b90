module cru_tap #(
  parameter logic [31:0] IDCODE_VALUE = 32'h10C5A001
) (
  input  logic        jtag_tck,
  input  logic        jtag_trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,

  input  logic        rst_n,

  input  logic        bist_done,
  input  logic [10:0] bist_fail,
  input  logic [87:0] bist_fail_addr,

  output logic        scan_mode,
  output logic        bist_start
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0]  IR_IDCODE     = 4'b0001;
  localparam logic [3:0]  IR_SCAN_MODE  = 4'b0010;
  localparam logic [3:0]  IR_BIST_START = 4'b0011;
  localparam logic [3:0]  IR_BIST_READ  = 4'b0100;
  localparam int          RESULT_BITS   = 100;

  tap_state_t             state;
  tap_state_t             state_next;
  logic [3:0]             ir_shift;
  logic [3:0]             ir;
  logic                   scan_mode_active;
  logic                   bist_start_active;
  logic                   chip_rst_n;
  logic                   active_rst_n;
  logic [RESULT_BITS-1:0] dr_shift;
  logic                   bypass;
  logic                   dr_out;
  logic                   done_tck;
  logic [RESULT_BITS-1:0] result;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = jtag_tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = jtag_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      ir_shift <= IR_IDCODE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_IDCODE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {jtag_tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // chip reset, released on TCK
  cru_reset_sync u_rst_sync (
    .clk      (jtag_tck),
    .rst_n_in (rst_n),
    .scan_mode(1'b0),
    .rst_n_out(chip_rst_n)
  );

  assign active_rst_n = jtag_trst_n & chip_rst_n;

  // SCAN_MODE and BIST_START act from the Update-IR that loads them until a chip reset, which
  // clears them without touching the controller. BIST_START is dropped at Capture-IR, so that
  // loading it again gives a new rising edge.
  always_ff @(negedge jtag_tck or negedge active_rst_n) begin
    if (!active_rst_n) begin
      scan_mode_active  <= 1'b0;
      bist_start_active <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      scan_mode_active  <= 1'b0;
      bist_start_active <= 1'b0;
    end else if (state == UPDATE_IR) begin
      scan_mode_active  <= (ir_shift == IR_SCAN_MODE);
      bist_start_active <= (ir_shift == IR_BIST_START);
    end else if (state == CAPTURE_IR) begin
      bist_start_active <= 1'b0;
    end
  end

  assign scan_mode  = scan_mode_active;
  assign bist_start = bist_start_active;

  // memory test result
  cru_sync2 #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_done_sync (
    .clk  (jtag_tck),
    .rst_n(jtag_trst_n),
    .d    (bist_done),
    .q    (done_tck)
  );

  // the result is only read behind the synchronized done flag, while it is static
  always_comb begin
    result = '0;
    if (done_tck) begin
      result[0] = 1'b1;
      for (int m = 0; m < 11; m++) begin
        result[1 + 9*m]      = bist_fail[m];
        result[2 + 9*m +: 8] = bist_fail_addr[8*m +: 8];
      end
    end
  end

  // data registers
  always_ff @(posedge jtag_tck) begin
    if (state == CAPTURE_DR) begin
      if (ir == IR_IDCODE) begin
        dr_shift <= RESULT_BITS'(IDCODE_VALUE);
      end else if (ir == IR_BIST_READ) begin
        dr_shift <= result;
      end
    end else if (state == SHIFT_DR) begin
      if (ir == IR_IDCODE) begin
        dr_shift[31:0] <= {jtag_tdi, dr_shift[31:1]};
      end else if (ir == IR_BIST_READ) begin
        dr_shift <= {jtag_tdi, dr_shift[RESULT_BITS-1:1]};
      end
    end
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      bypass <= 1'b0;
    end else if (state == CAPTURE_DR) begin
      bypass <= 1'b0;
    end else if (state == SHIFT_DR) begin
      bypass <= jtag_tdi;
    end
  end

  assign dr_out = ((ir == IR_IDCODE) || (ir == IR_BIST_READ)) ? dr_shift[0] : bypass;

  // test data out
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      jtag_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      jtag_tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      jtag_tdo <= dr_out;
    end else begin
      jtag_tdo <= 1'b0;
    end
  end

endmodule

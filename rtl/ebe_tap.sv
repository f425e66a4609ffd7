// Test access port
module ebe_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        bist_request,
  input  logic        done,
  input  logic [19:0] fail_map
);

  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR_SCAN   = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR_SCAN   = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  localparam logic [3:0]  IDCODE = 4'b0001;
  localparam logic [3:0]  BIST_CTRL = 4'b1000;
  localparam logic [3:0]  BIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1EB5E001;

  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic [31:0] capture_value;
  logic [31:0] shifted;
  logic        request_write;
  logic        done_sync;
  logic        done_last;
  logic        done_rise;
  logic        armed;
  logic        done_copy;
  logic [19:0] fail_copy;

  // Controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;  // Update-IR
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;
  end

  // Instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR)
      instruction_shift <= 4'b0001;
    else if (state == SHIFT_IR)
      instruction_shift <= {tdi, instruction_shift[3:1]};
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction <= IDCODE;
    else if (state == TEST_LOGIC_RESET)
      instruction <= IDCODE;
    else if (state == UPDATE_IR)
      instruction <= instruction_shift;
  end

  // Data registers share one shift register
  always_comb begin
    case (instruction)
      IDCODE:      capture_value = IDCODE_VALUE;
      BIST_CTRL:   capture_value = {31'd0, bist_request};
      BIST_STATUS: capture_value = {11'd0, fail_copy, done_copy};
      default:     capture_value = 32'd0;
    endcase
  end

  always_comb begin
    shifted = data_shift;
    case (instruction)
      IDCODE:      shifted = {tdi, data_shift[31:1]};
      BIST_STATUS: shifted[20:0] = {tdi, data_shift[20:1]};
      default:     shifted[0] = tdi;
    endcase
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR)
      data_shift <= capture_value;
    else if (state == SHIFT_DR)
      data_shift <= shifted;
  end

  // BIST request
  assign request_write = (state == UPDATE_DR) && (instruction == BIST_CTRL);

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      bist_request <= 1'b0;
    else if (request_write)
      bist_request <= data_shift[0];
  end

  // Done from the core clock
  ebe_sync u_done_sync (
    .clk (tck),
    .d   (done),
    .q   (done_sync)
  );

  always_ff @(posedge tck) begin
    done_last <= done_sync;
  end

  assign done_rise = done_sync & ~done_last;

  // Result copy. A new request clears and arms it, and the first rising
  // edge of done afterwards loads the fail map, which has been stable since
  // the cycle before done rose in the core.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      armed <= 1'b0;
      done_copy <= 1'b0;
      fail_copy <= '0;
    end else if (request_write && data_shift[0] && !bist_request) begin
      armed <= 1'b1;
      done_copy <= 1'b0;
      fail_copy <= '0;
    end else if (armed && done_rise) begin
      armed <= 1'b0;
      done_copy <= 1'b1;
      fail_copy <= fail_map;
    end
  end

  // Test data out on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tdo <= instruction_shift[0];
    else if (state == SHIFT_DR)
      tdo <= data_shift[0];
    else
      tdo <= 1'b0;
  end

endmodule

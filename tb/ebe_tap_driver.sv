// Test access port driver
`timescale 1ns/1ps

module ebe_tap_driver (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo
);

  typedef enum logic [3:0] {
    RESET, IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } state_t;

  // 100 MHz test clock, held low between operations
  localparam realtime HALF_PERIOD = 5.0;

  state_t state;
  int errors;

  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b1;
    state = RESET;
    errors = 0;
  end

  function automatic state_t next_state(state_t current, logic select);
    case (current)
      RESET:      return select ? RESET : IDLE;
      IDLE:       return select ? SELECT_DR : IDLE;
      SELECT_DR:  return select ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return select ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   return select ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   return select ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return select ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   return select ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return select ? SELECT_DR : IDLE;
      SELECT_IR:  return select ? RESET : CAPTURE_IR;
      CAPTURE_IR: return select ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   return select ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   return select ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return select ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   return select ? UPDATE_IR : SHIFT_IR;
      default:    return select ? SELECT_DR : IDLE;
    endcase
  endfunction

  // One test clock cycle
  // tms and tdi change with the falling edge, and tdo is sampled just before the next rising edge.
  task automatic step(input logic select, input logic data, output logic sampled);
    tms = select;
    tdi = data;
    #(HALF_PERIOD);
    sampled = tdo;
    if (state != SHIFT_DR && state != SHIFT_IR && tdo !== 1'b0) begin
      $display("ERROR %0t ps: tdo is %b in %s, expected low outside Shift-IR and Shift-DR",
               $realtime, tdo, state.name());
      errors++;
    end
    tck = 1'b1;
    state = next_state(state, select);
    #(HALF_PERIOD);
    tck = 1'b0;
  endtask

  // Asynchronous reset with the test clock stopped
  task automatic assert_reset();
    trst_n = 1'b0;
    #(4 * HALF_PERIOD);
    if (tdo !== 1'b0) begin
      $display("ERROR %0t ps: tdo is %b during trst_n, expected low", $realtime, tdo);
      errors++;
    end
    trst_n = 1'b1;
    state = RESET;
    #(HALF_PERIOD);
    if (tdo !== 1'b0) begin
      $display("ERROR %0t ps: tdo is %b after trst_n, expected low", $realtime, tdo);
      errors++;
    end
  endtask

  task automatic go_idle();
    logic unused;
    if (state == RESET)
      step(1'b0, 1'b0, unused);
    if (state != IDLE) begin
      $display("ERROR %0t ps: test access port left in %s, expected Run-Test/Idle", $realtime, state.name());
      errors++;
    end
  endtask

  // Shift from Shift-IR or Shift-DR, then update and return to Run-Test/Idle
  task automatic shift(input int length, input logic [31:0] value, output logic [31:0] captured);
    logic sampled;
    captured = '0;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, value[i], sampled);
      captured[i] = sampled;
    end
    step(1'b1, 1'b0, sampled);
    step(1'b0, 1'b0, sampled);
  endtask

  task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic sampled;
    logic [31:0] all;
    go_idle();
    step(1'b1, 1'b0, sampled);
    step(1'b1, 1'b0, sampled);
    step(1'b0, 1'b0, sampled);
    step(1'b0, 1'b0, sampled);
    shift(4, {28'd0, instruction}, all);
    captured = all[3:0];
  endtask

  task automatic shift_dr(input int length, input logic [31:0] value, output logic [31:0] captured);
    logic sampled;
    go_idle();
    step(1'b1, 1'b0, sampled);
    step(1'b0, 1'b0, sampled);
    step(1'b0, 1'b0, sampled);
    shift(length, value, captured);
  endtask

  // Stop in Capture-DR, so that the next rising edge captures the register
  task automatic stop_in_capture_dr();
    logic sampled;
    go_idle();
    step(1'b1, 1'b0, sampled);
    step(1'b0, 1'b0, sampled);
  endtask

  task automatic shift_dr_from_capture(input int length, input logic [31:0] value, output logic [31:0] captured);
    logic sampled;
    step(1'b0, 1'b0, sampled);
    shift(length, value, captured);
  endtask

  task automatic idle_cycles(input int count);
    logic sampled;
    go_idle();
    for (int i = 0; i < count; i++)
      step(1'b0, 1'b0, sampled);
  endtask

  // Test-Logic-Reset through five cycles with tms high
  task automatic tms_reset();
    logic sampled;
    for (int i = 0; i < 5; i++)
      step(1'b1, 1'b0, sampled);
    if (state != RESET) begin
      $display("ERROR %0t ps: testbench fault, five cycles with tms high left the controller in %s", $realtime,
               state.name());
      errors++;
    end
  endtask

  // Scan with a stop in Pause after the first part
  task automatic scan_paused(input bit instruction, input int length, input int first_part,
                             input logic [31:0] value, output logic [31:0] captured);
    logic sampled;
    go_idle();
    step(1'b1, 1'b0, sampled);
    if (instruction)
      step(1'b1, 1'b0, sampled);
    step(1'b0, 1'b0, sampled);
    step(1'b0, 1'b0, sampled);
    captured = '0;
    for (int i = 0; i < length; i++) begin
      step(i == first_part - 1 || i == length - 1, value[i], sampled);
      captured[i] = sampled;
      if (i == first_part - 1) begin
        step(1'b0, 1'b0, sampled);
        step(1'b0, 1'b0, sampled);
        step(1'b1, 1'b0, sampled);
        step(1'b0, 1'b0, sampled);
      end
    end
    step(1'b1, 1'b0, sampled);
    step(1'b0, 1'b0, sampled);
  endtask

  // Capture and update without shifting
  task automatic capture_update(input bit instruction);
    logic sampled;
    go_idle();
    step(1'b1, 1'b0, sampled);
    if (instruction)
      step(1'b1, 1'b0, sampled);
    step(1'b0, 1'b0, sampled);
    step(1'b1, 1'b0, sampled);
    step(1'b1, 1'b0, sampled);
    step(1'b0, 1'b0, sampled);
  endtask

  // Stop in Shift-DR after a few bits, as if an operation were cut short
  task automatic stop_in_shift_dr(input int length);
    logic sampled;
    go_idle();
    step(1'b1, 1'b0, sampled);
    step(1'b0, 1'b0, sampled);
    step(1'b0, 1'b0, sampled);
    for (int i = 0; i < length; i++)
      step(1'b0, i[0], sampled);
  endtask

endmodule

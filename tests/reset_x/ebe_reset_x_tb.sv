// Control outputs after reset
`timescale 1ns/1ps

module ebe_reset_x_tb;

  localparam real CLK_PERIOD = 0.7407;
  localparam real TCK_PERIOD = 10.0;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECK_CYCLES = 400;

  logic          clk = 1'b0;
  logic          rst_n;
  logic          in_valid = 1'b0;
  logic          in_ready;
  logic [63:0]   in_data = '0;
  logic          in_cfg = 1'b0;
  logic          in_sof = 1'b0;
  logic          in_eof = 1'b0;
  logic          out_valid;
  logic          out_ready = 1'b1;
  logic [127:0]  out_data;
  logic          out_status;
  logic          out_sol;
  logic          out_eol;
  logic          out_sof;
  logic          out_eof;
  logic          tck = 1'b0;
  logic          tms = 1'b1;
  logic          tdi = 1'b0;
  logic          tdo;
  logic          trst_n;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  ebe dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_cfg     (in_cfg),
    .in_sof     (in_sof),
    .in_eof     (in_eof),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_status (out_status),
    .out_sol    (out_sol),
    .out_eol    (out_eol),
    .out_sof    (out_sof),
    .out_eof    (out_eof),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .trst_n     (trst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  // Control outputs, one bit each
  localparam int CONTROLS = 24;
  localparam string NAMES [CONTROLS] = '{
    "in_ready", "out_valid", "out_status", "out_sol", "out_eol", "out_sof", "out_eof", "tdo",
    "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]",
    "scan_out[6]", "scan_out[7]", "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]",
    "scan_out[12]", "scan_out[13]", "scan_out[14]", "scan_out[15]"
  };
  logic [CONTROLS-1:0] controls;
  assign controls = {scan_out, tdo, out_eof, out_sof, out_eol, out_sol, out_status, out_valid, in_ready};

  int unknown_count [CONTROLS];
  int first_unknown [CONTROLS];
  bit skip_reset;

  // Walk the test access port to Shift-DR, so that tdo carries the IDCODE
  task automatic tap_step(input logic mode);
    @(negedge tck);
    tms = mode;
  endtask

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    foreach (unknown_count[i]) begin
      unknown_count[i] = 0;
      first_unknown[i] = -1;
    end

    // Power up with both resets asserted, the clocks running and every register unknown
    if (skip_reset) begin
      rst_n = 1'b1;
      trst_n = 1'b1;
      $display("reset_x: resets left high (bad-input run)");
      repeat (RESET_CYCLES) @(posedge clk);
    end else begin
      rst_n = 1'b0;
      trst_n = 1'b0;
      $display("reset_x: clocks running, rst_n and trst_n asserted, test_mode and scan_en low");
      repeat (RESET_CYCLES) @(posedge clk);
      @(negedge tck);
      trst_n = 1'b1;
      @(negedge clk);
      rst_n = 1'b1;
      $display("reset_x: resets released at %0t ps", $time);
    end
    repeat (SETTLE_CYCLES) @(posedge clk);

    // Sample every control output for the check window
    $display("reset_x: checking %0d control bits for %0d clk cycles", CONTROLS, CHECK_CYCLES);
    fork
      begin
        tap_step(1'b0);
        tap_step(1'b1);
        tap_step(1'b0);
        tap_step(1'b0);
      end
      for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
        @(negedge clk);
        for (int i = 0; i < CONTROLS; i++) begin
          if ($isunknown(controls[i])) begin
            if (unknown_count[i] == 0)
              first_unknown[i] = cycle;
            unknown_count[i]++;
          end
        end
      end
    join

    // Report each output
    begin
      int failed;
      failed = 0;
      for (int i = 0; i < CONTROLS; i++) begin
        if (unknown_count[i] != 0) begin
          failed++;
          $display("reset_x: FAIL %s unknown in %0d of %0d cycles, first in cycle %0d", NAMES[i],
                   unknown_count[i], CHECK_CYCLES, first_unknown[i]);
        end
      end
      if (failed == 0) begin
        $display("reset_x: PASS %0d control bits known in every cycle after reset", CONTROLS);
      end else begin
        $display("reset_x: FAIL %0d of %0d control bits unknown after reset", failed, CONTROLS);
        $error("control outputs unknown after reset");
      end
    end
    $finish;
  end

endmodule

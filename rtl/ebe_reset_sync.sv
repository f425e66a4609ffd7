// Core reset synchronizer
module ebe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic first_stage;
  logic second_stage;

  // Synchronize assertion as well as release, so that the port registers
  // cleared by this reset change only at a clock edge.
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  // Bypass in test mode
  assign rst_n_sync = test_mode ? rst_n : second_stage;

endmodule

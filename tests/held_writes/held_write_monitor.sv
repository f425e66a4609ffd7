// Held write monitor

module held_write_monitor #(
  parameter int BANKS = 2
) (
  input logic             clk,
  input logic             rst,
  input logic             advance,
  input logic [BANKS-1:0] bank_clash,
  input logic [BANKS-1:0] held_bank
);

  longint loads;
  longint lands;
  longint stalled;
  longint cycles;

  initial begin
    loads = 0;
    lands = 0;
    stalled = 0;
    cycles = 0;
  end

  // Count only while out of reset
  // An X on a flag counts as nothing, so a count never grows from an unknown.
  always @(posedge clk) begin
    if (rst === 1'b0) begin
      cycles++;
      if (advance === 1'b1 && |bank_clash === 1'b1)
        loads++;
      if (advance === 1'b1 && |held_bank === 1'b1)
        lands++;
      if (advance === 1'b0 && |held_bank === 1'b1)
        stalled++;
    end
  end

  final
    $display("held_writes: %m loads %0d lands %0d stalled %0d cycles %0d", loads, lands, stalled, cycles);

endmodule

bind ebe_distance_row held_write_monitor #(.BANKS(64 / LANES)) u_held_write_monitor (
  .clk        (clk),
  .rst        (rst),
  .advance    (advance),
  .bank_clash (bank_clash),
  .held_bank  (held_bank)
);

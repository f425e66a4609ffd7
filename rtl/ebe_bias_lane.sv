// Bias lane

module ebe_bias_lane (
  input  logic            clk,
  input  logic            c,
  input  logic [2:0]      width,
  input  logic [2:0]      edge_class,
  input  logic            nx_neg,
  input  logic            ny_neg,
  input  logic            edge_x,
  input  logic            edge_y,
  input  logic [32*5-1:0] bias_table,
  input  logic [4:0]      off_x,
  input  logic [4:0]      off_y,
  input  logic [15*7-1:0] thresholds,
  output logic [3:0]      gray
);

  localparam int LEVELS = 15;

  localparam logic [2:0] CLASS_FLAT = 3'd0;
  localparam logic [2:0] CLASS_COL = 3'd1;
  localparam logic [2:0] CLASS_COL_SLIGHT = 3'd2;
  localparam logic [2:0] CLASS_ROW = 3'd3;
  localparam logic [2:0] CLASS_ROW_SLIGHT = 3'd4;
  localparam logic [2:0] CLASS_DIAG = 3'd5;

  // shift along one axis, bias plus or minus offset
  function automatic logic [6:0] shift(input logic [4:0] bias, input logic [4:0] offset, input logic negate);
    logic [6:0] term;
    term = {{2{offset[4]}}, offset} ^ {7{negate}};
    shift = {{2{bias[4]}}, bias} + term + 7'(negate);
  endfunction

  // axis coverage in sixteenths
  function automatic logic [4:0] coverage_of(input logic [6:0] shift_value, input logic feature, input logic at_edge);
    logic [6:0] level;
    level = shift_value + {2'b00, feature, 4'b0000};
    if (!at_edge) begin
      coverage_of = {feature, 4'b0000};
    end else if (level[6]) begin
      coverage_of = 5'd0;
    end else if (level > 7'd16) begin
      coverage_of = 5'd16;
    end else begin
      coverage_of = level[4:0];
    end
  endfunction

  // stage 1: bias lookup and shifts

  logic [4:0] index;
  logic [4:0] bias;
  logic [6:0] shift_x;
  logic [6:0] shift_y;

  always_comb begin
    index = {c, edge_class == CLASS_DIAG, width - 3'd1};
    bias = bias_table[5 * index +: 5];
    shift_x = shift(bias, off_x, nx_neg);
    shift_y = shift(bias, off_y, ny_neg);
  end

  logic [6:0] shift_x_q;
  logic [6:0] shift_y_q;
  logic       feature_q;
  logic [2:0] class_q;
  logic       edge_x_q;
  logic       edge_y_q;

  always_ff @(posedge clk) begin
    shift_x_q <= shift_x;
    shift_y_q <= shift_y;
    feature_q <= c;
    class_q <= edge_class;
    edge_x_q <= edge_x;
    edge_y_q <= edge_y;
  end

  // stage 2: axis coverage and class blend

  logic [4:0] cover_x;
  logic [4:0] cover_y;
  logic [6:0] cover_x_wide;
  logic [6:0] cover_y_wide;
  logic [6:0] coverage;

  always_comb begin
    cover_x = coverage_of(shift_x_q, feature_q, edge_x_q);
    cover_y = coverage_of(shift_y_q, feature_q, edge_y_q);
    cover_x_wide = 7'(cover_x);
    cover_y_wide = 7'(cover_y);
    case (class_q)
      CLASS_FLAT: coverage = {feature_q, 6'b000000};
      CLASS_COL: coverage = {cover_y_wide[4:0], 2'b00};
      CLASS_COL_SLIGHT: coverage = {cover_y_wide[5:0], 1'b0} + cover_y_wide + cover_x_wide;
      CLASS_ROW: coverage = {cover_x_wide[4:0], 2'b00};
      CLASS_ROW_SLIGHT: coverage = {cover_x_wide[5:0], 1'b0} + cover_x_wide + cover_y_wide;
      default: coverage = {cover_x_wide[5:0], 1'b0} + {cover_y_wide[5:0], 1'b0};
    endcase
  end

  logic [6:0] coverage_q;

  always_ff @(posedge clk) begin
    coverage_q <= coverage;
  end

  // stage 3: thresholds reached

  logic [LEVELS-1:0] reached;
  logic [3:0]        count;

  always_comb begin
    count = 4'd0;
    for (int level = 0; level < LEVELS; level++) begin
      reached[level] = coverage_q >= thresholds[7 * level +: 7];
      count = count + 4'(reached[level]);
    end
  end

  always_ff @(posedge clk) begin
    gray <= count;
  end

  // coverage stays within one pixel
  assert property (@(posedge clk) !$isunknown(coverage) |-> coverage <= 7'd64);

endmodule

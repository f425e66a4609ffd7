// Distance lane

module ebe_distance_lane (
  input  logic         clk,
  // Only seven rays and the pixel above are read, since the northern distance comes from r_prev.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [168:0] win,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]   r_prev,
  output logic         c,
  output logic [2:0]   width,
  output logic [2:0]   edge_class,
  output logic         nx_neg,
  output logic         ny_neg,
  output logic         edge_x,
  output logic         edge_y,
  output logic [7:0]   r_new
);

  localparam int SPAN = 13;
  localparam int REACH = 6;
  localparam int CENTRE = REACH * SPAN + REACH;

  localparam logic [2:0] CLASS_FLAT = 3'd0;
  localparam logic [2:0] CLASS_COL = 3'd1;
  localparam logic [2:0] CLASS_COL_SLIGHT = 3'd2;
  localparam logic [2:0] CLASS_ROW = 3'd3;
  localparam logic [2:0] CLASS_ROW_SLIGHT = 3'd4;
  localparam logic [2:0] CLASS_DIAG = 3'd5;

  // nearest change along a ray, 7 when none
  function automatic logic [2:0] nearest(input logic [REACH-1:0] changed);
    nearest = 3'd7;
    for (int step = REACH; step >= 1; step--) begin
      if (changed[step-1]) begin
        nearest = 3'(step);
      end
    end
  endfunction

  // run through the pixel along one axis
  function automatic logic [2:0] axis_run(input logic [2:0] ahead, input logic [2:0] behind);
    logic [3:0] total;
    total = {1'b0, ahead} + {1'b0, behind} - 4'd1;
    axis_run = total[3] ? 3'd7 : total[2:0];
  endfunction

  // distances, column run, gradients, class

  logic             centre;
  logic [REACH-1:0] east;
  logic [REACH-1:0] west;
  logic [REACH-1:0] south;
  logic [REACH-1:0] south_east;
  logic [REACH-1:0] north_west;
  logic [REACH-1:0] north_east;
  logic [REACH-1:0] south_west;

  // mark pixels that differ from the centre
  always_comb begin
    centre = win[CENTRE];
    for (int step = 1; step <= REACH; step++) begin
      east[step-1] = win[CENTRE + step] ^ centre;
      west[step-1] = win[CENTRE - step] ^ centre;
      south[step-1] = win[CENTRE + SPAN * step] ^ centre;
      south_east[step-1] = win[CENTRE + (SPAN + 1) * step] ^ centre;
      north_west[step-1] = win[CENTRE - (SPAN + 1) * step] ^ centre;
      north_east[step-1] = win[CENTRE - (SPAN - 1) * step] ^ centre;
      south_west[step-1] = win[CENTRE + (SPAN - 1) * step] ^ centre;
    end
  end

  logic       north_changed;
  logic [7:0] run_now;
  logic [2:0] distance_north;

  // extend the column run from the row above
  always_comb begin
    north_changed = win[CENTRE - SPAN] ^ centre;
    if (north_changed) begin
      run_now = 8'd1;
    end else if (r_prev == 8'd255) begin
      run_now = 8'd255;
    end else begin
      run_now = r_prev + 8'd1;
    end
    distance_north = (run_now > 8'd7) ? 3'd7 : run_now[2:0];
  end

  logic [2:0] run_row;
  logic [2:0] run_col;
  logic [2:0] run_diag;
  logic [2:0] run_anti;

  // runs along the four axes
  always_comb begin
    run_row = axis_run(nearest(east), nearest(west));
    run_col = axis_run(nearest(south), distance_north);
    run_diag = axis_run(nearest(south_east), nearest(north_west));
    run_anti = axis_run(nearest(north_east), nearest(south_west));
  end

  logic [2:0] right_sum;
  logic [2:0] left_sum;
  logic [2:0] below_sum;
  logic [2:0] above_sum;
  logic [2:0] gradient_x;
  logic [2:0] gradient_y;
  logic [4:0] scaled_x;
  logic [4:0] scaled_y;
  logic [2:0] class_now;

  // weighted column and row sums
  always_comb begin
    right_sum = 3'(win[CENTRE - SPAN + 1]) + {1'b0, win[CENTRE + 1], 1'b0} + 3'(win[CENTRE + SPAN + 1]);
    left_sum = 3'(win[CENTRE - SPAN - 1]) + {1'b0, win[CENTRE - 1], 1'b0} + 3'(win[CENTRE + SPAN - 1]);
    below_sum = 3'(win[CENTRE + SPAN - 1]) + {1'b0, win[CENTRE + SPAN], 1'b0} + 3'(win[CENTRE + SPAN + 1]);
    above_sum = 3'(win[CENTRE - SPAN - 1]) + {1'b0, win[CENTRE - SPAN], 1'b0} + 3'(win[CENTRE - SPAN + 1]);
  end

  // gradient magnitudes and edge class
  always_comb begin
    gradient_x = (right_sum > left_sum) ? right_sum - left_sum : left_sum - right_sum;
    gradient_y = (below_sum > above_sum) ? below_sum - above_sum : above_sum - below_sum;
    scaled_x = {gradient_x, 2'b00};
    scaled_y = {gradient_y, 2'b00};
    if (gradient_x == 3'd0 && gradient_y == 3'd0) begin
      class_now = CLASS_FLAT;
    end else if (scaled_x <= 5'(gradient_y)) begin
      class_now = CLASS_COL;
    end else if ({1'b0, gradient_x, 1'b0} <= 5'(gradient_y)) begin
      class_now = CLASS_COL_SLIGHT;
    end else if (scaled_y <= 5'(gradient_x)) begin
      class_now = CLASS_ROW;
    end else if ({1'b0, gradient_y, 1'b0} <= 5'(gradient_x)) begin
      class_now = CLASS_ROW_SLIGHT;
    end else begin
      class_now = CLASS_DIAG;
    end
  end

  logic normal_x_neg;
  logic normal_y_neg;
  logic at_edge_x;
  logic at_edge_y;

  // edge flags: feature looks along the normal, space against it
  always_comb begin
    normal_x_neg = right_sum > left_sum;
    normal_y_neg = below_sum > above_sum;
    at_edge_x = (centre ^ normal_x_neg) ? east[0] : west[0];
    at_edge_y = (centre ^ normal_y_neg) ? south[0] : (distance_north == 3'd1);
  end

  logic [2:0] width_now;

  // pick the run across the edge; diagonal classes have nonzero gx and gy, so equal signs mean gx*gy > 0
  always_comb begin
    case (class_now)
      CLASS_COL, CLASS_COL_SLIGHT: width_now = run_col;
      CLASS_ROW, CLASS_ROW_SLIGHT: width_now = run_row;
      CLASS_DIAG: width_now = (normal_x_neg == normal_y_neg) ? run_diag : run_anti;
      default: width_now = 3'd7;
    endcase
  end

  // output register

  always_ff @(posedge clk) begin
    c <= centre;
    width <= width_now;
    edge_class <= class_now;
    nx_neg <= normal_x_neg;
    ny_neg <= normal_y_neg;
    edge_x <= at_edge_x;
    edge_y <= at_edge_y;
    r_new <= run_now;
  end

  // every axis run is at least one pixel
  assert property (@(posedge clk) !$isunknown({win, r_prev})
                   |-> run_row != 3'd0 && run_col != 3'd0 && run_diag != 3'd0 && run_anti != 3'd0);

endmodule

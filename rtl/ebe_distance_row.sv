// Distance row

module ebe_distance_row #(
  parameter int LANES = 32
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  advance,

  // read ahead of the lanes
  input  logic                  read_valid,
  input  logic [6:0]            read_address,
  input  logic [64/LANES-1:0]   read_bank,
  input  logic                  read_first,

  // column runs in and out of the distance lanes
  output logic [LANES*8-1:0]    r_prev,
  input  logic [LANES*8-1:0]    r_new,

  // memory BIST
  input  logic [7:0]            bist_en,
  input  logic [7:0]            bist_ren,
  input  logic [8*7-1:0]        bist_raddr,
  input  logic [7:0]            bist_wen,
  input  logic [8*7-1:0]        bist_waddr,
  input  logic [8*64-1:0]       bist_wd,
  output logic [8*64-1:0]       bist_rd
);

  localparam int GROUPS = LANES / 8;
  localparam int BANKS = 64 / LANES;
  localparam int MACROS = 8;

  // The write-back trails the read control by the select stage, the capture
  // and the distance-lane stage, when the lanes hold the slot's new run.
  localparam int WRITE_DELAY = 3;

  // function side of the macros

  logic [MACROS-1:0] dist_ren;
  logic [MACROS-1:0] dist_wen;
  logic [6:0]        dist_raddr;
  logic [6:0]        dist_waddr;
  logic [63:0]       dist_wd [MACROS];
  logic [63:0]       dist_rd [MACROS];

  // write-back pipeline, stage 0 selects the read data

  logic [BANKS-1:0] write_bank [WRITE_DELAY];
  logic [6:0]       write_address [WRITE_DELAY];
  logic             select_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int d = 0; d < WRITE_DELAY; d++) begin
        write_bank[d] <= '0;
      end
    end else if (advance) begin
      write_bank[0] <= read_valid ? read_bank : '0;
      for (int d = 1; d < WRITE_DELAY; d++) begin
        write_bank[d] <= write_bank[d-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      select_first <= read_first;
      write_address[0] <= read_address;
      for (int d = 1; d < WRITE_DELAY; d++) begin
        write_address[d] <= write_address[d-1];
      end
    end
  end

  // read and write ports, no read in row 0

  assign dist_raddr = read_address;
  assign dist_waddr = write_address[WRITE_DELAY-1];

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      dist_ren[m] = advance & read_valid & ~read_first & read_bank[m / GROUPS];
      dist_wen[m] = advance & write_bank[WRITE_DELAY-1][m / GROUPS];
      dist_wd[m] = r_new[64*(m % GROUPS) +: 64];
    end
  end

  ebe_sram_tp u_dist0 (
    .clk(clk), .ren(dist_ren[0]), .raddr(dist_raddr), .wen(dist_wen[0]), .waddr(dist_waddr), .wd(dist_wd[0]),
    .bist_en(bist_en[0]), .bist_ren(bist_ren[0]), .bist_raddr(bist_raddr[0 +: 7]), .bist_wen(bist_wen[0]),
    .bist_waddr(bist_waddr[0 +: 7]), .bist_wd(bist_wd[0 +: 64]),
    .rd(dist_rd[0])
  );

  ebe_sram_tp u_dist1 (
    .clk(clk), .ren(dist_ren[1]), .raddr(dist_raddr), .wen(dist_wen[1]), .waddr(dist_waddr), .wd(dist_wd[1]),
    .bist_en(bist_en[1]), .bist_ren(bist_ren[1]), .bist_raddr(bist_raddr[7 +: 7]), .bist_wen(bist_wen[1]),
    .bist_waddr(bist_waddr[7 +: 7]), .bist_wd(bist_wd[64 +: 64]),
    .rd(dist_rd[1])
  );

  ebe_sram_tp u_dist2 (
    .clk(clk), .ren(dist_ren[2]), .raddr(dist_raddr), .wen(dist_wen[2]), .waddr(dist_waddr), .wd(dist_wd[2]),
    .bist_en(bist_en[2]), .bist_ren(bist_ren[2]), .bist_raddr(bist_raddr[14 +: 7]), .bist_wen(bist_wen[2]),
    .bist_waddr(bist_waddr[14 +: 7]), .bist_wd(bist_wd[128 +: 64]),
    .rd(dist_rd[2])
  );

  ebe_sram_tp u_dist3 (
    .clk(clk), .ren(dist_ren[3]), .raddr(dist_raddr), .wen(dist_wen[3]), .waddr(dist_waddr), .wd(dist_wd[3]),
    .bist_en(bist_en[3]), .bist_ren(bist_ren[3]), .bist_raddr(bist_raddr[21 +: 7]), .bist_wen(bist_wen[3]),
    .bist_waddr(bist_waddr[21 +: 7]), .bist_wd(bist_wd[192 +: 64]),
    .rd(dist_rd[3])
  );

  ebe_sram_tp u_dist4 (
    .clk(clk), .ren(dist_ren[4]), .raddr(dist_raddr), .wen(dist_wen[4]), .waddr(dist_waddr), .wd(dist_wd[4]),
    .bist_en(bist_en[4]), .bist_ren(bist_ren[4]), .bist_raddr(bist_raddr[28 +: 7]), .bist_wen(bist_wen[4]),
    .bist_waddr(bist_waddr[28 +: 7]), .bist_wd(bist_wd[256 +: 64]),
    .rd(dist_rd[4])
  );

  ebe_sram_tp u_dist5 (
    .clk(clk), .ren(dist_ren[5]), .raddr(dist_raddr), .wen(dist_wen[5]), .waddr(dist_waddr), .wd(dist_wd[5]),
    .bist_en(bist_en[5]), .bist_ren(bist_ren[5]), .bist_raddr(bist_raddr[35 +: 7]), .bist_wen(bist_wen[5]),
    .bist_waddr(bist_waddr[35 +: 7]), .bist_wd(bist_wd[320 +: 64]),
    .rd(dist_rd[5])
  );

  ebe_sram_tp u_dist6 (
    .clk(clk), .ren(dist_ren[6]), .raddr(dist_raddr), .wen(dist_wen[6]), .waddr(dist_waddr), .wd(dist_wd[6]),
    .bist_en(bist_en[6]), .bist_ren(bist_ren[6]), .bist_raddr(bist_raddr[42 +: 7]), .bist_wen(bist_wen[6]),
    .bist_waddr(bist_waddr[42 +: 7]), .bist_wd(bist_wd[384 +: 64]),
    .rd(dist_rd[6])
  );

  ebe_sram_tp u_dist7 (
    .clk(clk), .ren(dist_ren[7]), .raddr(dist_raddr), .wen(dist_wen[7]), .waddr(dist_waddr), .wd(dist_wd[7]),
    .bist_en(bist_en[7]), .bist_ren(bist_ren[7]), .bist_raddr(bist_raddr[49 +: 7]), .bist_wen(bist_wen[7]),
    .bist_waddr(bist_waddr[49 +: 7]), .bist_wd(bist_wd[448 +: 64]),
    .rd(dist_rd[7])
  );

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      bist_rd[64*m +: 64] = dist_rd[m];
    end
  end

  // capture into the lane groups, 255 in row 0

  logic [63:0] group_word [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_word[g] = {64{select_first}};
      for (int b = 0; b < BANKS; b++) begin
        group_word[g] = group_word[g] | (dist_rd[b*GROUPS + g] & {64{write_bank[0][b]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int g = 0; g < GROUPS; g++) begin
        r_prev[64*g +: 64] <= group_word[g];
      end
    end
  end

  // The reset pin can read high for a cycle at power-up before it falls, so
  // rst drops to 0 while every register is still unknown. Checks therefore
  // run only where rst is 0 on both sides of the edge.

  // a column is read once a row, so a read never meets its own write-back
  for (genvar m = 0; m < MACROS; m++) begin : g_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || $sampled(rst) !== 1'b0)
      !(dist_ren[m] && dist_wen[m] && dist_raddr == dist_waddr));
  end

endmodule

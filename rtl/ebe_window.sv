// Line window

module ebe_window #(
  parameter int LANES = 32
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              advance,

  // word from the front end
  input  logic                              word_valid,
  input  logic [63:0]                       word_data,
  input  logic [6:0]                        word_index,
  input  logic [3:0]                        row_age,
  input  logic                              word_flush,
  input  logic                              row_last,

  // distance row read, one cycle ahead of the spine
  output logic                              read_valid,
  output logic [6:0]                        read_address,
  output logic [64/LANES-1:0]               read_bank,
  output logic                              read_first,

  // slot for the lanes
  output logic [13*(LANES+12)-1:0]          slot_window,
  output logic                              slot_valid,
  output logic [7:0]                        slot_beat,
  output logic                              slot_half,
  output logic                              slot_sol,
  output logic                              slot_eol,
  output logic                              slot_sof,
  output logic                              slot_eof,
  output logic                              busy,

  // memory BIST
  input  logic [11:0]                       bist_en,
  input  logic [11:0]                       bist_ce,
  input  logic [11:0]                       bist_we,
  input  logic [12*7-1:0]                   bist_addr,
  input  logic [12*64-1:0]                  bist_wd,
  output logic [12*64-1:0]                  bist_rd
);

  localparam int SLOTS = 64 / LANES;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int ROWS = 13;
  localparam int MACROS = ROWS - 1;
  localparam int SPAN = LANES + 12;
  localparam int FIRST_OFFSET = 58 - LANES;
  localparam int PREVIOUS_BITS = 64 - FIRST_OFFSET;
  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(SLOTS - 1);

  // take stage

  logic              take_valid;
  logic              take_write;
  logic [63:0]       take_data;
  logic [6:0]        take_index;
  logic [MACROS-1:0] take_rows;

  always_ff @(posedge clk) begin
    if (rst) begin
      take_valid <= 1'b0;
      take_write <= 1'b0;
    end else if (advance) begin
      take_valid <= word_valid;
      take_write <= word_valid & ~word_flush;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && word_valid) begin
      take_data <= word_data;
      take_index <= word_index;
      for (int i = 0; i < MACROS; i++) begin
        take_rows[i] <= (row_age > 4'(i));
      end
    end
  end

  // line macros, read then written at one address

  logic              line_ce;
  logic              line_we;
  logic [6:0]        line_addr;
  logic [63:0]       line_wd [MACROS];
  logic [63:0]       line_rd [MACROS];

  assign line_ce = advance & ((word_valid & ~word_flush) | take_write);
  assign line_we = take_write;
  assign line_addr = take_write ? take_index : word_index;

  // Each macro is written one cycle after its read, macro 0 with the input word
  // and every other macro straight from the output of the macro before it.
  always_comb begin
    line_wd[0] = take_data;
    for (int i = 1; i < MACROS; i++) begin
      line_wd[i] = line_rd[i-1];
    end
  end

  ebe_sram_sp u_line0 (
    .clk(clk), .ce(line_ce), .we(line_we), .addr(line_addr), .wd(line_wd[0]),
    .bist_en(bist_en[0]), .bist_ce(bist_ce[0]), .bist_we(bist_we[0]), .bist_addr(bist_addr[0 +: 7]),
    .bist_wd(bist_wd[0 +: 64]),
    .rd(line_rd[0])
  );

  ebe_sram_sp u_line1 (
    .clk(clk), .ce(line_ce), .we(line_we), .addr(line_addr), .wd(line_wd[1]),
    .bist_en(bist_en[1]), .bist_ce(bist_ce[1]), .bist_we(bist_we[1]), .bist_addr(bist_addr[7 +: 7]),
    .bist_wd(bist_wd[64 +: 64]),
    .rd(line_rd[1])
  );

  ebe_sram_sp u_line2 (
    .clk(clk), .ce(line_ce), .we(line_we), .addr(line_addr), .wd(line_wd[2]),
    .bist_en(bist_en[2]), .bist_ce(bist_ce[2]), .bist_we(bist_we[2]), .bist_addr(bist_addr[14 +: 7]),
    .bist_wd(bist_wd[128 +: 64]),
    .rd(line_rd[2])
  );

  ebe_sram_sp u_line3 (
    .clk(clk), .ce(line_ce), .we(line_we), .addr(line_addr), .wd(line_wd[3]),
    .bist_en(bist_en[3]), .bist_ce(bist_ce[3]), .bist_we(bist_we[3]), .bist_addr(bist_addr[21 +: 7]),
    .bist_wd(bist_wd[192 +: 64]),
    .rd(line_rd[3])
  );

  ebe_sram_sp u_line4 (
    .clk(clk), .ce(line_ce), .we(line_we), .addr(line_addr), .wd(line_wd[4]),
    .bist_en(bist_en[4]), .bist_ce(bist_ce[4]), .bist_we(bist_we[4]), .bist_addr(bist_addr[28 +: 7]),
    .bist_wd(bist_wd[256 +: 64]),
    .rd(line_rd[4])
  );

  ebe_sram_sp u_line5 (
    .clk(clk), .ce(line_ce), .we(line_we), .addr(line_addr), .wd(line_wd[5]),
    .bist_en(bist_en[5]), .bist_ce(bist_ce[5]), .bist_we(bist_we[5]), .bist_addr(bist_addr[35 +: 7]),
    .bist_wd(bist_wd[320 +: 64]),
    .rd(line_rd[5])
  );

  ebe_sram_sp u_line6 (
    .clk(clk), .ce(line_ce), .we(line_we), .addr(line_addr), .wd(line_wd[6]),
    .bist_en(bist_en[6]), .bist_ce(bist_ce[6]), .bist_we(bist_we[6]), .bist_addr(bist_addr[42 +: 7]),
    .bist_wd(bist_wd[384 +: 64]),
    .rd(line_rd[6])
  );

  ebe_sram_sp u_line7 (
    .clk(clk), .ce(line_ce), .we(line_we), .addr(line_addr), .wd(line_wd[7]),
    .bist_en(bist_en[7]), .bist_ce(bist_ce[7]), .bist_we(bist_we[7]), .bist_addr(bist_addr[49 +: 7]),
    .bist_wd(bist_wd[448 +: 64]),
    .rd(line_rd[7])
  );

  ebe_sram_sp u_line8 (
    .clk(clk), .ce(line_ce), .we(line_we), .addr(line_addr), .wd(line_wd[8]),
    .bist_en(bist_en[8]), .bist_ce(bist_ce[8]), .bist_we(bist_we[8]), .bist_addr(bist_addr[56 +: 7]),
    .bist_wd(bist_wd[512 +: 64]),
    .rd(line_rd[8])
  );

  ebe_sram_sp u_line9 (
    .clk(clk), .ce(line_ce), .we(line_we), .addr(line_addr), .wd(line_wd[9]),
    .bist_en(bist_en[9]), .bist_ce(bist_ce[9]), .bist_we(bist_we[9]), .bist_addr(bist_addr[63 +: 7]),
    .bist_wd(bist_wd[576 +: 64]),
    .rd(line_rd[9])
  );

  ebe_sram_sp u_line10 (
    .clk(clk), .ce(line_ce), .we(line_we), .addr(line_addr), .wd(line_wd[10]),
    .bist_en(bist_en[10]), .bist_ce(bist_ce[10]), .bist_we(bist_we[10]), .bist_addr(bist_addr[70 +: 7]),
    .bist_wd(bist_wd[640 +: 64]),
    .rd(line_rd[10])
  );

  ebe_sram_sp u_line11 (
    .clk(clk), .ce(line_ce), .we(line_we), .addr(line_addr), .wd(line_wd[11]),
    .bist_en(bist_en[11]), .bist_ce(bist_ce[11]), .bist_we(bist_we[11]), .bist_addr(bist_addr[77 +: 7]),
    .bist_wd(bist_wd[704 +: 64]),
    .rd(line_rd[11])
  );

  always_comb begin
    for (int i = 0; i < MACROS; i++) begin
      bist_rd[64*i +: 64] = line_rd[i];
    end
  end

  // capture beside the macros, rows outside the frame cleared

  logic [63:0]              capture [ROWS];
  logic [PREVIOUS_BITS-1:0] previous [ROWS];

  always_ff @(posedge clk) begin
    if (advance && take_valid) begin
      capture[0] <= take_data;
      for (int i = 1; i < ROWS; i++) begin
        capture[i] <= line_rd[i-1] & {64{take_rows[i-1]}};
      end
      for (int i = 0; i < ROWS; i++) begin
        previous[i] <= capture[i][63:FIRST_OFFSET];
      end
    end
  end

  // slot sequence, read-ahead stage

  logic                 sequence_run;
  logic [SLOT_BITS-1:0] sequence_slot;
  logic [6:0]           sequence_index;
  logic [3:0]           sequence_age;
  logic                 sequence_flush;
  logic                 sequence_last;
  logic [3:0]           last_age;

  logic                 next_run;
  logic [6:0]           address;
  logic                 row_valid;
  logic                 row_first;

  // Slot 0 of word 0 and the flush slot finish the previous row. The flush word
  // carries no row age of its own, so the last real word's age is used.
  always_comb begin
    next_run = word_valid | (sequence_run & ~sequence_flush & (sequence_slot != LAST_SLOT));
    if (!word_valid) begin
      address = sequence_index;
      row_valid = (sequence_age >= 4'd6);
      row_first = (sequence_age == 4'd6);
    end else if (word_flush) begin
      address = 7'd127;
      row_valid = 1'b1;
      row_first = (last_age == 4'd6);
    end else if (word_index == 7'd0) begin
      address = 7'd127;
      row_valid = (row_age >= 4'd7);
      row_first = (row_age == 4'd7);
    end else begin
      address = word_index - 7'd1;
      row_valid = (row_age >= 4'd6);
      row_first = (row_age == 4'd6);
    end
  end

  logic                 sequence_valid;
  logic                 sequence_first;
  logic                 sequence_end;
  logic [6:0]           sequence_address;
  logic                 sequence_keep_previous;
  logic                 sequence_keep_current;

  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_run <= 1'b0;
      sequence_valid <= 1'b0;
      last_age <= '0;
    end else if (advance) begin
      sequence_run <= next_run;
      sequence_valid <= next_run & row_valid;
      if (word_valid && !word_flush) begin
        last_age <= row_age;
      end
    end
  end

  // word fields, held for the later slots
  always_ff @(posedge clk) begin
    if (advance && word_valid) begin
      sequence_index <= word_index;
      sequence_age <= row_age;
      sequence_flush <= word_flush;
      sequence_last <= row_last;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      sequence_slot <= word_valid ? '0 : sequence_slot + 1'b1;
      sequence_first <= row_first;
      sequence_end <= word_valid ? word_flush : sequence_last;
      sequence_address <= address;
      sequence_keep_previous <= word_valid | (sequence_index != 7'd0);
      sequence_keep_current <= ~word_valid | ~(word_flush | (word_index == 7'd0));
    end
  end

  // distance row read control

  logic [SLOT_BITS-1:0] sequence_bank;
  // low bit used at 16 lanes only
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]           sequence_half_beats;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]           sequence_beat;

  always_comb begin
    sequence_bank = sequence_slot - 1'b1;
    sequence_half_beats = 2'(int'(sequence_bank) * LANES / 16);
    sequence_beat = {sequence_address, sequence_half_beats[1]};
    for (int b = 0; b < SLOTS; b++) begin
      read_bank[b] = (sequence_bank == SLOT_BITS'(b));
    end
  end

  assign read_valid = sequence_valid;
  assign read_address = sequence_address;
  assign read_first = sequence_first;

  // spine select stage

  logic             phase_valid;
  logic [SLOTS-1:0] pick_previous;
  logic [SLOTS-1:0] pick_current;
  logic [7:0]       phase_beat;
  logic             phase_sol;
  logic             phase_eol;
  logic             phase_sof;
  logic             phase_eof;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_valid <= 1'b0;
    end else if (advance) begin
      phase_valid <= sequence_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int s = 0; s < SLOTS; s++) begin
        pick_previous[s] <= sequence_run & (sequence_slot == SLOT_BITS'(s)) & sequence_keep_previous;
        pick_current[s] <= sequence_run & (sequence_slot == SLOT_BITS'(s)) & sequence_keep_current;
      end
      phase_beat <= sequence_beat;
      phase_sol <= (sequence_beat == 8'd0);
      phase_eol <= (sequence_beat == 8'd255);
      phase_sof <= (sequence_beat == 8'd0) & sequence_first;
      phase_eof <= (sequence_beat == 8'd255) & sequence_end;
    end
  end

  // spine of 13 rows by LANES + 12 columns, swath edges cleared

  // Slot s starts at bit FIRST_OFFSET + s * LANES of the previous and the
  // current word placed side by side.

  logic [13*SPAN-1:0] spine;

  always_comb begin
    spine = '0;
    for (int r = 0; r < ROWS; r++) begin
      for (int column = 0; column < SPAN; column++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (FIRST_OFFSET + s * LANES + column < 64) begin
            spine[r*SPAN + column] |= pick_previous[s] & previous[ROWS-1-r][s * LANES + column];
          end else begin
            spine[r*SPAN + column] |= pick_current[s] & capture[ROWS-1-r][FIRST_OFFSET + s * LANES + column - 64];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      slot_window <= spine;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 1'b0;
    end else if (advance) begin
      slot_valid <= phase_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      slot_beat <= phase_beat;
      slot_sol <= phase_valid & phase_sol;
      slot_eol <= phase_valid & phase_eol;
      slot_sof <= phase_valid & phase_sof;
      slot_eof <= phase_valid & phase_eof;
    end
  end

  // half beats at 16 lanes only
  if (LANES == 16) begin : g_half
    logic phase_half;

    always_ff @(posedge clk) begin
      if (advance) begin
        phase_half <= sequence_half_beats[0];
        slot_half <= phase_half;
      end
    end
  end else begin : g_whole
    assign slot_half = 1'b0;
  end

  assign busy = take_valid | sequence_run | phase_valid | slot_valid;

  // The reset pin can read high for a cycle at power-up before it falls, so
  // rst drops to 0 while every register is still unknown. Checks therefore
  // run only where rst is 0 on both sides of the edge.

  // words come at most once every SLOTS advancing cycles
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || $sampled(rst) !== 1'b0)
    !(advance && word_valid && take_write));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || $sampled(rst) !== 1'b0)
    !(advance && word_valid && sequence_run && !sequence_flush && sequence_slot != LAST_SLOT));

endmodule

module egress_stage
  import exb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [BEAT_BITS-1:0] rot_in_data,
  input  logic [TAG_BITS-1:0] rot_in_tag,
  output logic [6:0] wr_count,
  input  logic rd_en,
  input  logic [5:0] rd_addr,
  output logic [BEAT_BITS-1:0] rd_data,
  output logic [4:0] rd_flags,
  input  logic bist_sel,
  input  logic bist_wen,
  input  logic bist_ren,
  input  logic [5:0] bist_waddr,
  input  logic [5:0] bist_raddr,
  input  logic [WORD_BITS-1:0] bist_wdata,
  output logic [BEAT_BITS-1:0] bist_rdata
);

  logic in_valid;
  logic in_first;
  logic [BEAT_WORDS-1:0] in_uncorr;
  logic [BEAT_BITS-1:0] in_data;
  logic in_clock;
  logic [4:0] flags [STAGE_DEPTH];
  logic [5:0] flag_addr;

  // staging input register
  clock_gate u_in_gate (
    .clk(clk),
    .en(rot_in_tag[TAG_VALID]),
    .test_en(scan_en),
    .gclk(in_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rot_in_tag[TAG_VALID];
    end
  end

  always_ff @(posedge in_clock) begin
    in_data <= rot_in_data;
    in_first <= rot_in_tag[TAG_FIRST];
    in_uncorr <= rot_in_tag[TAG_UNCORR +: BEAT_WORDS];
  end

  // write pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_count <= '0;
    end else if (in_valid) begin
      wr_count <= wr_count + 7'd1;
    end
  end

  // entry flags
  always_ff @(posedge clk) begin
    if (in_valid) begin
      flags[wr_count[5:0]] <= {in_uncorr, in_first};
    end
  end

  // the flags are read behind a registered address, like the macros
  always_ff @(posedge clk) begin
    if (rd_en) begin
      flag_addr <= rd_addr;
    end
  end

  assign rd_flags = flags[flag_addr];

  // one macro per word lane
  for (genvar lane = 0; lane < BEAT_WORDS; lane++) begin : g_mem
    rf_1r1w_64x64 u_rf (
      .clk(clk),
      .wen(in_valid),
      .waddr(wr_count[5:0]),
      .wdata(in_data[WORD_BITS*lane +: WORD_BITS]),
      .ren(rd_en),
      .raddr(rd_addr),
      .rdata(rd_data[WORD_BITS*lane +: WORD_BITS]),
      .test_sel(bist_sel),
      .test_wen(bist_wen),
      .test_waddr(bist_waddr),
      .test_wdata(bist_wdata),
      .test_ren(bist_ren),
      .test_raddr(bist_raddr)
    );
  end

  assign bist_rdata = rd_data;

  // the staging latency bound assumes no beat waits for the macros; held off until the edge after the partition's
  // reset has been seen: its reset comes through registers that start at random values, and disable iff reads the
  // flag as it is after the edge
  logic reset_low = 1'b0;
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_low <= 1'b1;
    end
    reset_seen <= reset_low;
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(in_valid && bist_sel))
    else $error("staged beat not written at the next edge");

endmodule

module exb_bankport
  import exb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [PORT_BITS-1:0] port_id,
  input  logic scan_en,
  // scan chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_mode,
  input  logic [BP_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BP_CHAINS-1:0] scan_out,
  input  logic core_ready,
  input  logic wr_valid,
  input  logic wr_first,
  input  logic [ADDR_BITS-1:0] wr_addr,
  input  logic [WRITE_BITS-1:0] wr_data,
  output logic [BEAT_BITS-1:0] tx_tdata,
  output logic [KEEP_BITS-1:0] tx_tkeep,
  output logic tx_tlast,
  output logic [0:0] tx_tuser,
  output logic tx_tvalid,
  input  logic tx_tready,
  input  logic rd_phase,
  input  logic rd_valid,
  input  logic [ADDR_BITS-1:0] rd_addr,
  output logic [BEAT_BITS-1:0] rot_out_data,
  output logic [TAG_BITS-1:0] rot_out_tag,
  input  logic [BEAT_BITS-1:0] rot_in_data,
  input  logic [TAG_BITS-1:0] rot_in_tag,
  output logic stage_credit,
  // the threshold is a multiple of 8 and its low bits are not kept
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [THR_BITS-1:0] cfg_thr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] ecc_corr,
  output logic [3:0] ecc_uncorr,
  output logic wr_error,
  input  logic bist_start,
  output logic bist_busy,
  output logic bist_fail,
  output logic bp_ready
);

  localparam int SLICE_DATA_BITS = SLICE_WORDS * WORD_BITS;
  localparam int MACRO_BITS = 2 * WORD_BITS;
  localparam int BANK_BITS = SLICE_WORDS * (WORD_BITS + CHECK_BITS);

  logic rst_q_n;
  logic [PORT_BITS-1:0] port_id_q;
  logic core_ready_q;
  logic [THR_BITS-1:3] cfg_thr_q;
  logic bist_start_q;
  logic clear_n;
  logic mem_ce;
  logic mem_we;
  logic [ADDR_BITS-1:0] mem_addr;
  logic [BANK_BITS-1:0] mem_wdata;
  logic [BANK_BITS-1:0] bank_rdata;
  logic test_sel;
  logic test_ce;
  logic test_we;
  logic [ADDR_BITS-1:0] test_addr;
  logic test_wdata;
  logic stage_bist_wen;
  logic stage_bist_ren;
  logic [5:0] stage_bist_waddr;
  logic [5:0] stage_bist_raddr;
  logic stage_bist_wdata;
  logic [BEAT_BITS-1:0] stage_bist_rdata;
  logic [6:0] stage_wr_count;
  logic stage_rd_en;
  logic [5:0] stage_rd_addr;
  logic [BEAT_BITS-1:0] stage_rd_data;
  logic [4:0] stage_rd_flags;
  logic drain_credit;

  // boundary registers
  always_ff @(posedge clk) begin
    rst_q_n <= rst_n;
    port_id_q <= port_id;
    cfg_thr_q <= cfg_thr[THR_BITS-1:3];
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      core_ready_q <= 1'b0;
      bist_start_q <= 1'b0;
      stage_credit <= 1'b0;
      bp_ready <= 1'b0;
    end else begin
      core_ready_q <= core_ready;
      bist_start_q <= bist_start;
      stage_credit <= drain_credit;
      bp_ready <= ~bist_busy;
    end
  end

  assign scan_out = '0;

  assign clear_n = rst_q_n & core_ready_q;

  // bank write and macro pins
  bank_write u_write (
    .clk(clk),
    .rst_n(rst_q_n),
    .clear_n(clear_n),
    .scan_en(scan_en),
    .core_ready(core_ready_q),
    .wr_valid(wr_valid),
    .wr_first(wr_first),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_phase(rd_phase),
    .rd_valid(rd_valid),
    .rd_addr(rd_addr),
    .wr_error(wr_error),
    .mem_ce(mem_ce),
    .mem_we(mem_we),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata)
  );

  // bank macros
  sram_sp_256x128 u_data0 (
    .clk(clk),
    .ce(mem_ce),
    .we(mem_we),
    .addr(mem_addr),
    .wdata(mem_wdata[MACRO_BITS*0 +: MACRO_BITS]),
    .rdata(bank_rdata[MACRO_BITS*0 +: MACRO_BITS]),
    .test_sel(test_sel),
    .test_ce(test_ce),
    .test_we(test_we),
    .test_addr(test_addr),
    .test_wdata({MACRO_BITS{test_wdata}})
  );

  sram_sp_256x128 u_data1 (
    .clk(clk),
    .ce(mem_ce),
    .we(mem_we),
    .addr(mem_addr),
    .wdata(mem_wdata[MACRO_BITS*1 +: MACRO_BITS]),
    .rdata(bank_rdata[MACRO_BITS*1 +: MACRO_BITS]),
    .test_sel(test_sel),
    .test_ce(test_ce),
    .test_we(test_we),
    .test_addr(test_addr),
    .test_wdata({MACRO_BITS{test_wdata}})
  );

  sram_sp_256x128 u_data2 (
    .clk(clk),
    .ce(mem_ce),
    .we(mem_we),
    .addr(mem_addr),
    .wdata(mem_wdata[MACRO_BITS*2 +: MACRO_BITS]),
    .rdata(bank_rdata[MACRO_BITS*2 +: MACRO_BITS]),
    .test_sel(test_sel),
    .test_ce(test_ce),
    .test_we(test_we),
    .test_addr(test_addr),
    .test_wdata({MACRO_BITS{test_wdata}})
  );

  sram_sp_256x128 u_data3 (
    .clk(clk),
    .ce(mem_ce),
    .we(mem_we),
    .addr(mem_addr),
    .wdata(mem_wdata[MACRO_BITS*3 +: MACRO_BITS]),
    .rdata(bank_rdata[MACRO_BITS*3 +: MACRO_BITS]),
    .test_sel(test_sel),
    .test_ce(test_ce),
    .test_we(test_we),
    .test_addr(test_addr),
    .test_wdata({MACRO_BITS{test_wdata}})
  );

  sram_sp_256x64 u_check (
    .clk(clk),
    .ce(mem_ce),
    .we(mem_we),
    .addr(mem_addr),
    .wdata(mem_wdata[BANK_BITS-1:SLICE_DATA_BITS]),
    .rdata(bank_rdata[BANK_BITS-1:SLICE_DATA_BITS]),
    .test_sel(test_sel),
    .test_ce(test_ce),
    .test_we(test_we),
    .test_addr(test_addr),
    .test_wdata({SLICE_WORDS*CHECK_BITS{test_wdata}})
  );

  // read pipeline to the rotator
  // reset by the core reset alone, so that the words of every read that the macros took before core_ready fell
  // still reach the ECC counts
  bank_ecc u_ecc (
    .clk(clk),
    .rst_n(rst_q_n),
    .scan_en(scan_en),
    .first_bank(port_id_q == '0),
    .read_issued(mem_ce & ~mem_we),
    .rd_data(bank_rdata),
    .rot_out_data(rot_out_data),
    .rot_out_tag(rot_out_tag),
    .ecc_corr(ecc_corr),
    .ecc_uncorr(ecc_uncorr)
  );

  // egress staging and drain
  egress_stage u_stage (
    .clk(clk),
    .rst_n(clear_n),
    .scan_en(scan_en),
    .rot_in_data(rot_in_data),
    .rot_in_tag(rot_in_tag),
    .wr_count(stage_wr_count),
    .rd_en(stage_rd_en),
    .rd_addr(stage_rd_addr),
    .rd_data(stage_rd_data),
    .rd_flags(stage_rd_flags),
    .bist_sel(test_sel),
    .bist_wen(stage_bist_wen),
    .bist_ren(stage_bist_ren),
    .bist_waddr(stage_bist_waddr),
    .bist_raddr(stage_bist_raddr),
    .bist_wdata({WORD_BITS{stage_bist_wdata}}),
    .bist_rdata(stage_bist_rdata)
  );

  egress_drain u_drain (
    .clk(clk),
    .rst_n(clear_n),
    .scan_en(scan_en),
    .cfg_thr({cfg_thr_q, 3'b000}),
    .stage_wr_count(stage_wr_count),
    .stage_rd_en(stage_rd_en),
    .stage_rd_addr(stage_rd_addr),
    .stage_rd_data(stage_rd_data),
    .stage_rd_flags(stage_rd_flags),
    .stage_credit(drain_credit),
    .tx_tdata(tx_tdata),
    .tx_tkeep(tx_tkeep),
    .tx_tlast(tx_tlast),
    .tx_tuser(tx_tuser),
    .tx_tvalid(tx_tvalid),
    .tx_tready(tx_tready)
  );

  // memory bist
  mbist_engine u_mbist (
    .clk(clk),
    .rst_n(rst_q_n),
    .bist_start(bist_start_q),
    .core_idle(~core_ready_q),
    .bist_busy(bist_busy),
    .bist_fail(bist_fail),
    .test_sel(test_sel),
    .test_ce(test_ce),
    .test_we(test_we),
    .test_addr(test_addr),
    .test_wdata(test_wdata),
    .bank_rdata(bank_rdata),
    .stage_wen(stage_bist_wen),
    .stage_ren(stage_bist_ren),
    .stage_waddr(stage_bist_waddr),
    .stage_raddr(stage_bist_raddr),
    .stage_wdata(stage_bist_wdata),
    .stage_rdata(stage_bist_rdata)
  );

endmodule

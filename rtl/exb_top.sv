module exb_top
  import exb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  output logic core_ready,
  input  logic desc_valid,
  input  logic [PORT_BITS-1:0] desc_port,
  input  logic [ADDR_BITS-1:0] desc_addr,
  output logic [NUM_BANKS-1:0] desc_credit,
  input  logic wr0_valid,
  input  logic wr0_first,
  input  logic [ADDR_BITS-1:0] wr0_addr,
  input  logic [WRITE_BITS-1:0] wr0_data,
  input  logic wr1_valid,
  input  logic wr1_first,
  input  logic [ADDR_BITS-1:0] wr1_addr,
  input  logic [WRITE_BITS-1:0] wr1_data,
  input  logic wr2_valid,
  input  logic wr2_first,
  input  logic [ADDR_BITS-1:0] wr2_addr,
  input  logic [WRITE_BITS-1:0] wr2_data,
  input  logic wr3_valid,
  input  logic wr3_first,
  input  logic [ADDR_BITS-1:0] wr3_addr,
  input  logic [WRITE_BITS-1:0] wr3_data,
  input  logic wr4_valid,
  input  logic wr4_first,
  input  logic [ADDR_BITS-1:0] wr4_addr,
  input  logic [WRITE_BITS-1:0] wr4_data,
  input  logic wr5_valid,
  input  logic wr5_first,
  input  logic [ADDR_BITS-1:0] wr5_addr,
  input  logic [WRITE_BITS-1:0] wr5_data,
  input  logic wr6_valid,
  input  logic wr6_first,
  input  logic [ADDR_BITS-1:0] wr6_addr,
  input  logic [WRITE_BITS-1:0] wr6_data,
  input  logic wr7_valid,
  input  logic wr7_first,
  input  logic [ADDR_BITS-1:0] wr7_addr,
  input  logic [WRITE_BITS-1:0] wr7_data,
  output logic [BEAT_BITS-1:0] tx0_tdata,
  output logic [KEEP_BITS-1:0] tx0_tkeep,
  output logic tx0_tlast,
  output logic tx0_tuser,
  output logic tx0_tvalid,
  input  logic tx0_tready,
  output logic [BEAT_BITS-1:0] tx1_tdata,
  output logic [KEEP_BITS-1:0] tx1_tkeep,
  output logic tx1_tlast,
  output logic tx1_tuser,
  output logic tx1_tvalid,
  input  logic tx1_tready,
  output logic [BEAT_BITS-1:0] tx2_tdata,
  output logic [KEEP_BITS-1:0] tx2_tkeep,
  output logic tx2_tlast,
  output logic tx2_tuser,
  output logic tx2_tvalid,
  input  logic tx2_tready,
  output logic [BEAT_BITS-1:0] tx3_tdata,
  output logic [KEEP_BITS-1:0] tx3_tkeep,
  output logic tx3_tlast,
  output logic tx3_tuser,
  output logic tx3_tvalid,
  input  logic tx3_tready,
  output logic [BEAT_BITS-1:0] tx4_tdata,
  output logic [KEEP_BITS-1:0] tx4_tkeep,
  output logic tx4_tlast,
  output logic tx4_tuser,
  output logic tx4_tvalid,
  input  logic tx4_tready,
  output logic [BEAT_BITS-1:0] tx5_tdata,
  output logic [KEEP_BITS-1:0] tx5_tkeep,
  output logic tx5_tlast,
  output logic tx5_tuser,
  output logic tx5_tvalid,
  input  logic tx5_tready,
  output logic [BEAT_BITS-1:0] tx6_tdata,
  output logic [KEEP_BITS-1:0] tx6_tkeep,
  output logic tx6_tlast,
  output logic tx6_tuser,
  output logic tx6_tvalid,
  input  logic tx6_tready,
  output logic [BEAT_BITS-1:0] tx7_tdata,
  output logic [KEEP_BITS-1:0] tx7_tkeep,
  output logic tx7_tlast,
  output logic tx7_tuser,
  output logic tx7_tvalid,
  input  logic tx7_tready,
  input  logic [11:0] apb_paddr,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  input  logic scan_en,
  input  logic scan_mode,
  // the top's own chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ingress write ports
  logic [NUM_BANKS-1:0] wr_valid;
  logic [NUM_BANKS-1:0] wr_first;
  logic [ADDR_BITS-1:0] wr_addr [NUM_BANKS];
  logic [WRITE_BITS-1:0] wr_data [NUM_BANKS];

  assign wr_valid[0] = wr0_valid;
  assign wr_valid[1] = wr1_valid;
  assign wr_valid[2] = wr2_valid;
  assign wr_valid[3] = wr3_valid;
  assign wr_valid[4] = wr4_valid;
  assign wr_valid[5] = wr5_valid;
  assign wr_valid[6] = wr6_valid;
  assign wr_valid[7] = wr7_valid;

  assign wr_first[0] = wr0_first;
  assign wr_first[1] = wr1_first;
  assign wr_first[2] = wr2_first;
  assign wr_first[3] = wr3_first;
  assign wr_first[4] = wr4_first;
  assign wr_first[5] = wr5_first;
  assign wr_first[6] = wr6_first;
  assign wr_first[7] = wr7_first;

  assign wr_addr[0] = wr0_addr;
  assign wr_addr[1] = wr1_addr;
  assign wr_addr[2] = wr2_addr;
  assign wr_addr[3] = wr3_addr;
  assign wr_addr[4] = wr4_addr;
  assign wr_addr[5] = wr5_addr;
  assign wr_addr[6] = wr6_addr;
  assign wr_addr[7] = wr7_addr;

  assign wr_data[0] = wr0_data;
  assign wr_data[1] = wr1_data;
  assign wr_data[2] = wr2_data;
  assign wr_data[3] = wr3_data;
  assign wr_data[4] = wr4_data;
  assign wr_data[5] = wr5_data;
  assign wr_data[6] = wr6_data;
  assign wr_data[7] = wr7_data;

  // egress streams
  logic [BEAT_BITS-1:0] tx_tdata [NUM_BANKS];
  logic [KEEP_BITS-1:0] tx_tkeep [NUM_BANKS];
  logic [NUM_BANKS-1:0] tx_tlast;
  logic [NUM_BANKS-1:0] tx_tuser;
  logic [NUM_BANKS-1:0] tx_tvalid;
  logic [NUM_BANKS-1:0] tx_tready;

  assign tx0_tdata = tx_tdata[0];
  assign tx1_tdata = tx_tdata[1];
  assign tx2_tdata = tx_tdata[2];
  assign tx3_tdata = tx_tdata[3];
  assign tx4_tdata = tx_tdata[4];
  assign tx5_tdata = tx_tdata[5];
  assign tx6_tdata = tx_tdata[6];
  assign tx7_tdata = tx_tdata[7];

  assign tx0_tkeep = tx_tkeep[0];
  assign tx1_tkeep = tx_tkeep[1];
  assign tx2_tkeep = tx_tkeep[2];
  assign tx3_tkeep = tx_tkeep[3];
  assign tx4_tkeep = tx_tkeep[4];
  assign tx5_tkeep = tx_tkeep[5];
  assign tx6_tkeep = tx_tkeep[6];
  assign tx7_tkeep = tx_tkeep[7];

  assign tx0_tlast = tx_tlast[0];
  assign tx1_tlast = tx_tlast[1];
  assign tx2_tlast = tx_tlast[2];
  assign tx3_tlast = tx_tlast[3];
  assign tx4_tlast = tx_tlast[4];
  assign tx5_tlast = tx_tlast[5];
  assign tx6_tlast = tx_tlast[6];
  assign tx7_tlast = tx_tlast[7];

  assign tx0_tuser = tx_tuser[0];
  assign tx1_tuser = tx_tuser[1];
  assign tx2_tuser = tx_tuser[2];
  assign tx3_tuser = tx_tuser[3];
  assign tx4_tuser = tx_tuser[4];
  assign tx5_tuser = tx_tuser[5];
  assign tx6_tuser = tx_tuser[6];
  assign tx7_tuser = tx_tuser[7];

  assign tx0_tvalid = tx_tvalid[0];
  assign tx1_tvalid = tx_tvalid[1];
  assign tx2_tvalid = tx_tvalid[2];
  assign tx3_tvalid = tx_tvalid[3];
  assign tx4_tvalid = tx_tvalid[4];
  assign tx5_tvalid = tx_tvalid[5];
  assign tx6_tvalid = tx_tvalid[6];
  assign tx7_tvalid = tx_tvalid[7];

  assign tx_tready[0] = tx0_tready;
  assign tx_tready[1] = tx1_tready;
  assign tx_tready[2] = tx2_tready;
  assign tx_tready[3] = tx3_tready;
  assign tx_tready[4] = tx4_tready;
  assign tx_tready[5] = tx5_tready;
  assign tx_tready[6] = tx6_tready;
  assign tx_tready[7] = tx7_tready;

  // resets
  logic core_rst_n;
  logic apb_rst_n;
  logic bp_rst_mid;
  logic [NUM_BANKS-1:0] bp_rst_n;

  // the core reset is held four cycles beyond its synchronizer, at least through the sixth edge after it falls: the
  // partitions enter reset at the fourth edge, and the status they clear there reaches the top's copies at the
  // fifth edge and the core half of apb_regs at the sixth, so that no value from before their reset passes
  reset_sync #(.HOLD_STAGES(4)) u_core_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .rst_out_n(core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk(pclk),
    .rst_in_n(presetn),
    .rst_out_n(apb_rst_n)
  );

  always_ff @(posedge clk) begin
    bp_rst_mid <= core_rst_n;
    bp_rst_n <= {NUM_BANKS{bp_rst_mid}};
  end

  // partition status, registered at the west edge
  logic [NUM_BANKS-1:0] bp_ready;
  logic [NUM_BANKS-1:0] bist_busy;
  logic [NUM_BANKS-1:0] bist_fail;
  logic [NUM_BANKS-1:0] wr_error;
  logic [NUM_BANKS*4-1:0] ecc_corr;
  logic [NUM_BANKS*4-1:0] ecc_uncorr;
  logic [NUM_BANKS-1:0] bp_ready_q;
  logic bist_busy_q;
  logic [NUM_BANKS-1:0] bist_fail_q;
  logic [NUM_BANKS-1:0] wr_error_q;
  logic [NUM_BANKS*4-1:0] ecc_corr_q;
  logic [NUM_BANKS*4-1:0] ecc_uncorr_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bp_ready_q <= '0;
      bist_busy_q <= 1'b0;
      bist_fail_q <= '0;
      wr_error_q <= '0;
      ecc_corr_q <= '0;
      ecc_uncorr_q <= '0;
    end else begin
      bp_ready_q <= bp_ready;
      bist_busy_q <= |bist_busy;
      bist_fail_q <= bist_fail;
      wr_error_q <= wr_error;
      ecc_corr_q <= ecc_corr;
      ecc_uncorr_q <= ecc_uncorr;
    end
  end

  // core_ready
  // every stage is cleared by the synchronizer's output, which falls together
  // with rst_n, so core_ready falls at the first edge and all copies stay equal
  logic cfg_ready;
  logic ready_all;
  logic ready_west;
  logic [NUM_BANKS-1:0] ready_mid;
  logic [NUM_BANKS-1:0] bp_core_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ready_all <= 1'b0;
      ready_west <= 1'b0;
      core_ready <= 1'b0;
      ready_mid <= '0;
      bp_core_ready <= '0;
    end else begin
      ready_all <= &bp_ready_q && cfg_ready;
      ready_west <= ready_all;
      core_ready <= ready_west;
      ready_mid <= {NUM_BANKS{ready_all}};
      bp_core_ready <= ready_mid;
    end
  end

  // registers
  logic [NUM_BANKS*THR_BITS-1:0] cfg_thr;
  logic [NUM_BANKS-1:0] desc_overflow;
  logic bist_start;

  apb_regs u_apb (
    .pclk(pclk),
    .prst_n(apb_rst_n),
    .clk(clk),
    .crst_n(core_rst_n),
    .paddr(apb_paddr),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .cfg_thr(cfg_thr),
    .cfg_ready(cfg_ready),
    .core_ready(core_ready),
    .desc_overflow(desc_overflow),
    .wr_error(wr_error_q),
    .ecc_corr(ecc_corr_q),
    .ecc_uncorr(ecc_uncorr_q),
    .bist_start(bist_start),
    .bist_busy(bist_busy_q),
    .bist_fail(bist_fail_q)
  );

  // slot scheduler
  logic [NUM_BANKS-1:0] stage_credit;
  logic [NUM_BANKS-1:0] rd_phase;
  logic [NUM_BANKS-1:0] rd_valid;
  logic [NUM_BANKS*ADDR_BITS-1:0] rd_addr;
  logic [PORT_BITS-1:0] rot_slot;

  slot_sched u_sched (
    .clk(clk),
    .rst_n(core_rst_n),
    .core_ready(core_ready),
    .core_ready_next(ready_west),
    .desc_valid(desc_valid),
    .desc_port(desc_port),
    .desc_addr(desc_addr),
    .desc_credit(desc_credit),
    .desc_overflow(desc_overflow),
    .stage_credit(stage_credit),
    .rd_phase(rd_phase),
    .rd_valid(rd_valid),
    .rd_addr(rd_addr),
    .rot_slot(rot_slot)
  );

  // spine rotator
  logic [NUM_BANKS*BEAT_BITS-1:0] rot_out_data;
  logic [NUM_BANKS*TAG_BITS-1:0] rot_out_tag;
  logic [NUM_BANKS*BEAT_BITS-1:0] rot_in_data;
  logic [NUM_BANKS*TAG_BITS-1:0] rot_in_tag;

  spine_rotator u_rotator (
    .clk(clk),
    .slot(rot_slot),
    .rot_out_data(rot_out_data),
    .rot_out_tag(rot_out_tag),
    .rot_in_data(rot_in_data),
    .rot_in_tag(rot_in_tag)
  );

  // bank ports
  // the partitions' scan outputs are joined to scan_out when the chains are
  // stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BP_CHAINS-1:0] bp_scan_out [NUM_BANKS];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bp
    exb_bankport u_bp (
      .clk(clk),
      .rst_n(bp_rst_n[b]),
      .port_id(PORT_BITS'(b)),
      .scan_en(scan_en),
      .scan_mode(scan_mode),
      .scan_in(scan_in[b*BP_CHAINS +: BP_CHAINS]),
      .scan_out(bp_scan_out[b]),
      .core_ready(bp_core_ready[b]),
      .wr_valid(wr_valid[b]),
      .wr_first(wr_first[b]),
      .wr_addr(wr_addr[b]),
      .wr_data(wr_data[b]),
      .tx_tdata(tx_tdata[b]),
      .tx_tkeep(tx_tkeep[b]),
      .tx_tlast(tx_tlast[b]),
      .tx_tuser(tx_tuser[b +: 1]),
      .tx_tvalid(tx_tvalid[b]),
      .tx_tready(tx_tready[b]),
      .rd_phase(rd_phase[b]),
      .rd_valid(rd_valid[b]),
      .rd_addr(rd_addr[b*ADDR_BITS +: ADDR_BITS]),
      .rot_out_data(rot_out_data[b*BEAT_BITS +: BEAT_BITS]),
      .rot_out_tag(rot_out_tag[b*TAG_BITS +: TAG_BITS]),
      .rot_in_data(rot_in_data[b*BEAT_BITS +: BEAT_BITS]),
      .rot_in_tag(rot_in_tag[b*TAG_BITS +: TAG_BITS]),
      .stage_credit(stage_credit[b]),
      .cfg_thr(cfg_thr[b*THR_BITS +: THR_BITS]),
      .ecc_corr(ecc_corr[b*4 +: 4]),
      .ecc_uncorr(ecc_uncorr[b*4 +: 4]),
      .wr_error(wr_error[b]),
      .bist_start(bist_start),
      .bist_busy(bist_busy[b]),
      .bist_fail(bist_fail[b]),
      .bp_ready(bp_ready[b])
    );
  end

  assign scan_out = '0;

  // beat 0 of every read reaches the destination's rot_in seven cycles after
  // the request is at the partition pins, and beat 1 a cycle later. the
  // request's slot is rot_slot + 3 in that cycle
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_arrival_bank
    for (genvar p = 0; p < NUM_BANKS; p++) begin : g_arrival_lane
      localparam logic [PORT_BITS-1:0] LANE_SLOT = PORT_BITS'((b - p + 2 * NUM_BANKS - 3) % NUM_BANKS);

      beat0_arrives : assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
          !($past(rd_phase[b] && rd_valid[b] && rot_slot == LANE_SLOT, 7) &&
            $past(bp_core_ready[p], 8) && bp_core_ready[p]) ||
          (rot_in_tag[p*TAG_BITS + TAG_VALID] &&
           rot_in_tag[p*TAG_BITS +: TAG_BITS] == $past(rot_out_tag[b*TAG_BITS +: TAG_BITS]) &&
           rot_in_data[p*BEAT_BITS +: BEAT_BITS] == $past(rot_out_data[b*BEAT_BITS +: BEAT_BITS])))
        else $error("beat 0 of bank %0d missing at lane %0d", b, p);

      beat1_arrives : assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
          !($past(rd_phase[b] && rd_valid[b] && rot_slot == LANE_SLOT, 8) &&
            $past(bp_core_ready[p], 9) && bp_core_ready[p]) ||
          (rot_in_tag[p*TAG_BITS + TAG_VALID] &&
           rot_in_tag[p*TAG_BITS +: TAG_BITS] == $past(rot_out_tag[b*TAG_BITS +: TAG_BITS]) &&
           rot_in_data[p*BEAT_BITS +: BEAT_BITS] == $past(rot_out_data[b*BEAT_BITS +: BEAT_BITS])))
        else $error("beat 1 of bank %0d missing at lane %0d", b, p);
    end
  end

endmodule

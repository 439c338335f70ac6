// Partition-level bench of exb_bankport: drives the partition's pins alone, in the cases that the
// unit's bench cannot reach because the top never drives them that way.
//
// +test=reset_start   bist_start held high through the partition's reset, up to and including the
//                     first edge at which rst_n is sampled high. The partition registers rst_n at its
//                     boundary (specification, section Units), so it is still in reset at that
//                     edge, and a start seen only while in reset must start nothing. A start pulsed
//                     after the reset must then run one full test, with bp_ready low while it runs.
// +test=bist_run      one start from idle with the core's ready low: bist_busy rises within four
//                     cycles, lasts between 1,536 and 1,700 cycles (specification, section Memory
//                     BIST), bist_fail stays low on good memories, and bp_ready follows ~bist_busy.
module exb_bankport_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import exb_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic core_ready = 1'b0;
  logic bist_start = 1'b0;
  logic [BP_CHAINS-1:0] scan_out;
  logic [BEAT_BITS-1:0] tx_tdata;
  logic [KEEP_BITS-1:0] tx_tkeep;
  logic tx_tlast;
  logic [0:0] tx_tuser;
  logic tx_tvalid;
  logic [BEAT_BITS-1:0] rot_out_data;
  logic [TAG_BITS-1:0] rot_out_tag;
  logic stage_credit;
  logic [3:0] ecc_corr;
  logic [3:0] ecc_uncorr;
  logic wr_error;
  logic bist_busy;
  logic bist_fail;
  logic bp_ready;

  real period_ns = 0.888;
  int errors = 0;
  longint cycle = 0;
  string test;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.888;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  exb_bankport dut (
    .clk(clk),
    .rst_n(rst_n),
    .port_id(3'd0),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .core_ready(core_ready),
    .wr_valid(1'b0),
    .wr_first(1'b0),
    .wr_addr('0),
    .wr_data('0),
    .tx_tdata(tx_tdata),
    .tx_tkeep(tx_tkeep),
    .tx_tlast(tx_tlast),
    .tx_tuser(tx_tuser),
    .tx_tvalid(tx_tvalid),
    .tx_tready(1'b1),
    .rd_phase(1'b0),
    .rd_valid(1'b0),
    .rd_addr('0),
    .rot_out_data(rot_out_data),
    .rot_out_tag(rot_out_tag),
    .rot_in_data('0),
    .rot_in_tag('0),
    .stage_credit(stage_credit),
    .cfg_thr(10'd256),
    .ecc_corr(ecc_corr),
    .ecc_uncorr(ecc_uncorr),
    .wr_error(wr_error),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_fail(bist_fail),
    .bp_ready(bp_ready)
  );

  function automatic void fail(string what);
    errors++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, what);
  endfunction

  // inputs change half a period after each rising edge
  task automatic step(int n = 1);
    repeat (n) @(posedge clk);
    #(period_ns / 2.0);
  endtask

  // counts bist_busy from its rise to its fall; checks bp_ready and bist_fail on the way
  task automatic expect_one_test(int rise_within);
    int waited = 0;
    int busy_cycles = 0;
    while (!bist_busy && waited < rise_within) begin
      step();
      waited++;
    end
    if (!bist_busy) begin
      fail($sformatf("bist_busy did not rise within %0d cycles of bist_start", rise_within));
      return;
    end
    while (bist_busy && busy_cycles < 4000) begin
      step();
      busy_cycles++;
      if (bist_busy && bp_ready && busy_cycles > 2) fail("bp_ready high while bist_busy is high");
    end
    $display("bist_busy high for %0d cycles", busy_cycles);
    if (busy_cycles < 1536 || busy_cycles > 1700)
      fail($sformatf("bist_busy lasted %0d cycles, outside 1,536 to 1,700", busy_cycles));
    if (bist_fail) fail("bist_fail set on good memories");
    step(3);
    if (!bp_ready) fail("bp_ready low after the test ended");
  endtask

  task automatic reset_start();
    // start held through the reset; the inputs of the first edge with rst_n high still carry it
    rst_n = 1'b0;
    bist_start = 1'b1;
    step(8);
    if (bist_busy) fail("bist_busy high during reset");
    if (bp_ready) fail("bp_ready high during reset");
    rst_n = 1'b1;
    step();
    bist_start = 1'b0;
    repeat (40) begin
      step();
      if (bist_busy) begin
        fail("a bist_start seen only while the partition was in reset started a test");
        break;
      end
    end
    if (!bp_ready) fail("bp_ready low after reset with no test running");
    // a start after the reset runs one test
    bist_start = 1'b1;
    step();
    bist_start = 1'b0;
    expect_one_test(4);
  endtask

  task automatic bist_run();
    step(8);
    rst_n = 1'b1;
    step(6);
    if (!bp_ready) fail("bp_ready low after reset with no test running");
    if (bist_busy) fail("bist_busy high with no start");
    bist_start = 1'b1;
    step();
    bist_start = 1'b0;
    expect_one_test(4);
    // a second start after the first test runs again
    bist_start = 1'b1;
    step();
    bist_start = 1'b0;
    expect_one_test(4);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "reset_start";
    step();
    case (test)
      "reset_start": reset_start();
      "bist_run": bist_run();
      default: fail({"unknown test ", test});
    endcase
    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(period_ns * 10000.0);
    $display("BENCH FAIL: watchdog after 10,000 cycles");
    $finish;
  end
endmodule

module reset_sync #(
  // stages after the two that synchronize the release, each holding the reset low a cycle longer: 0, or 2 and more
  parameter int HOLD_STAGES = 0
) (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic rst_q1;
  logic rst_q2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      rst_q1 <= 1'b0;
      rst_q2 <= 1'b0;
    end else begin
      rst_q1 <= 1'b1;
      rst_q2 <= rst_q1;
    end
  end

  if (HOLD_STAGES == 0) begin : g_plain
    assign rst_out_n = rst_q2;
  end else begin : g_hold
    logic [HOLD_STAGES-1:0] rst_hold;

    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        rst_hold <= '0;
      end else begin
        rst_hold <= {rst_hold[HOLD_STAGES-2:0], rst_q2};
      end
    end

    assign rst_out_n = rst_hold[HOLD_STAGES-1];
  end

endmodule

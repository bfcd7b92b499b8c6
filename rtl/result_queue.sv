module result_queue #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,

  input  logic [LANES-1:0]        in_valid,
  input  logic [LANES-1:0][27:0]  in_esum,
  input  logic [LANES-1:0][13:0]  in_wsum,

  output logic                    out_valid,
  output logic [27:0]             out_esum,
  output logic [13:0]             out_wsum,
  output logic [8:0]              out_tag
);

  // lanes finish in the same cycle, so one result a lane waits here
  logic [LANES-1:0]        hold_valid;
  logic [LANES-1:0][27:0]  hold_esum;
  logic [LANES-1:0][13:0]  hold_wsum;
  logic [LANES-1:0]        pick;
  logic                    any_hold;
  logic [7:0]              column;
  logic                    row_zero;

  always_comb begin
    pick = '0;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (hold_valid[k]) begin
        pick    = '0;
        pick[k] = 1'b1;
      end
    end
  end

  assign any_hold = |hold_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
    end else begin
      hold_valid <= in_valid | (hold_valid & ~pick);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (in_valid[k]) begin
        hold_esum[k] <= in_esum[k];
        hold_wsum[k] <= in_wsum[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= any_hold;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (pick[k]) begin
        out_esum <= hold_esum[k];
        out_wsum <= hold_wsum[k];
      end
    end
  end

  // pixel column and first row of the slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column   <= 8'd0;
      row_zero <= 1'b1;
    end else if (start) begin
      column   <= 8'd0;
      row_zero <= 1'b1;
    end else if (any_hold) begin
      column <= column + 8'd1;
      if (column == 8'd255) begin
        row_zero <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (any_hold) begin
      out_tag <= {row_zero, column};
    end
  end

  // checks
  // a power-up state is arbitrary until the reset has acted, so in
  // simulation the checks start after the first clock edge with reset
  // asserted. With SYNTHESIS defined they are read without the flag:
  // synthesis ignores assertions, but the procedures around them still
  // order its mapping, so the netlist does not depend on the flag.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ((in_valid & hold_valid & ~pick) == '0);
    end
  end
`else
  always @(posedge clk) begin
    if (rst_n) begin
      assert ((in_valid & hold_valid & ~pick) == '0);
    end
  end
`endif

endmodule

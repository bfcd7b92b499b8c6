module accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [11:0] in_w,
  input  logic [19:0] in_env,
  output logic        out_valid,
  output logic [27:0] out_esum,
  output logic [13:0] out_wsum
);

  localparam int LATENCY = 2;

  // control
  logic product_valid;
  logic product_first;
  logic product_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      product_valid <= in_valid;
      out_valid     <= product_valid & product_last;
    end
  end

  always_ff @(posedge clk) begin
    product_first <= in_first;
    product_last  <= in_last;
  end

  // data clocks
  logic product_clk;
  logic sum_clk;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  // weighted envelope, split at weight bit 6
  // with w = 64 * high + low, (w * env) >> 6 is exactly (low * env) >> 6 plus
  // high * env, so the two partial products are added in the loop
  logic [25:0] low_product;
  logic [19:0] low_term;
  logic [25:0] high_term;
  logic [11:0] product_w;

  assign low_product = in_w[5:0] * in_env;

  always_ff @(posedge product_clk) begin
    low_term  <= low_product[25:6];
    high_term <= in_w[11:6] * in_env;
    product_w <= in_w;
  end

  // sums
  logic [27:0] esum_q;
  logic [13:0] wsum_q;

  always_ff @(posedge sum_clk) begin
    esum_q <= (product_first ? 28'd0 : esum_q) + 28'(low_term) + 28'(high_term);
    wsum_q <= (product_first ? 14'd0 : wsum_q) + 14'(product_w);
  end

  assign out_esum = esum_q;
  assign out_wsum = wsum_q;

endmodule

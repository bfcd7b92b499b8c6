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

  // product stage
  logic        term_valid;
  logic        term_first;
  logic        term_last;
  logic [25:0] term;
  logic [11:0] term_w;
  logic [31:0] product;
  logic        product_clk;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  assign product = in_w * in_env;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= in_valid;
    end
  end

  always_ff @(posedge product_clk) begin
    term       <= product[31:6];
    term_w     <= in_w;
    term_first <= in_first;
    term_last  <= in_last;
  end

  // the one-cycle loop: a pixel's four terms arrive back to back
  logic [27:0] esum_q;
  logic [13:0] wsum_q;
  logic        sum_valid_q;
  logic        sum_clk;

  // the loop has its own gate, which doubles as its enable
  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (term_valid),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    esum_q <= (term_first ? 28'd0 : esum_q) + 28'(term);
    wsum_q <= (term_first ? 14'd0 : wsum_q) + 14'(term_w);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= term_valid & term_last;
    end
  end

  assign out_valid = sum_valid_q;
  assign out_esum  = esum_q;
  assign out_wsum  = wsum_q;

endmodule

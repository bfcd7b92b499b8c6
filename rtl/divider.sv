module divider #(
  parameter int TAG_W = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [27:0]      in_esum,
  input  logic [13:0]      in_wsum,
  input  logic [TAG_W-1:0] in_tag,
  output logic             out_valid,
  output logic [15:0]      out_pixel,
  output logic [TAG_W-1:0] out_tag
);

  // two quotient bits a stage; the quotient of 4 * esum / wsum is below 2^16
  // whenever wsum is not 0, so the first remainder is esum's top bits
  localparam int STAGES  = 8;
  localparam int LATENCY = STAGES + 1;

  logic [STAGES:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-1:0], in_valid};
    end
  end

  // one clock gate for the whole pipeline: it is busy at least every other
  // cycle while an engine renders
  logic data_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid | (|valid_pipe[STAGES-1:0])),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  // stage 0 takes the dividend 4 * esum, the remainder from its top 14 bits
  logic [13:0]      remainder [STAGES+1];
  logic [15:0]      low_bits  [STAGES+1];
  logic [13:0]      divisor   [STAGES+1];
  logic [15:0]      quotient  [STAGES+1];
  logic             zero      [STAGES+1];
  logic [TAG_W-1:0] tag       [STAGES+1];


  // restoring steps
  logic [13:0] next_remainder [STAGES];
  logic [1:0]  next_bits      [STAGES];

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_step
    logic [14:0] first_trial;
    logic [13:0] first_rest;
    logic        first_bit;
    logic [14:0] second_trial;
    logic [13:0] second_rest;
    logic        second_bit;

    assign first_trial  = {remainder[stage], low_bits[stage][15]};
    assign first_bit    = first_trial >= {1'b0, divisor[stage]};
    assign first_rest   = first_bit ? 14'(first_trial - {1'b0, divisor[stage]}) : first_trial[13:0];
    assign second_trial = {first_rest, low_bits[stage][14]};
    assign second_bit   = second_trial >= {1'b0, divisor[stage]};
    assign second_rest  = second_bit ? 14'(second_trial - {1'b0, divisor[stage]}) : second_trial[13:0];

    assign next_remainder[stage] = second_rest;
    assign next_bits[stage]      = {first_bit, second_bit};
  end

  always_ff @(posedge data_clk) begin
    remainder[0] <= in_esum[27:14];
    low_bits[0]  <= {in_esum[13:0], 2'b00};
    divisor[0]   <= in_wsum;
    quotient[0]  <= 16'd0;
    zero[0]      <= in_wsum == 14'd0;
    tag[0]       <= in_tag;
    for (int stage = 0; stage < STAGES; stage++) begin
      remainder[stage+1] <= next_remainder[stage];
      low_bits[stage+1]  <= {low_bits[stage][13:0], 2'b00};
      divisor[stage+1]   <= divisor[stage];
      quotient[stage+1]  <= {quotient[stage][13:0], next_bits[stage]};
      zero[stage+1]      <= zero[stage];
      tag[stage+1]       <= tag[stage];
    end
  end

  assign out_valid = valid_pipe[STAGES];
  assign out_pixel = zero[STAGES] ? 16'd0 : quotient[STAGES];
  assign out_tag   = tag[STAGES];

endmodule

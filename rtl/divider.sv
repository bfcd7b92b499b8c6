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

  // two quotient bits a stage
  localparam int STAGES  = 8;
  localparam int LATENCY = STAGES;

  // control pipeline
  logic [STAGES-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[STAGES-1];

  // dividend 4 * esum, first partial remainder and overflow
  // the quotient fits 16 bits exactly when esum >> 14 is below wsum
  logic [13:0] start_remainder;
  logic [15:0] start_bits;
  logic        start_zero;
  logic        start_saturate;

  assign start_remainder = in_esum[27:14];
  assign start_bits      = {in_esum[13:0], 2'b00};
  assign start_zero      = in_wsum == '0;
  assign start_saturate  = start_remainder >= in_wsum;

  // one clock for every stage, running while any stage holds a division
  logic [STAGES-1:0] stage_enable;
  logic              stage_clk;

  assign stage_enable = {valid_pipe[STAGES-2:0], in_valid};

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (|stage_enable),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  // stages
  // shift holds the dividend bits still to come in its upper part and the
  // quotient bits found so far in its lower part
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic [13:0]      remainder_in;
    logic [13:0]      divisor_in;
    logic [15:0]      shift_in;
    logic             zero_in;
    logic             saturate_in;
    logic [TAG_W-1:0] tag_in;
    logic [15:0]      shift_q;
    logic [TAG_W-1:0] tag_q;

    if (stage == 0) begin : g_input
      assign remainder_in = start_remainder;
      assign divisor_in   = in_wsum;
      assign shift_in     = start_bits;
      assign zero_in      = start_zero;
      assign saturate_in  = start_saturate;
      assign tag_in       = in_tag;
    end else begin : g_chain
      assign remainder_in = g_stage[stage-1].g_carry.remainder_q;
      assign divisor_in   = g_stage[stage-1].g_carry.divisor_q;
      assign shift_in     = g_stage[stage-1].shift_q;
      assign zero_in      = g_stage[stage-1].g_carry.zero_q;
      assign saturate_in  = g_stage[stage-1].g_carry.saturate_q;
      assign tag_in       = g_stage[stage-1].tag_q;
    end

    // two restoring steps
    logic [14:0] trial_high;
    logic [15:0] difference_high;
    logic        bit_high;
    logic [13:0] remainder_high;
    logic [14:0] trial_low;
    logic [15:0] difference_low;
    logic        bit_low;
    logic [13:0] remainder_low;

    assign trial_high      = {remainder_in, shift_in[15]};
    assign difference_high = {1'b0, trial_high} - {2'b00, divisor_in};
    assign bit_high        = !difference_high[15];
    assign remainder_high  = bit_high ? difference_high[13:0] : trial_high[13:0];
    assign trial_low       = {remainder_high, shift_in[14]};
    assign difference_low  = {1'b0, trial_low} - {2'b00, divisor_in};
    assign bit_low         = !difference_low[15];
    assign remainder_low   = bit_low ? difference_low[13:0] : trial_low[13:0];

    // a zero weight sum gives 0 and an overflow 65535, bit by bit
    logic [1:0] quotient_bits;

    assign quotient_bits = zero_in ? 2'b00 : saturate_in ? 2'b11 : {bit_high, bit_low};

    always_ff @(posedge stage_clk) begin
      shift_q <= {shift_in[13:0], quotient_bits};
      tag_q   <= tag_in;
    end

    // the last stage needs no partial remainder
    if (stage < STAGES - 1) begin : g_carry
      logic [13:0] remainder_q;
      logic [13:0] divisor_q;
      logic        zero_q;
      logic        saturate_q;

      always_ff @(posedge stage_clk) begin
        remainder_q <= remainder_low;
        divisor_q   <= divisor_in;
        zero_q      <= zero_in;
        saturate_q  <= saturate_in;
      end
    end
  end

  assign out_pixel = g_stage[STAGES-1].shift_q;
  assign out_tag   = g_stage[STAGES-1].tag_q;

endmodule

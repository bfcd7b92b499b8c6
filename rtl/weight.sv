module weight (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_inwin,
  input  logic [19:0] in_env,
  input  logic [39:0] in_p2,
  input  logic [23:0] in_e,
  input  logic [7:0]  cfg_exp,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [11:0] out_w,
  output logic [19:0] out_env
);

  localparam int LATENCY = 5;

  // control pipeline
  logic [LATENCY-1:0] valid_pipe;
  logic [LATENCY-1:0] first_pipe;
  logic [LATENCY-1:0] last_pipe;
  logic [LATENCY-3:0] inwin_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    first_pipe <= {first_pipe[LATENCY-2:0], in_first};
    last_pipe  <= {last_pipe[LATENCY-2:0], in_last};
    inwin_pipe <= {inwin_pipe[LATENCY-4:0], in_inwin};
  end

  assign out_valid = valid_pipe[LATENCY-1];
  assign out_first = first_pipe[LATENCY-1];
  assign out_last  = last_pipe[LATENCY-1];

  // one clock gate for the data stages, open while a firing is in any of them
  logic data_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (|{valid_pipe[LATENCY-2:0], in_valid}),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  // logarithms: leading one and the six bits below it
  function automatic logic signed [12:0] mlog40(input logic [39:0] value);
    logic [5:0]  position;
    logic [45:0] padded;
    position = 6'd0;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      if (value[bit_index]) begin
        position = 6'(bit_index);
      end
    end
    padded = {value, 6'b0} >> position;
    if (value == 40'd0) begin
      return -13'sd4096;
    end
    return $signed({1'b0, position, padded[5:0]});
  endfunction

  logic signed [12:0] log_coherent;
  logic signed [12:0] log_energy;
  logic [19:0]        env_0;

  always_ff @(posedge data_clk) begin
    log_coherent <= mlog40(in_p2);
    log_energy   <= mlog40({16'b0, in_e});
    env_0        <= in_env;
  end

  // log ratio, clamped at 0
  logic signed [14:0] ratio;
  logic signed [13:0] ratio_1;
  logic [19:0]        env_1;

  assign ratio = 15'(log_coherent) - 15'(log_energy) - 15'sd1024;

  always_ff @(posedge data_clk) begin
    ratio_1 <= ratio > 0 ? 14'sd0 : 14'(ratio);
    env_1   <= env_0;
  end

  // exponent product
  logic signed [21:0] scaled_2;
  logic [19:0]        env_2;

  always_ff @(posedge data_clk) begin
    scaled_2 <= ratio_1 * $signed({1'b0, cfg_exp});
    env_2    <= env_1;
  end

  // exp2 of the scaled ratio: mantissa 1.f from the top fraction bits
  logic [11:0] shift;
  logic [12:0] mantissa;
  logic [12:0] power;
  logic [19:0] env_3;

  assign shift    = 12'(-(scaled_2 >>> 10));
  assign mantissa = {1'b0, 6'd1, scaled_2[9:4]} << 6;
  assign power    = shift > 12'd12 ? 13'd0 : mantissa >> shift;

  // first weight register; a firing outside the window weighs nothing.
  // inwin1_q has no load in this revision and is kept for the weight clamp of
  // revision B1, which sits between w1_q and w2_q
  logic [11:0] w1_q;
  (* keep *) logic inwin1_q;

  always_ff @(posedge data_clk) begin
    w1_q     <= !inwin_pipe[2] ? 12'd0 : power[12] ? 12'd4095 : power[11:0];
    inwin1_q <= inwin_pipe[2];
    env_3    <= env_2;
  end

  // second weight register, right ahead of the product and the weight sum
  logic [11:0] w2_q;
  logic [19:0] env_4;

  always_ff @(posedge data_clk) begin
    w2_q  <= w1_q;
    env_4 <= env_3;
  end

  assign out_w   = w2_q;
  assign out_env = env_4;

endmodule

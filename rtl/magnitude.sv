module magnitude (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic               in_inwin,
  input  logic signed [19:0] in_i,
  input  logic signed [19:0] in_q,
  input  logic [23:0]        in_e,
  output logic               out_valid,
  output logic               out_first,
  output logic               out_last,
  output logic               out_inwin,
  output logic [19:0]        out_env,
  output logic [39:0]        out_p2,
  output logic [23:0]        out_e
);

  localparam int LATENCY = 2;

  // control pipeline
  logic [LATENCY-1:0] valid_pipe;
  logic [LATENCY-1:0] first_pipe;
  logic [LATENCY-1:0] last_pipe;
  logic [LATENCY-1:0] inwin_pipe;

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
    inwin_pipe <= {inwin_pipe[LATENCY-2:0], in_inwin};
  end

  assign out_valid = valid_pipe[LATENCY-1];
  assign out_first = first_pipe[LATENCY-1];
  assign out_last  = last_pipe[LATENCY-1];
  assign out_inwin = inwin_pipe[LATENCY-1];

  // data clock, running while either stage holds an in-window firing
  logic [LATENCY-1:0] stage_enable;
  logic               data_clk;

  assign stage_enable = {valid_pipe[0] & inwin_pipe[0], in_valid & in_inwin};

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (|stage_enable),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  // partial squares
  // each component is split at bit 10 into a signed upper and an unsigned
  // lower half, so every product is 10 x 10 bits
  logic signed [9:0]  upper_i;
  logic signed [10:0] lower_i;
  logic signed [9:0]  upper_q;
  logic signed [10:0] lower_q;
  logic [18:0]        upper_square_i;
  logic signed [19:0] cross_i;
  logic [19:0]        lower_square_i;
  logic [18:0]        upper_square_q;
  logic signed [19:0] cross_q;
  logic [19:0]        lower_square_q;
  logic [19:0]        abs_i;
  logic [19:0]        abs_q;
  logic [23:0]        energy;

  assign upper_i = in_i[19:10];
  assign lower_i = $signed({1'b0, in_i[9:0]});
  assign upper_q = in_q[19:10];
  assign lower_q = $signed({1'b0, in_q[9:0]});

  always_ff @(posedge data_clk) begin
    upper_square_i <= 19'(upper_i * upper_i);
    cross_i        <= 20'(upper_i * lower_i);
    lower_square_i <= 20'(in_i[9:0] * in_i[9:0]);
    upper_square_q <= 19'(upper_q * upper_q);
    cross_q        <= 20'(upper_q * lower_q);
    lower_square_q <= 20'(in_q[9:0] * in_q[9:0]);
    abs_i          <= in_i[19] ? 20'(-in_i) : 20'(in_i);
    abs_q          <= in_q[19] ? 20'(-in_q) : 20'(in_q);
    energy         <= in_e;
  end

  // envelope and power
  logic [19:0]        larger;
  logic [19:0]        smaller;
  logic signed [40:0] power;

  assign larger  = abs_i > abs_q ? abs_i : abs_q;
  assign smaller = abs_i > abs_q ? abs_q : abs_i;

  assign power = ($signed({1'b0, upper_square_i}) <<< 20)
               + ($signed({1'b0, upper_square_q}) <<< 20)
               + (cross_i <<< 11)
               + (cross_q <<< 11)
               + $signed({1'b0, lower_square_i})
               + $signed({1'b0, lower_square_q});

  always_ff @(posedge data_clk) begin
    out_env <= larger + (smaller >> 2) + (smaller >> 3);
    out_p2  <= power[39:0];
    out_e   <= energy;
  end

endmodule

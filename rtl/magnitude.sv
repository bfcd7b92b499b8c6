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

  localparam int LATENCY = 3;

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

  // one clock gate for the data stages, open while a firing in the window is
  // in any of them
  logic data_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (|{valid_pipe[LATENCY-2:0] & inwin_pipe[LATENCY-2:0], in_valid & in_inwin}),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  // absolute values
  logic [19:0] abs_i;
  logic [19:0] abs_q;
  logic [23:0] e_0;

  always_ff @(posedge data_clk) begin
    abs_i <= in_i[19] ? 20'(-in_i) : 20'(in_i);
    abs_q <= in_q[19] ? 20'(-in_q) : 20'(in_q);
    e_0   <= in_e;
  end

  // envelope and partial squares, split at bit 10
  logic [19:0] larger;
  logic [19:0] smaller;
  logic [19:0] env_1;
  logic [23:0] e_1;
  logic [19:0] i_high_high;
  logic [20:0] i_high_low;
  logic [19:0] i_low_low;
  logic [19:0] q_high_high;
  logic [20:0] q_high_low;
  logic [19:0] q_low_low;

  assign larger  = abs_i > abs_q ? abs_i : abs_q;
  assign smaller = abs_i > abs_q ? abs_q : abs_i;

  always_ff @(posedge data_clk) begin
    env_1       <= larger + (smaller >> 2) + (smaller >> 3);
    e_1         <= e_0;
    i_high_high <= abs_i[19:10] * abs_i[19:10];
    i_high_low  <= 21'(abs_i[19:10] * abs_i[9:0]) << 1;
    i_low_low   <= abs_i[9:0] * abs_i[9:0];
    q_high_high <= abs_q[19:10] * abs_q[19:10];
    q_high_low  <= 21'(abs_q[19:10] * abs_q[9:0]) << 1;
    q_low_low   <= abs_q[9:0] * abs_q[9:0];
  end

  // sum of squares
  logic [39:0] p2_2;
  logic [19:0] env_2;
  logic [23:0] e_2;

  always_ff @(posedge data_clk) begin
    p2_2  <= ({i_high_high, 20'b0} + {i_high_low, 10'b0} + 40'(i_low_low))
           + ({q_high_high, 20'b0} + {q_high_low, 10'b0} + 40'(q_low_low));
    env_2 <= env_1;
    e_2   <= e_1;
  end

  assign out_env = env_2;
  assign out_p2  = p2_2;
  assign out_e   = e_2;

endmodule

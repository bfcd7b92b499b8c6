module interp (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic               in_inwin,
  input  logic               in_bpar,
  input  logic               in_spar,
  input  logic [7:0]         in_fb,
  input  logic [7:0]         in_fr,
  input  logic [255:0]       in_words,
  output logic               out_valid,
  output logic               out_first,
  output logic               out_last,
  output logic               out_inwin,
  output logic signed [19:0] out_i,
  output logic signed [19:0] out_q,
  output logic [23:0]        out_e
);

  localparam int LATENCY = 4;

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

  // data stages
  // one gate runs every stage while any of them holds an in-window firing, and
  // a stage without one loads values that nothing reads
  logic [LATENCY-1:0] stage_enable;
  logic               data_clk;

  assign stage_enable = {valid_pipe[LATENCY-2:0] & inwin_pipe[LATENCY-2:0], in_valid & in_inwin};

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (|stage_enable),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  for (genvar component = 0; component < 3; component++) begin : g_component
    localparam int  LOW       = 20 * component;
    localparam int  FIELD     = component == 2 ? 24 : 20;
    localparam bit  UNSIGNED  = component == 2;
    localparam int  W         = UNSIGNED ? FIELD + 1 : FIELD;
    localparam int  TOP_W     = W + 8;
    localparam int  DELTA_W   = W + 9;
    localparam int  BLEND_W   = W + 16;

    // bank word capture
    logic [FIELD-1:0] bank_q [4];
    logic             bpar_q;
    logic             spar_q;
    logic [7:0]       fb_0;
    logic [7:0]       fr_0;

    always_ff @(posedge data_clk) begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_q[bank] <= in_words[64 * bank + LOW +: FIELD];
      end
    end

    // keep stops synthesis from merging the equal parity and fraction flops of
    // the three components, so that each copy drives one component's logic
    (* keep *)
    always_ff @(posedge data_clk) begin
      bpar_q <= in_bpar;
      spar_q <= in_spar;
      fb_0   <= in_fb;
      fr_0   <= in_fr;
    end

    // parity crossbar
    logic [FIELD-1:0]    field_00;
    logic [FIELD-1:0]    field_01;
    logic [FIELD-1:0]    field_10;
    logic [FIELD-1:0]    field_11;
    logic signed [W-1:0] sample_00;
    logic signed [W-1:0] sample_01;
    logic signed [W-1:0] sample_10;
    logic signed [W-1:0] sample_11;

    assign field_00 = bank_q[{bpar_q, spar_q}];
    assign field_01 = bank_q[{bpar_q, !spar_q}];
    assign field_10 = bank_q[{!bpar_q, spar_q}];
    assign field_11 = bank_q[{!bpar_q, !spar_q}];

    assign sample_00 = W'(UNSIGNED ? $signed({1'b0, field_00}) : $signed(field_00));
    assign sample_01 = W'(UNSIGNED ? $signed({1'b0, field_01}) : $signed(field_01));
    assign sample_10 = W'(UNSIGNED ? $signed({1'b0, field_10}) : $signed(field_10));
    assign sample_11 = W'(UNSIGNED ? $signed({1'b0, field_11}) : $signed(field_11));

    // corner differences
    logic signed [W-1:0] corner_00;
    logic signed [W:0]   range_delta;
    logic signed [W:0]   beam_delta;
    logic signed [W+1:0] twist;
    logic [7:0]          fb_1;
    logic [7:0]          fr_1;

    always_ff @(posedge data_clk) begin
      corner_00   <= sample_00;
      range_delta <= sample_01 - sample_00;
      beam_delta  <= sample_10 - sample_00;
      twist       <= sample_11 - sample_10 - sample_01 + sample_00;
    end

    (* keep *)
    always_ff @(posedge data_clk) begin
      fb_1 <= fb_0;
      fr_1 <= fr_0;
    end

    // range interpolation
    logic signed [TOP_W-1:0]   top;
    logic signed [DELTA_W-1:0] delta;
    logic [7:0]                fb_2;

    always_ff @(posedge data_clk) begin
      top   <= (TOP_W'(corner_00) <<< 8) + range_delta * $signed({1'b0, fr_1});
      delta <= (DELTA_W'(beam_delta) <<< 8) + twist * $signed({1'b0, fr_1});
    end

    (* keep *)
    always_ff @(posedge data_clk) begin
      fb_2 <= fb_1;
    end

    // beam interpolation and rounding
    logic signed [BLEND_W-1:0] blend;
    logic signed [W-1:0]       result;

    assign blend = (BLEND_W'(top) <<< 8) + delta * $signed({1'b0, fb_2}) + BLEND_W'(32768);

    always_ff @(posedge data_clk) begin
      result <= blend[BLEND_W-1:16];
    end
  end

  assign out_i = g_component[0].result;
  assign out_q = g_component[1].result;
  assign out_e = g_component[2].result[23:0];

endmodule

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

  localparam int LATENCY = 4;

  // control pipeline
  logic [LATENCY-1:0] valid_pipe;
  logic [LATENCY-1:0] first_pipe;
  logic [LATENCY-1:0] last_pipe;
  logic [1:0]         inwin_pipe;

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
    inwin_pipe <= {inwin_pipe[0], in_inwin};
  end

  assign out_valid = valid_pipe[LATENCY-1];
  assign out_first = first_pipe[LATENCY-1];
  assign out_last  = last_pipe[LATENCY-1];

  // data clock
  // the log stages need only in-window firings, the weight registers every
  // firing because a firing outside the window must load a zero weight
  logic [LATENCY-1:0] stage_enable;
  logic               data_clk;

  assign stage_enable[0] = in_valid & in_inwin;
  assign stage_enable[1] = valid_pipe[0] & inwin_pipe[0];
  assign stage_enable[2] = valid_pipe[1];
  assign stage_enable[3] = valid_pipe[2];

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (|stage_enable),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  // leading ones
  // every bit below the leading one is set in the smeared value, so the
  // leading one is the only set bit whose upper neighbour is clear
  logic [39:0] power_smear_1;
  logic [39:0] power_smear_2;
  logic [39:0] power_smear_4;
  logic [39:0] power_smear_8;
  logic [39:0] power_smear_16;
  logic [39:0] power_smear;
  logic [39:0] power_lead;
  logic [45:0] power_padded;
  logic [5:0]  power_position;
  logic [5:0]  power_mantissa;
  logic [23:0] energy_smear_1;
  logic [23:0] energy_smear_2;
  logic [23:0] energy_smear_4;
  logic [23:0] energy_smear_8;
  logic [23:0] energy_smear;
  logic [23:0] energy_lead;
  logic [29:0] energy_padded;
  logic [4:0]  energy_position;
  logic [5:0]  energy_mantissa;

  assign power_smear_1  = in_p2 | (in_p2 >> 1);
  assign power_smear_2  = power_smear_1 | (power_smear_1 >> 2);
  assign power_smear_4  = power_smear_2 | (power_smear_2 >> 4);
  assign power_smear_8  = power_smear_4 | (power_smear_4 >> 8);
  assign power_smear_16 = power_smear_8 | (power_smear_8 >> 16);
  assign power_smear    = power_smear_16 | (power_smear_16 >> 32);
  assign power_lead     = power_smear & ~(power_smear >> 1);
  assign power_padded   = {in_p2, 6'd0};

  assign energy_smear_1 = in_e | (in_e >> 1);
  assign energy_smear_2 = energy_smear_1 | (energy_smear_1 >> 2);
  assign energy_smear_4 = energy_smear_2 | (energy_smear_2 >> 4);
  assign energy_smear_8 = energy_smear_4 | (energy_smear_4 >> 8);
  assign energy_smear   = energy_smear_8 | (energy_smear_8 >> 16);
  assign energy_lead    = energy_smear & ~(energy_smear >> 1);
  assign energy_padded  = {in_e, 6'd0};

  always_comb begin
    power_position = '0;
    power_mantissa = '0;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      power_position = power_position | (power_lead[bit_index] ? 6'(bit_index) : 6'd0);
      power_mantissa = power_mantissa | (power_lead[bit_index] ? power_padded[bit_index +: 6] : 6'd0);
    end
    energy_position = '0;
    energy_mantissa = '0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      energy_position = energy_position | (energy_lead[bit_index] ? 5'(bit_index) : 5'd0);
      energy_mantissa = energy_mantissa | (energy_lead[bit_index] ? energy_padded[bit_index +: 6] : 6'd0);
    end
  end

  // log ratio
  logic signed [12:0] power_log;
  logic signed [12:0] energy_log;
  logic signed [13:0] log_ratio;

  assign power_log  = in_p2 == '0 ? -13'sd4096 : $signed({1'b0, power_position, power_mantissa});
  assign energy_log = in_e == '0 ? -13'sd4096 : $signed({2'b0, energy_position, energy_mantissa});
  assign log_ratio  = power_log - energy_log - 14'sd1024;

  // the ratio is clamped at zero by keeping only negative values
  logic signed [13:0] log_factor;
  logic [19:0]        env_log;

  always_ff @(posedge data_clk) begin
    log_factor <= log_ratio[13] ? log_ratio : 14'sd0;
    env_log    <= in_env;
  end

  // exponent
  logic signed [21:0] scaled_log;
  logic [19:0]        env_scaled;

  always_ff @(posedge data_clk) begin
    scaled_log <= log_factor * $signed({1'b0, cfg_exp});
    env_scaled <= env_log;
  end

  // exp2 to the first weight register
  logic signed [11:0] whole_part;
  logic [3:0]         shift;
  logic               in_range;
  logic [12:0]        mantissa;
  logic [12:0]        shifted;
  logic [11:0]        weight_value;
  logic [11:0]        w1_q;
  logic [19:0]        env_weighted;

  // inwin1_q has no load in A0 and must survive synthesis, because the
  // revision B1 clamp between w1_q and w2_q taps it
  (* keep *) logic    inwin1_q;

  assign whole_part   = scaled_log[21:10];
  assign in_range     = whole_part >= -12'sd12;
  assign shift        = 4'(-whole_part);
  assign mantissa     = {1'b1, scaled_log[9:4], 6'd0};
  assign shifted      = mantissa >> shift;
  assign weight_value = !in_range ? 12'd0 : whole_part == '0 ? 12'd4095 : shifted[11:0];

  always_ff @(posedge data_clk) begin
    w1_q         <= inwin_pipe[1] ? weight_value : 12'd0;
    inwin1_q     <= inwin_pipe[1];
    env_weighted <= env_scaled;
  end

  // second weight register
  logic [11:0] w2_q;

  always_ff @(posedge data_clk) begin
    w2_q    <= w1_q;
    out_env <= env_weighted;
  end

  assign out_w = w2_q;

endmodule

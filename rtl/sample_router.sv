module sample_router (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            beat_valid,
  output logic            beat_pop,
  input  logic [63:0]     beat_data,
  input  logic [15:0]     beat_position,
  input  logic            beat_mark,
  input  logic            beat_beyond,
  input  logic            ctrl_enable,
  input  logic [3:0][7:0] plane_exp,
  output logic            volume_start,
  output logic            volume_active,
  output logic [3:0]      engine_done,
  output logic [3:0][6:0] engine_released,
  input  logic [3:0]      crd_release,
  input  logic [3:0]      crd_done,
  output logic [3:0]      bus_valid,
  output logic [63:0]     bus_data,
  output logic [13:0]     bus_tag,
  output logic            bus_start,
  output logic            bus_eov,
  output logic [3:0][7:0] bus_exp
);

  // credit return, one stage in mid band and one here
  logic [3:0] release_mid_q;
  logic [3:0] release_q;
  logic [3:0] done_mid_q;
  logic [3:0] done_in_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_mid_q <= '0;
      release_q     <= '0;
      done_mid_q    <= '0;
      done_in_q     <= '0;
    end else begin
      release_mid_q <= crd_release;
      release_q     <= release_mid_q;
      done_mid_q    <= crd_done;
      done_in_q     <= done_mid_q;
    end
  end

  // head of the input
  logic            active_q;
  logic            started_q;
  logic            eov_sent_q;
  logic            eov_due_q;
  logic [3:0]      done_q;
  logic [3:0][6:0] released_q;
  logic [1:0]      head_engine;
  logic            mark_wait;
  logic            eov_issue;
  logic            start_now;
  logic            dispatch;
  logic            last_pop;

  assign head_engine = beat_position[9:8];
  assign mark_wait   = beat_valid & beat_mark & ~started_q;

  // the marked beat waits for every engine. An early mark first ends the
  // old volume, so that the engines blank what never arrived and finish.
  assign eov_issue = eov_due_q | (mark_wait & active_q & ~eov_sent_q);
  assign start_now = mark_wait & ~eov_issue & (&done_q);
  assign beat_pop  = beat_valid & (~beat_mark | started_q);
  assign dispatch  = beat_pop & active_q & ~beat_beyond & ~done_q[head_engine];
  assign last_pop  = beat_pop & active_q & ~beat_beyond & (&beat_position);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q     <= 1'b0;
      started_q    <= 1'b0;
      eov_sent_q   <= 1'b0;
      eov_due_q    <= 1'b0;
      volume_start <= 1'b0;
    end else begin
      started_q    <= start_now | (started_q & ~beat_pop);
      eov_sent_q   <= ~start_now & (eov_sent_q | eov_issue | last_pop);
      eov_due_q    <= last_pop & ~eov_sent_q;
      volume_start <= start_now;
      if (start_now) begin
        active_q <= ctrl_enable;
      end
    end
  end

  // released blocks and done flags, set after reset as if every engine had finished
  for (genvar e = 0; e < 4; e++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done_q[e]     <= 1'b1;
        released_q[e] <= '0;
      end else if (start_now & ctrl_enable) begin
        done_q[e]     <= 1'b0;
        released_q[e] <= '0;
      end else begin
        done_q[e]     <= done_q[e] | done_in_q[e];
        released_q[e] <= released_q[e] + 7'(release_q[e]);
      end
    end
  end

  assign volume_active   = active_q;
  assign engine_done     = done_q;
  assign engine_released = released_q;

  // beat bus, first stage
  logic [3:0]      valid_first_q;
  logic            start_first_q;
  logic            eov_first_q;
  logic [63:0]     data_first_q;
  logic [13:0]     tag_first_q;
  logic [3:0][7:0] exp_first_q;
  logic            bus_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_first_q <= '0;
      start_first_q <= 1'b0;
      eov_first_q   <= 1'b0;
    end else begin
      valid_first_q <= {4{dispatch}} & (4'b0001 << head_engine);
      start_first_q <= start_now & ctrl_enable;
      eov_first_q   <= eov_issue;
    end
  end

  always_ff @(posedge clk) begin
    exp_first_q <= plane_exp;
  end

  // both stages of the bus run while either holds a beat
  clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (dispatch | (|valid_first_q)),
    .test_enable (scan_en),
    .gclk        (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    data_first_q <= beat_data;
    tag_first_q  <= {beat_position[15:10], beat_position[7:0]};
  end

  // beat bus, second stage in mid band
  logic [3:0]      valid_second_q;
  logic            start_second_q;
  logic            eov_second_q;
  logic [63:0]     data_second_q;
  logic [13:0]     tag_second_q;
  logic [3:0][7:0] exp_second_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_second_q <= '0;
      start_second_q <= 1'b0;
      eov_second_q   <= 1'b0;
    end else begin
      valid_second_q <= valid_first_q;
      start_second_q <= start_first_q;
      eov_second_q   <= eov_first_q;
    end
  end

  always_ff @(posedge clk) begin
    exp_second_q <= exp_first_q;
  end

  always_ff @(posedge bus_clk) begin
    data_second_q <= data_first_q;
    tag_second_q  <= tag_first_q;
  end

  assign bus_valid = valid_second_q;
  assign bus_data  = data_second_q;
  assign bus_tag   = tag_second_q;
  assign bus_start = start_second_q;
  assign bus_eov   = eov_second_q;
  assign bus_exp   = exp_second_q;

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
      assert (!dispatch || ({1'b0, beat_position[15:10]} < released_q[head_engine] + 7'd4));
    end
  end
`else
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!dispatch || ({1'b0, beat_position[15:10]} < released_q[head_engine] + 7'd4));
    end
  end
`endif

endmodule

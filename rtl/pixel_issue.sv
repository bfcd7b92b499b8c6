module pixel_issue #(
  parameter  int LANES   = 2,
  parameter  int CREDITS = 32,
  localparam int PAIRS   = LANES / 2,
  localparam int PAIR_W  = (PAIRS > 0) ? PAIRS : 1
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          start,
  input  logic                          eov,

  input  logic                          cand_valid,
  input  logic [7:0]                    cand_row,
  input  logic                          cand_first,
  input  logic                          cand_last,
  input  logic [5:0]                    cand_lo,
  input  logic [5:0]                    cand_hi,
  input  logic [2:0]                    cand_npix,
  input  logic [LANES-1:0]              cand_lane_valid,
  input  logic [LANES-1:0][3:0][5:0]    cand_block,
  input  logic [LANES-1:0][3:0]         cand_inwin,
  input  logic [LANES-1:0][3:0][3:0]    cand_beam,
  input  logic [LANES-1:0][3:0][7:0]    cand_range,
  input  logic [LANES-1:0][3:0][7:0]    cand_fb,
  input  logic [LANES-1:0][3:0][7:0]    cand_fr,
  input  logic [PAIR_W-1:0][3:0]        cand_same,
  output logic                          take,

  input  logic [6:0]                    recv,
  input  logic                          window_idle,
  input  logic [LANES-1:0][3:0]         pending,
  output logic [5:0]                    base,
  output logic                          drop_all,

  output logic [LANES-1:0]              bank_read,
  output logic [LANES-1:0]              bank_write,
  output logic [1:0]                    read_firing,
  output logic [LANES-1:0][3:0]         read_beam,
  output logic [LANES-1:0][3:0]         read_range,

  output logic [LANES-1:0]              lane_valid,
  output logic                          lane_first,
  output logic                          lane_last,
  output logic [LANES-1:0]              lane_inwin,
  output logic [LANES-1:0]              lane_bpar,
  output logic [LANES-1:0]              lane_spar,
  output logic [LANES-1:0][7:0]         lane_fb,
  output logic [LANES-1:0][7:0]         lane_fr,
  output logic [LANES-1:0]              lane_partner,

  input  logic                          word_sent,

  output logic                          crd_release,
  output logic                          crd_done,
  output logic                          sts_starve,
  output logic                          sts_error
);

  localparam int CREDIT_W = $clog2(CREDITS + 1);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    RUN   = 2'd1,
    DRAIN = 2'd2
  } mode_t;

  mode_t                 mode;
  logic                  active;
  logic [1:0]            phase;
  logic [5:0]            released;
  logic                  row_opened;
  logic                  row_valid;
  logic                  eov_seen;
  logic                  eov_done;
  logic [CREDIT_W-1:0]   credits;

  // issued slot
  logic [LANES-1:0]             slot_lane_valid;
  logic [LANES-1:0][3:0]        slot_inwin;
  logic [LANES-1:0][3:0][3:0]   slot_beam;
  logic [LANES-1:0][3:0][7:0]   slot_range;
  logic [LANES-1:0][3:0][7:0]   slot_fb;
  logic [LANES-1:0][3:0][7:0]   slot_fr;
  logic [PAIR_W-1:0][3:0]       slot_same;

  // row start and pixel stall rules
  logic                  evaluate;
  logic                  row_ok;
  logic                  row_open;
  logic                  row_pass;
  logic [6:0]            fill_target;
  logic                  fill_wait;
  logic                  release_wait;
  logic [LANES-1:0]      lane_need;
  logic                  recv_stall;
  logic                  credit_ok;
  logic                  buffer_ok;
  logic [LANES-1:0]      lane_blank;
  logic [LANES-1:0]      lane_full;
  logic                  go;

  assign evaluate     = (mode == RUN) && (!active || (phase == 2'd3));
  assign row_ok       = (cand_lo >= base) && ({1'b0, cand_hi} <= {1'b0, cand_lo} + 7'd3);
  assign row_open     = evaluate && cand_valid && cand_first && !row_opened;
  assign row_pass     = (cand_first && !row_opened) ? row_ok : row_valid;
  assign fill_target  = (base > 6'd60) ? 7'd64 : {1'b0, base} + 7'd4;
  assign fill_wait    = cand_first && (cand_row == 8'd0) && !eov_done && (recv < fill_target);
  assign release_wait = cand_first && (cand_row == 8'd0) && !row_opened;
  assign credit_ok    = credits >= CREDIT_W'(cand_npix);

  for (genvar gk = 0; gk < LANES; gk++) begin : g_need
    logic [3:0] firing_need;

    for (genvar gf = 0; gf < 4; gf++) begin : g_firing
      assign firing_need[gf] = cand_inwin[gk][gf] && ({1'b0, cand_block[gk][gf]} >= recv);
    end

    assign lane_need[gk]  = cand_lane_valid[gk] && (|firing_need);
    assign lane_blank[gk] = eov_done && lane_need[gk];
    assign lane_full[gk]  = (pending[gk] >= 4'd6);
  end

  assign buffer_ok  = !(|lane_full);
  assign recv_stall = row_pass && (|lane_need) && !eov_done;
  assign go         = evaluate && cand_valid && !recv_stall && !fill_wait && !release_wait && credit_ok && buffer_ok;
  assign take       = go;
  assign drop_all   = (mode != RUN);

  // volume state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode          <= IDLE;
      base          <= 6'd0;
      released      <= 6'd0;
      row_opened    <= 1'b0;
      row_valid     <= 1'b0;
      eov_seen      <= 1'b0;
      eov_done      <= 1'b0;
      crd_release   <= 1'b0;
      crd_done      <= 1'b0;
      sts_starve    <= 1'b0;
      sts_error     <= 1'b0;
    end else if (start) begin
      mode          <= RUN;
      base          <= 6'd0;
      released      <= 6'd0;
      row_opened    <= 1'b0;
      row_valid     <= 1'b0;
      eov_seen      <= 1'b0;
      eov_done      <= 1'b0;
      crd_release   <= 1'b0;
      crd_done      <= 1'b0;
      sts_starve    <= 1'b0;
      sts_error     <= 1'b0;
    end else begin
      if (eov) begin
        eov_seen <= 1'b1;
      end
      // the last groups may still wait in the write buffer when eov arrives
      eov_done <= eov_seen && window_idle;

      // a row opens, and releases the blocks below it, once the row before is issued
      if (row_open) begin
        row_valid <= row_ok;
        if (row_ok) begin
          base <= cand_lo;
        end
      end
      if (go && cand_first) begin
        row_opened <= 1'b0;
      end else if (row_open) begin
        row_opened <= 1'b1;
      end

      crd_release <= (mode != IDLE) && (released != base);
      if ((mode != IDLE) && (released != base)) begin
        released <= released + 6'd1;
      end

      sts_starve <= evaluate && cand_valid && !cand_first && recv_stall;
      sts_error  <= (row_open && !row_ok) || (go && row_pass && (|lane_blank));

      if (go && cand_last && (cand_row == 8'd255)) begin
        mode <= DRAIN;
      end

      // done only once every word has left, so a restart never meets words in flight
      crd_done <= 1'b0;
      if ((mode == DRAIN) && !active && (credits == CREDIT_W'(CREDITS)) && (released == base)) begin
        mode     <= IDLE;
        crd_done <= 1'b1;
      end
    end
  end

  // output word credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(CREDITS);
    end else begin
      credits <= credits - (go ? CREDIT_W'(cand_npix) : CREDIT_W'(0)) + (word_sent ? CREDIT_W'(4) : CREDIT_W'(0));
    end
  end

  // firing sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase  <= 2'd0;
    end else if (start) begin
      active <= 1'b0;
      phase  <= 2'd0;
    end else if (go) begin
      active <= 1'b1;
      phase  <= 2'd0;
    end else if (active) begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        active <= 1'b0;
      end
    end
  end

  logic                         slot_clk;
  logic [LANES-1:0][3:0]        slot_inwin_next;

  for (genvar gk = 0; gk < LANES; gk++) begin : g_slot
    assign slot_inwin_next[gk] = (row_pass && !lane_blank[gk] && cand_lane_valid[gk]) ? cand_inwin[gk] : 4'd0;
  end

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (go),
    .test_enable (scan_en),
    .gclk        (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_lane_valid <= cand_lane_valid;
    slot_inwin      <= slot_inwin_next;
    slot_beam       <= cand_beam;
    slot_range      <= cand_range;
    slot_fb         <= cand_fb;
    slot_fr         <= cand_fr;
    slot_same       <= cand_same;
  end

  // bank reads and writes of this cycle
  logic [LANES-1:0]      read_want;
  logic [PAIR_W-1:0]     share;
  logic [PAIR_W-1:0]     odd_writes;

  assign read_firing = phase;
  assign lane_first  = (phase == 2'd0);
  assign lane_last   = (phase == 2'd3);

  if (PAIRS == 0) begin : g_single
    assign share      = '0;
    assign odd_writes = '0;
  end

  for (genvar gp = 0; gp < PAIRS; gp++) begin : g_pair
    assign share[gp]      = slot_same[gp][phase] && read_want[2*gp] && read_want[2*gp+1];
    assign odd_writes[gp] = (pending[2*gp+1] >= pending[2*gp]);
  end

  for (genvar gk = 0; gk < LANES; gk++) begin : g_lane
    logic [3:0] beam;
    logic [7:0] range;

    assign beam  = slot_beam[gk][phase];
    assign range = slot_range[gk][phase];

    assign read_want[gk]  = active && slot_inwin[gk][phase];
    assign lane_valid[gk] = active && slot_lane_valid[gk];
    assign lane_inwin[gk] = read_want[gk];
    assign read_beam[gk]  = beam;
    assign read_range[gk] = range[3:0];
    assign lane_bpar[gk]  = beam[0];
    assign lane_spar[gk]  = range[0];
    assign lane_fb[gk]    = slot_fb[gk][phase];
    assign lane_fr[gk]    = slot_fr[gk][phase];

    // the lane with more pending groups writes while its partner's read serves both
    if ((gk / 2) < PAIRS) begin : g_paired
      assign lane_partner[gk] = share[gk/2] && (odd_writes[gk/2] == (gk % 2 == 1));
    end else begin : g_unpaired
      assign lane_partner[gk] = 1'b0;
    end

    assign bank_read[gk]  = read_want[gk] && !lane_partner[gk];
    assign bank_write[gk] = !bank_read[gk] && (pending[gk] != 4'd0);

    // a read must find its blocks resident
    logic [8:0] range_next;

    assign range_next = {1'b0, range} + 9'd1;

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
      if (rst_n && reset_seen && read_want[gk]) begin
        assert (range[7:2] >= base);
        assert ({1'b0, range_next[7:2]} < recv);
        assert ({1'b0, range_next[7:2]} <= {1'b0, base} + 7'd3);
      end
    end
`else
    always @(posedge clk) begin
      if (rst_n && read_want[gk]) begin
        assert (range[7:2] >= base);
        assert ({1'b0, range_next[7:2]} < recv);
        assert ({1'b0, range_next[7:2]} <= {1'b0, base} + 7'd3);
      end
    end
`endif
  end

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
      assert (credits <= CREDIT_W'(CREDITS));
    end
  end
`else
  always @(posedge clk) begin
    if (rst_n) begin
      assert (credits <= CREDIT_W'(CREDITS));
    end
  end
`endif

endmodule

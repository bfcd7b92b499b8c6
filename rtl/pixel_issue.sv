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
  logic                  go;

  assign evaluate     = (mode == RUN) && (!active || (phase == 2'd3));
  assign row_ok       = (cand_lo >= base) && ({1'b0, cand_hi} <= {1'b0, cand_lo} + 7'd3);
  assign row_open     = evaluate && cand_valid && cand_first && !row_opened;
  assign row_pass     = (cand_first && !row_opened) ? row_ok : row_valid;
  assign fill_target  = (base > 6'd60) ? 7'd64 : {1'b0, base} + 7'd4;
  assign fill_wait    = cand_first && (cand_row == 8'd0) && !eov_done && (recv < fill_target);
  assign release_wait = cand_first && (cand_row == 8'd0) && !row_opened;
  assign credit_ok    = credits >= CREDIT_W'(cand_npix);

  always_comb begin
    buffer_ok = 1'b1;
    for (int k = 0; k < LANES; k++) begin
      lane_need[k] = 1'b0;
      for (int f = 0; f < 4; f++) begin
        if (cand_lane_valid[k] && cand_inwin[k][f] && ({1'b0, cand_block[k][f]} >= recv)) begin
          lane_need[k] = 1'b1;
        end
      end
      lane_blank[k] = eov_done && lane_need[k];
      if (pending[k] >= 4'd6) begin
        buffer_ok = 1'b0;
      end
    end
  end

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

  logic slot_clk;

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (go),
    .test_enable (scan_en),
    .gclk        (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_lane_valid <= cand_lane_valid;
    slot_beam       <= cand_beam;
    slot_range      <= cand_range;
    slot_fb         <= cand_fb;
    slot_fr         <= cand_fr;
    slot_same       <= cand_same;
    for (int k = 0; k < LANES; k++) begin
      slot_inwin[k] <= (row_pass && !lane_blank[k] && cand_lane_valid[k]) ? cand_inwin[k] : 4'd0;
    end
  end

  // bank reads and writes of this cycle
  logic [LANES-1:0]      read_want;
  logic [PAIR_W-1:0]     share;
  logic [PAIR_W-1:0]     odd_writes;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      read_want[k] = active && slot_inwin[k][phase];
    end
    share      = '0;
    odd_writes = '0;
    for (int i = 0; i < PAIRS; i++) begin
      share[i]      = slot_same[i][phase] && read_want[2*i] && read_want[2*i+1];
      odd_writes[i] = pending[2*i+1] >= pending[2*i];
    end
    for (int k = 0; k < LANES; k++) begin
      lane_partner[k] = 1'b0;
      if ((k / 2) < PAIRS) begin
        lane_partner[k] = share[k/2] && (odd_writes[k/2] == k[0]);
      end
      bank_read[k]  = read_want[k] && !lane_partner[k];
      bank_write[k] = !bank_read[k] && (pending[k] != 4'd0);
    end
  end

  assign read_firing = phase;
  assign lane_first  = (phase == 2'd0);
  assign lane_last   = (phase == 2'd3);

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_valid[k] = active && slot_lane_valid[k];
      lane_inwin[k] = read_want[k];
      read_beam[k]  = slot_beam[k][phase];
      read_range[k] = slot_range[k][phase][3:0];
      lane_bpar[k]  = slot_beam[k][phase][0];
      lane_spar[k]  = slot_range[k][phase][0];
      lane_fb[k]    = slot_fb[k][phase];
      lane_fr[k]    = slot_fr[k][phase];
    end
  end

  // a read must find its blocks resident
  logic [LANES-1:0][7:0] read_origin;
  logic [LANES-1:0][8:0] read_next;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      read_origin[k] = slot_range[k][phase];
      read_next[k]   = {1'b0, read_origin[k]} + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < LANES; k++) begin
        if (read_want[k]) begin
          assert (read_origin[k][7:2] >= base);
          assert ({1'b0, read_next[k][7:2]} < recv);
          assert ({1'b0, read_next[k][7:2]} <= {1'b0, base} + 7'd3);
        end
      end
      assert (credits <= CREDIT_W'(CREDITS));
    end
  end

endmodule

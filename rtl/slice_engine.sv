module slice_engine #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        smp_valid,
  input  logic [63:0] smp_data,
  input  logic [13:0] smp_tag,
  input  logic        smp_start,
  input  logic        smp_eov,
  output logic        crd_release,
  output logic        crd_done,

  output logic        geo_req,
  output logic [5:0]  geo_addr,
  input  logic        geo_ack,
  input  logic [63:0] geo_data,

  input  logic [7:0]  cfg_exp,

  output logic        pix_valid,
  output logic [63:0] pix_data,
  output logic        pix_last,
  output logic        pix_first,
  input  logic        pix_ready,

  output logic        sts_starve,
  output logic        sts_error
);

  localparam int PAIRS   = LANES / 2;
  localparam int PAIR_W  = (PAIRS > 0) ? PAIRS : 1;
  localparam int WORDS   = (LANES > 2) ? 16 : 8;
  localparam int CREDITS = 4 * WORDS;

  // scan chains are stitched by the flow
  assign scan_out = 8'd0;

  // input pin registers
  logic        reset_n;
  logic        in_smp_valid;
  logic [63:0] in_smp_data;
  logic [13:0] in_smp_tag;
  logic        in_smp_start;
  logic        in_smp_eov;
  logic        in_geo_ack;
  logic [63:0] in_geo_data;
  logic [7:0]  in_cfg_exp;
  logic        in_pix_ready;
  logic [7:0]  plane_exp;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_smp_valid <= 1'b0;
      in_smp_start <= 1'b0;
      in_smp_eov   <= 1'b0;
      in_geo_ack   <= 1'b0;
      in_pix_ready <= 1'b0;
    end else begin
      in_smp_valid <= smp_valid;
      in_smp_start <= smp_start;
      in_smp_eov   <= smp_eov;
      in_geo_ack   <= geo_ack;
      in_pix_ready <= pix_ready;
    end
  end

  // the sample and entry registers share one gate, because each is read only
  // in the cycle after its own valid
  logic pin_clk;

  clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (smp_valid | geo_ack),
    .test_enable (scan_en),
    .gclk        (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    in_smp_data <= smp_data;
    in_smp_tag  <= smp_tag;
    in_geo_data <= geo_data;
  end

  always_ff @(posedge clk) begin
    in_cfg_exp <= cfg_exp;
  end

  always_ff @(posedge clk) begin
    if (in_smp_start) begin
      plane_exp <= in_cfg_exp;
    end
  end

  // coordinates
  logic                          take;
  logic                          cand_valid;
  logic [7:0]                    cand_row;
  logic                          cand_first;
  logic                          cand_last;
  logic [5:0]                    cand_lo;
  logic [5:0]                    cand_hi;
  logic [2:0]                    cand_npix;
  logic [LANES-1:0]              cand_lane_valid;
  logic [LANES-1:0][3:0][5:0]    cand_block;
  logic [LANES-1:0][3:0]         cand_inwin;
  logic [LANES-1:0][3:0][3:0]    cand_beam;
  logic [LANES-1:0][3:0][7:0]    cand_range;
  logic [LANES-1:0][3:0][7:0]    cand_fb;
  logic [LANES-1:0][3:0][7:0]    cand_fr;
  logic [PAIR_W-1:0][3:0]        cand_same;

  coord_gen #(
    .LANES (LANES)
  ) u_coord_gen (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .start           (in_smp_start),
    .geo_req         (geo_req),
    .geo_addr        (geo_addr),
    .geo_ack         (in_geo_ack),
    .geo_data        (in_geo_data),
    .take            (take),
    .cand_valid      (cand_valid),
    .cand_row        (cand_row),
    .cand_first      (cand_first),
    .cand_last       (cand_last),
    .cand_lo         (cand_lo),
    .cand_hi         (cand_hi),
    .cand_npix       (cand_npix),
    .cand_lane_valid (cand_lane_valid),
    .cand_block      (cand_block),
    .cand_inwin      (cand_inwin),
    .cand_beam       (cand_beam),
    .cand_range      (cand_range),
    .cand_fb         (cand_fb),
    .cand_fr         (cand_fr),
    .cand_same       (cand_same)
  );

  // issue
  logic [6:0]                    recv;
  logic                          window_idle;
  logic [LANES-1:0][3:0]         pending;
  logic [5:0]                    base;
  logic                          drop_all;
  logic [LANES-1:0]              bank_read;
  logic [LANES-1:0]              bank_write;
  logic [1:0]                    read_firing;
  logic [LANES-1:0][3:0]         read_beam;
  logic [LANES-1:0][3:0]         read_range;
  logic [LANES-1:0]              lane_valid;
  logic                          lane_first;
  logic                          lane_last;
  logic [LANES-1:0]              lane_inwin;
  logic [LANES-1:0]              lane_bpar;
  logic [LANES-1:0]              lane_spar;
  logic [LANES-1:0][7:0]         lane_fb;
  logic [LANES-1:0][7:0]         lane_fr;
  logic [LANES-1:0]              lane_partner;
  logic                          word_sent;

  pixel_issue #(
    .LANES   (LANES),
    .CREDITS (CREDITS)
  ) u_pixel_issue (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .start           (in_smp_start),
    .eov             (in_smp_eov),
    .cand_valid      (cand_valid),
    .cand_row        (cand_row),
    .cand_first      (cand_first),
    .cand_last       (cand_last),
    .cand_lo         (cand_lo),
    .cand_hi         (cand_hi),
    .cand_npix       (cand_npix),
    .cand_lane_valid (cand_lane_valid),
    .cand_block      (cand_block),
    .cand_inwin      (cand_inwin),
    .cand_beam       (cand_beam),
    .cand_range      (cand_range),
    .cand_fb         (cand_fb),
    .cand_fr         (cand_fr),
    .cand_same       (cand_same),
    .take            (take),
    .recv            (recv),
    .window_idle     (window_idle),
    .pending         (pending),
    .base            (base),
    .drop_all        (drop_all),
    .bank_read       (bank_read),
    .bank_write      (bank_write),
    .read_firing     (read_firing),
    .read_beam       (read_beam),
    .read_range      (read_range),
    .lane_valid      (lane_valid),
    .lane_first      (lane_first),
    .lane_last       (lane_last),
    .lane_inwin      (lane_inwin),
    .lane_bpar       (lane_bpar),
    .lane_spar       (lane_spar),
    .lane_fb         (lane_fb),
    .lane_fr         (lane_fr),
    .lane_partner    (lane_partner),
    .word_sent       (word_sent),
    .crd_release     (crd_release),
    .crd_done        (crd_done),
    .sts_starve      (sts_starve),
    .sts_error       (sts_error)
  );

  // window
  logic [LANES-1:0]              interp_valid;
  logic [LANES-1:0]              interp_first;
  logic [LANES-1:0]              interp_last;
  logic [LANES-1:0]              interp_inwin;
  logic [LANES-1:0]              interp_bpar;
  logic [LANES-1:0]              interp_spar;
  logic [LANES-1:0][7:0]         interp_fb;
  logic [LANES-1:0][7:0]         interp_fr;
  logic [LANES-1:0][255:0]       interp_words;

  window_banks #(
    .LANES (LANES)
  ) u_window_banks (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .start        (in_smp_start),
    .smp_valid    (in_smp_valid),
    .smp_data     (in_smp_data),
    .smp_tag      (in_smp_tag),
    .base         (base),
    .drop_all     (drop_all),
    .recv         (recv),
    .window_idle  (window_idle),
    .pending      (pending),
    .bank_read    (bank_read),
    .bank_write   (bank_write),
    .read_firing  (read_firing),
    .read_beam    (read_beam),
    .read_range   (read_range),
    .lane_valid   (lane_valid),
    .lane_first   (lane_first),
    .lane_last    (lane_last),
    .lane_inwin   (lane_inwin),
    .lane_bpar    (lane_bpar),
    .lane_spar    (lane_spar),
    .lane_fb      (lane_fb),
    .lane_fr      (lane_fr),
    .lane_partner (lane_partner),
    .interp_valid (interp_valid),
    .interp_first (interp_first),
    .interp_last  (interp_last),
    .interp_inwin (interp_inwin),
    .interp_bpar  (interp_bpar),
    .interp_spar  (interp_spar),
    .interp_fb    (interp_fb),
    .interp_fr    (interp_fr),
    .interp_words (interp_words)
  );

  // lanes
  logic [LANES-1:0]              acc_valid;
  logic [LANES-1:0][27:0]        acc_esum;
  logic [LANES-1:0][13:0]        acc_wsum;

  for (genvar gk = 0; gk < LANES; gk++) begin : g_lane
    logic                ip_valid;
    logic                ip_first;
    logic                ip_last;
    logic                ip_inwin;
    logic signed [19:0]  ip_i;
    logic signed [19:0]  ip_q;
    logic [23:0]         ip_e;
    logic                mg_valid;
    logic                mg_first;
    logic                mg_last;
    logic                mg_inwin;
    logic [19:0]         mg_env;
    logic [39:0]         mg_p2;
    logic [23:0]         mg_e;
    logic                wt_valid;
    logic                wt_first;
    logic                wt_last;
    logic [11:0]         wt_w;
    logic [19:0]         wt_env;

    interp u_interp (
      .clk       (clk),
      .rst_n     (reset_n),
      .scan_en   (scan_en),
      .in_valid  (interp_valid[gk]),
      .in_first  (interp_first[gk]),
      .in_last   (interp_last[gk]),
      .in_inwin  (interp_inwin[gk]),
      .in_bpar   (interp_bpar[gk]),
      .in_spar   (interp_spar[gk]),
      .in_fb     (interp_fb[gk]),
      .in_fr     (interp_fr[gk]),
      .in_words  (interp_words[gk]),
      .out_valid (ip_valid),
      .out_first (ip_first),
      .out_last  (ip_last),
      .out_inwin (ip_inwin),
      .out_i     (ip_i),
      .out_q     (ip_q),
      .out_e     (ip_e)
    );

    magnitude u_magnitude (
      .clk       (clk),
      .rst_n     (reset_n),
      .scan_en   (scan_en),
      .in_valid  (ip_valid),
      .in_first  (ip_first),
      .in_last   (ip_last),
      .in_inwin  (ip_inwin),
      .in_i      (ip_i),
      .in_q      (ip_q),
      .in_e      (ip_e),
      .out_valid (mg_valid),
      .out_first (mg_first),
      .out_last  (mg_last),
      .out_inwin (mg_inwin),
      .out_env   (mg_env),
      .out_p2    (mg_p2),
      .out_e     (mg_e)
    );

    weight u_weight (
      .clk       (clk),
      .rst_n     (reset_n),
      .scan_en   (scan_en),
      .in_valid  (mg_valid),
      .in_first  (mg_first),
      .in_last   (mg_last),
      .in_inwin  (mg_inwin),
      .in_env    (mg_env),
      .in_p2     (mg_p2),
      .in_e      (mg_e),
      .cfg_exp   (plane_exp),
      .out_valid (wt_valid),
      .out_first (wt_first),
      .out_last  (wt_last),
      .out_w     (wt_w),
      .out_env   (wt_env)
    );

    accumulator u_accumulator (
      .clk       (clk),
      .rst_n     (reset_n),
      .scan_en   (scan_en),
      .in_valid  (wt_valid),
      .in_first  (wt_first),
      .in_last   (wt_last),
      .in_w      (wt_w),
      .in_env    (wt_env),
      .out_valid (acc_valid[gk]),
      .out_esum  (acc_esum[gk]),
      .out_wsum  (acc_wsum[gk])
    );
  end

  // shared divider
  logic        queue_valid;
  logic [27:0] queue_esum;
  logic [13:0] queue_wsum;
  logic [8:0]  queue_tag;
  logic        div_valid;
  logic [15:0] div_pixel;
  logic [8:0]  div_tag;

  result_queue #(
    .LANES (LANES)
  ) u_result_queue (
    .clk       (clk),
    .rst_n     (reset_n),
    .start     (in_smp_start),
    .in_valid  (acc_valid),
    .in_esum   (acc_esum),
    .in_wsum   (acc_wsum),
    .out_valid (queue_valid),
    .out_esum  (queue_esum),
    .out_wsum  (queue_wsum),
    .out_tag   (queue_tag)
  );

  divider #(
    .TAG_W (9)
  ) u_divider (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .in_valid  (queue_valid),
    .in_esum   (queue_esum),
    .in_wsum   (queue_wsum),
    .in_tag    (queue_tag),
    .out_valid (div_valid),
    .out_pixel (div_pixel),
    .out_tag   (div_tag)
  );

  // pixel words
  pixel_out #(
    .WORDS (WORDS)
  ) u_pixel_out (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .in_valid  (div_valid),
    .in_pixel  (div_pixel),
    .in_tag    (div_tag),
    .ready     (in_pix_ready),
    .word_sent (word_sent),
    .pix_valid (pix_valid),
    .pix_data  (pix_data),
    .pix_first (pix_first),
    .pix_last  (pix_last)
  );

endmodule

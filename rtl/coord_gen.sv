module coord_gen #(
  parameter  int LANES  = 2,
  localparam int PAIRS  = LANES / 2,
  localparam int PAIR_W = (PAIRS > 0) ? PAIRS : 1
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          start,

  output logic                          geo_req,
  output logic [5:0]                    geo_addr,
  input  logic                          geo_ack,
  input  logic [63:0]                   geo_data,

  input  logic                          take,
  output logic                          cand_valid,
  output logic [7:0]                    cand_row,
  output logic                          cand_first,
  output logic                          cand_last,
  output logic [5:0]                    cand_lo,
  output logic [5:0]                    cand_hi,
  output logic [2:0]                    cand_npix,
  output logic [LANES-1:0]              cand_lane_valid,
  output logic [LANES-1:0][3:0][5:0]    cand_block,
  output logic [LANES-1:0][3:0]         cand_inwin,
  output logic [LANES-1:0][3:0][3:0]    cand_beam,
  output logic [LANES-1:0][3:0][7:0]    cand_range,
  output logic [LANES-1:0][3:0][7:0]    cand_fb,
  output logic [LANES-1:0][3:0][7:0]    cand_fr,
  output logic [PAIR_W-1:0][3:0]        cand_same
);

  localparam int SLOTS  = (256 + LANES - 1) / LANES;

  // row setup control
  logic        setup_run;
  logic [7:0]  setup_row;
  logic [3:0]  fetch_sent;
  logic [3:0]  fetch_got;
  logic        fetch_busy;
  logic        fetch_stale;
  logic        next_valid;
  logic        row_loaded;
  logic [5:0]  next_lo;
  logic [5:0]  next_hi;

  logic [3:0]  anchor;
  logic [4:0]  row_offset;
  logic        fetch_issue;
  logic        ack_taken;
  logic        ack_even;
  logic        ack_odd;
  logic        a_load_row;
  logic        field_run;
  logic        a_busy;
  logic        ext_done;

  assign anchor      = (setup_row[7:4] == 4'd15) ? 4'd14 : setup_row[7:4];
  assign row_offset  = (setup_row[7:4] == 4'd15) ? {1'b1, setup_row[3:0]} : {1'b0, setup_row[3:0]};
  assign fetch_issue = setup_run && !fetch_busy && !field_run && !a_busy && (fetch_sent != 4'd8) && !start;
  assign ack_taken   = geo_ack && !fetch_stale && !start;
  assign ack_even    = ack_taken && !fetch_got[0];
  assign ack_odd     = ack_taken && fetch_got[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      geo_req     <= 1'b0;
      fetch_busy  <= 1'b0;
      fetch_stale <= 1'b0;
    end else begin
      geo_req <= fetch_issue;
      if (fetch_issue) begin
        fetch_busy <= 1'b1;
      end else if (geo_ack) begin
        fetch_busy <= 1'b0;
      end
      // an answer still owed at a restart belongs to the old volume
      if (start && fetch_busy && !geo_ack) begin
        fetch_stale <= 1'b1;
      end else if (geo_ack) begin
        fetch_stale <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_issue) begin
      geo_addr <= {fetch_sent[2:1], anchor + {3'b000, fetch_sent[0]}};
    end
  end

  // fetch sequence of one row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_run  <= 1'b0;
      setup_row  <= 8'd0;
      fetch_sent <= 4'd0;
      fetch_got  <= 4'd0;
      next_valid <= 1'b0;
      row_loaded <= 1'b0;
    end else if (start) begin
      setup_run  <= 1'b1;
      setup_row  <= 8'd0;
      fetch_sent <= 4'd0;
      fetch_got  <= 4'd0;
      next_valid <= 1'b0;
      row_loaded <= 1'b0;
    end else begin
      if (fetch_issue) begin
        fetch_sent <= fetch_sent + 4'd1;
      end
      if (ack_taken) begin
        fetch_got <= fetch_got + 4'd1;
      end
      if (ext_done) begin
        next_valid <= 1'b1;
        setup_run  <= 1'b0;
      end else if (a_load_row) begin
        next_valid <= 1'b0;
      end
      // the next row's setup starts a cycle after the load, off the issue decision path
      row_loaded <= a_load_row;
      if (row_loaded && (setup_row != 8'd255)) begin
        setup_run  <= 1'b1;
        setup_row  <= setup_row + 8'd1;
        fetch_sent <= 4'd0;
        fetch_got  <= 4'd0;
      end
    end
  end

  // entries k and k+1 of the firing
  // entry k is always the answer just before that of entry k+1, so each
  // answer shifts the pair along
  logic        entry_clk;
  logic [63:0] entry_low;
  logic [63:0] entry_high;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (ack_taken),
    .test_enable (scan_en),
    .gclk        (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_low  <= entry_high;
    entry_high <= geo_data;
  end

  // one field a cycle
  logic [1:0]  field_index;
  logic [1:0]  field_firing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_run <= 1'b0;
    end else if (start) begin
      field_run <= 1'b0;
    end else if (ack_odd) begin
      field_run <= 1'b1;
    end else if (field_index == 2'd3) begin
      field_run <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ack_odd) begin
      field_index  <= 2'd0;
      field_firing <= fetch_got[2:1];
    end else if (field_run) begin
      field_index <= field_index + 2'd1;
    end
  end

  // difference A[k+1] - A[k]
  logic                     diff_valid;
  logic [1:0]               diff_index;
  logic [1:0]               diff_firing;
  logic [15:0]              diff_start;
  logic [16:0]              diff_step;
  logic [15:0]              low_field;
  logic [15:0]              high_field;

  assign low_field  = entry_low[16*field_index +: 16];
  assign high_field = entry_high[16*field_index +: 16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
    end else begin
      diff_valid <= field_run && !start;
    end
  end

  always_ff @(posedge clk) begin
    if (field_run) begin
      diff_index  <= field_index;
      diff_firing <= field_firing;
      diff_start  <= low_field;
      diff_step   <= {high_field[15], high_field} - {low_field[15], low_field};
    end
  end

  // row field 16 * A[k] + j * (A[k+1] - A[k])
  logic [4:0]               offset;
  logic                     product_valid;
  logic [1:0]               product_index;
  logic [1:0]               product_firing;
  logic [15:0]              product_start;
  logic [21:0]              product;
  logic [22:0]              field_new;
  logic [3:0][3:0][22:0]    field;
  logic [16*23-1:0]         field_flat;

  always_ff @(posedge clk) begin
    offset <= row_offset;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= diff_valid && !start;
    end
  end

  always_ff @(posedge clk) begin
    if (diff_valid) begin
      product_index  <= diff_index;
      product_firing <= diff_firing;
      product_start  <= diff_start;
      product        <= $signed(diff_step) * $signed({1'b0, offset});
    end
  end

  assign field_new = $signed({product_start, 4'b0000}) + $signed(product);

  // a row's 16 fields come in order of firing and then field, and a row is
  // loaded only after all of them, so a shift register puts each in its place
  logic field_clk;

  clock_gate u_field_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gclk        (field_clk)
  );

  always_ff @(posedge field_clk) begin
    field_flat <= {field_new, field_flat[16*23-1:23]};
  end

  assign field = field_flat;

  // row extent from the ranges at columns 0 and 255
  logic                     span_valid;
  logic                     span_first;
  logic                     span_last;
  logic [22:0]              span_start;
  logic [22:0]              span_step;
  logic                     sum_valid;
  logic                     sum_first;
  logic                     sum_last;
  logic [31:0]              sum_pr0;
  logic [31:0]              sum_step255;
  logic [13:0]              sum_s0;
  logic                     clip_valid;
  logic                     clip_first;
  logic                     clip_last;
  logic [31:0]              clip_pr255;
  logic signed [13:0]       clip_s0;
  logic signed [13:0]       clip_s255;
  logic [7:0]               range_s0;
  logic [7:0]               range_s255;
  logic [7:0]               pair_min;
  logic [7:0]               pair_max;
  logic [7:0]               ext_min;
  logic [7:0]               ext_max;

  always_ff @(posedge clk) begin
    if (product_valid && (product_index == 2'd2)) begin
      span_start <= field_new;
    end
    if (product_valid && (product_index == 2'd3)) begin
      span_step  <= field_new;
      span_first <= (product_firing == 2'd0);
      span_last  <= (product_firing == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      span_valid <= 1'b0;
      sum_valid  <= 1'b0;
      clip_valid <= 1'b0;
      ext_done   <= 1'b0;
    end else begin
      span_valid <= product_valid && (product_index == 2'd3) && !start;
      sum_valid  <= span_valid && !start;
      clip_valid <= sum_valid && !start;
      ext_done   <= clip_valid && clip_last && !start;
    end
  end

  // 255 * step = 256 * step - step
  always_ff @(posedge clk) begin
    sum_first   <= span_first;
    sum_last    <= span_last;
    sum_pr0     <= {span_start[22], span_start, 8'd0};
    sum_step255 <= {span_step[22], span_step, 8'd0} - {{9{span_step[22]}}, span_step};
    sum_s0      <= {span_start[22], span_start[22:10]};
  end

  assign clip_pr255 = sum_pr0 + sum_step255;

  always_ff @(posedge clk) begin
    clip_first <= sum_first;
    clip_last  <= sum_last;
    clip_s0    <= sum_s0;
    clip_s255  <= clip_pr255[31:18];
  end

  function automatic logic [7:0] clip_range(input logic signed [13:0] value);
    if (value < 0) begin
      return 8'd0;
    end else if (value > 254) begin
      return 8'd254;
    end else begin
      return value[7:0];
    end
  endfunction

  assign range_s0   = clip_range(clip_s0);
  assign range_s255 = clip_range(clip_s255);
  assign pair_min   = (range_s0 < range_s255) ? range_s0 : range_s255;
  assign pair_max   = (range_s0 > range_s255) ? range_s0 : range_s255;

  always_ff @(posedge clk) begin
    if (clip_valid) begin
      if (clip_first || (pair_min < ext_min)) begin
        ext_min <= pair_min;
      end
      if (clip_first || (pair_max > ext_max)) begin
        ext_max <= pair_max;
      end
    end
  end

  logic [8:0] ext_max_next;

  assign ext_max_next = {1'b0, ext_max} + 9'd1;

  always_ff @(posedge clk) begin
    if (ext_done) begin
      next_lo <= ext_min[7:2];
      next_hi <= ext_max_next[7:2];
    end
  end

  // pixel positions, one slot of LANES columns
  logic                            a_valid;
  logic                            a_loading;
  logic [1:0]                      a_index;
  logic [7:0]                      a_row;
  logic [7:0]                      a_slot;
  logic [8:0]                      a_column;
  logic [5:0]                      a_lo;
  logic [5:0]                      a_hi;
  logic [LANES-1:0][3:0][31:0]     a_beam_pos;
  logic [LANES-1:0][3:0][31:0]     a_range_pos;
  logic [3:0][31:0]                a_beam_step;
  logic [3:0][31:0]                a_range_step;
  logic                            a_first;
  logic                            a_last;
  logic                            a_move;
  logic                            a_step;
  logic                            b_ready;
  logic                            update_start;
  logic                            update_load;

  assign a_first      = (a_slot == 8'd0);
  assign a_last       = (a_slot == 8'(SLOTS - 1));
  assign b_ready      = take || !cand_valid;
  assign a_move       = a_valid && !a_busy && b_ready;
  assign a_step       = a_move && !a_last;
  assign a_load_row   = next_valid && ((!a_valid && !a_busy) || (a_move && a_last)) && !start;
  assign update_start = a_step || a_load_row;

  // a slot ahead of a row's end always loads the next row, so the select comes from flops
  assign update_load  = a_busy ? a_loading : (a_last || !a_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_busy  <= 1'b0;
      a_index <= 2'd0;
    end else if (start) begin
      a_valid <= 1'b0;
      a_busy  <= 1'b0;
      a_index <= 2'd0;
    end else begin
      if (a_load_row) begin
        a_valid <= 1'b1;
      end else if (a_move && a_last) begin
        a_valid <= 1'b0;
      end
      if (update_start || a_busy) begin
        a_index <= a_index + 2'd1;
      end
      if (update_start) begin
        a_busy <= 1'b1;
      end else if (a_index == 2'd3) begin
        a_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update_start) begin
      a_loading <= a_load_row;
    end
  end

  always_ff @(posedge clk) begin
    if (a_load_row) begin
      a_row    <= setup_row;
      a_slot   <= 8'd0;
      a_column <= 9'd0;
      a_lo     <= next_lo;
      a_hi     <= next_hi;
    end else if (a_step) begin
      a_slot   <= a_slot + 8'd1;
      a_column <= a_column + 9'(LANES);
    end
  end

  // the four firings rotate past one adder a lane and coordinate, so after four
  // updates every firing is back in its own place; column 0 of lane l is column l
  logic [LANES-1:0][31:0] beam_sum;
  logic [LANES-1:0][31:0] range_sum;
  logic [3:0]             field_select;
  logic [3:0][22:0]       row_field;
  logic                   update_on;
  logic                   rotate_clk;

  assign update_on = update_start || a_busy;

  // small constant multiples by shift and add
  function automatic logic [31:0] multiple(input logic [22:0] value, input int factor);
    logic [31:0] wide;
    wide = {{9{value[22]}}, value};
    case (factor)
      0:       return 32'd0;
      1:       return wide;
      2:       return wide << 1;
      3:       return (wide << 1) + wide;
      default: return wide << 2;
    endcase
  endfunction

  for (genvar gf = 0; gf < 4; gf++) begin : g_select
    assign field_select[gf] = (a_index == gf);
  end

  for (genvar gi = 0; gi < 4; gi++) begin : g_row_field
    assign row_field[gi] = (field[0][gi] & {23{field_select[0]}}) | (field[1][gi] & {23{field_select[1]}}) | (field[2][gi] & {23{field_select[2]}}) | (field[3][gi] & {23{field_select[3]}});
  end

  clock_gate u_rotate_gate (
    .clk         (clk),
    .enable      (update_on),
    .test_enable (scan_en),
    .gclk        (rotate_clk)
  );

  for (genvar gl = 0; gl < LANES; gl++) begin : g_adder
    logic [3:0][31:0] beam_ring;
    logic [3:0][31:0] range_ring;

    assign beam_sum[gl]  = update_load ? {{5{row_field[0][22]}}, row_field[0], 4'b0000} + multiple(row_field[1], gl) : beam_ring[0] + a_beam_step[0];
    assign range_sum[gl] = update_load ? {row_field[2][22], row_field[2], 8'd0} + multiple(row_field[3], gl) : range_ring[0] + a_range_step[0];

    always_ff @(posedge rotate_clk) begin
      beam_ring  <= {beam_sum[gl], beam_ring[3:1]};
      range_ring <= {range_sum[gl], range_ring[3:1]};
    end

    assign a_beam_pos[gl]  = beam_ring;
    assign a_range_pos[gl] = range_ring;
  end

  always_ff @(posedge rotate_clk) begin
    a_beam_step  <= {update_load ? multiple(row_field[1], LANES) : a_beam_step[0], a_beam_step[3:1]};
    a_range_step <= {update_load ? multiple(row_field[3], LANES) : a_range_step[0], a_range_step[3:1]};
  end

  // origin, fractions and window of each firing
  logic [LANES-1:0][3:0]           pos_inwin;
  logic [LANES-1:0][3:0][5:0]      pos_block;
  logic [LANES-1:0][3:0][3:0]      pos_beam;
  logic [LANES-1:0][3:0][7:0]      pos_range;
  logic [LANES-1:0][3:0][7:0]      pos_fb;
  logic [LANES-1:0][3:0][7:0]      pos_fr;
  logic [LANES-1:0]                lane_valid;
  logic [2:0]                      npix;
  logic [PAIR_W-1:0][3:0]          pair_same;

  for (genvar gl = 0; gl < LANES; gl++) begin : g_lane
    assign lane_valid[gl] = (a_column + 9'(gl)) < 9'd256;

    for (genvar gf = 0; gf < 4; gf++) begin : g_firing
      logic [31:0] beam_position;
      logic [31:0] range_position;
      logic [13:0] beam;
      logic [13:0] range;
      logic [8:0]  range_next;

      assign beam_position  = a_beam_pos[gl][gf];
      assign range_position = a_range_pos[gl][gf];
      assign beam           = beam_position[31:18];
      assign range          = range_position[31:18];
      assign range_next     = {1'b0, range[7:0]} + 9'd1;

      assign pos_inwin[gl][gf] = (beam[13:4] == 10'd0) && (beam[3:0] != 4'd15) && (range[13:8] == 6'd0) && (range[7:0] != 8'd255);
      assign pos_block[gl][gf] = range_next[7:2];
      assign pos_beam[gl][gf]  = beam[3:0];
      assign pos_range[gl][gf] = range[7:0];
      assign pos_fb[gl][gf]    = beam_position[17:10];
      assign pos_fr[gl][gf]    = range_position[17:10];
    end
  end

  always_comb begin
    npix = 3'd0;
    for (int l = 0; l < LANES; l++) begin
      npix = npix + {2'b00, lane_valid[l]};
    end
  end

  if (PAIRS == 0) begin : g_single
    assign pair_same = '0;
  end

  for (genvar gp = 0; gp < PAIRS; gp++) begin : g_pair
    for (genvar gf = 0; gf < 4; gf++) begin : g_firing
      assign pair_same[gp][gf] = (pos_beam[2*gp][gf] == pos_beam[2*gp+1][gf]) && (pos_range[2*gp][gf] == pos_range[2*gp+1][gf]);
    end
  end

  // candidate slot for the issue logic
  logic cand_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else if (start) begin
      cand_valid <= 1'b0;
    end else if (b_ready) begin
      cand_valid <= a_valid && !a_busy;
    end
  end

  clock_gate u_cand_gate (
    .clk         (clk),
    .enable      (a_move),
    .test_enable (scan_en),
    .gclk        (cand_clk)
  );

  always_ff @(posedge cand_clk) begin
    cand_row        <= a_row;
    cand_first      <= a_first;
    cand_last       <= a_last;
    cand_lo         <= a_lo;
    cand_hi         <= a_hi;
    cand_npix       <= npix;
    cand_lane_valid <= lane_valid;
    cand_same       <= pair_same;
    cand_inwin      <= pos_inwin;
    cand_block      <= pos_block;
    cand_beam       <= pos_beam;
    cand_range      <= pos_range;
    cand_fb         <= pos_fb;
    cand_fr         <= pos_fr;
  end

endmodule

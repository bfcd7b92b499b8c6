module window_banks #(
  parameter int LANES = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          start,

  input  logic                          smp_valid,
  input  logic [63:0]                   smp_data,
  input  logic [13:0]                   smp_tag,

  input  logic [5:0]                    base,
  input  logic                          drop_all,
  output logic [6:0]                    recv,
  output logic                          window_idle,
  output logic [LANES-1:0][3:0]         pending,

  input  logic [LANES-1:0]              bank_read,
  input  logic [LANES-1:0]              bank_write,
  input  logic [1:0]                    read_firing,
  input  logic [LANES-1:0][3:0]         read_beam,
  input  logic [LANES-1:0][3:0]         read_range,

  input  logic [LANES-1:0]              lane_valid,
  input  logic                          lane_first,
  input  logic                          lane_last,
  input  logic [LANES-1:0]              lane_inwin,
  input  logic [LANES-1:0]              lane_bpar,
  input  logic [LANES-1:0]              lane_spar,
  input  logic [LANES-1:0][7:0]         lane_fb,
  input  logic [LANES-1:0][7:0]         lane_fr,
  input  logic [LANES-1:0]              lane_partner,

  output logic [LANES-1:0]              interp_valid,
  output logic [LANES-1:0]              interp_first,
  output logic [LANES-1:0]              interp_last,
  output logic [LANES-1:0]              interp_inwin,
  output logic [LANES-1:0]              interp_bpar,
  output logic [LANES-1:0]              interp_spar,
  output logic [LANES-1:0][7:0]         interp_fb,
  output logic [LANES-1:0][7:0]         interp_fr,
  output logic [LANES-1:0][255:0]       interp_words
);

  // beat fields
  logic [5:0] beat_block;
  logic [1:0] beat_offset;
  logic       beat_keep;
  logic       group_push;
  logic       block_drop;
  logic [2:0] fill_index;
  logic [7:0] beat_address;

  assign beat_block   = smp_tag[13:8];
  assign beat_offset  = smp_tag[1:0];
  assign beat_keep    = start || (!drop_all && (beat_block >= base));
  assign group_push   = smp_valid && (beat_offset == 2'd3) && beat_keep;
  assign block_drop   = smp_valid && (smp_tag[7:0] == 8'hff) && !beat_keep;
  assign beat_address = {smp_tag[7:3], beat_block[1:0], smp_tag[2]};

  // write buffer pointers
  logic [3:0]             write_ptr;
  logic [LANES-1:0][3:0]  read_ptr;
  logic [3:0]             tail_ptr;
  logic                   tail_advance;

  assign fill_index  = start ? 3'd0 : write_ptr[2:0];
  assign window_idle = (write_ptr == tail_ptr);

  always_comb begin
    tail_advance = (tail_ptr != write_ptr);
    for (int k = 0; k < LANES; k++) begin
      pending[k] = write_ptr - read_ptr[k];
      if (read_ptr[k] == tail_ptr) begin
        tail_advance = 1'b0;
      end
    end
  end

  // group entries, one beat a word
  logic [7:0][3:0][63:0]  entry_word;
  logic [7:0][7:0]        entry_address;
  logic [7:0][5:0]        entry_block;
  logic [7:0]             entry_last;

  for (genvar e = 0; e < 8; e++) begin : g_entry
    for (genvar j = 0; j < 4; j++) begin : g_word
      logic        word_clk;
      logic [63:0] word;

      clock_gate u_word_gate (
        .clk         (clk),
        .enable      (smp_valid && (fill_index == e) && (beat_offset == j)),
        .test_enable (scan_en),
        .gclk        (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= smp_data;
      end

      assign entry_word[e][j] = word;

      if (j == 3) begin : g_tag
        logic [7:0] address;
        logic [5:0] block;
        logic       last;

        always_ff @(posedge word_clk) begin
          address <= beat_address;
          block   <= beat_block;
          last    <= (smp_tag[7:0] == 8'hff);
        end

        assign entry_address[e] = address;
        assign entry_block[e]   = block;
        assign entry_last[e]    = last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 4'd0;
      read_ptr  <= '0;
      tail_ptr  <= 4'd0;
    end else if (start) begin
      write_ptr <= {3'd0, group_push};
      read_ptr  <= '0;
      tail_ptr  <= 4'd0;
    end else begin
      write_ptr <= write_ptr + {3'd0, group_push};
      tail_ptr  <= tail_ptr + {3'd0, tail_advance};
      for (int k = 0; k < LANES; k++) begin
        read_ptr[k] <= read_ptr[k] + {3'd0, bank_write[k]};
      end
    end
  end

  // blocks received: a dropped block may overtake groups still being written
  logic [6:0] drop_count;
  logic [6:0] tail_count;

  assign drop_count = block_drop ? {1'b0, beat_block} + 7'd1 : 7'd0;
  assign tail_count = (tail_advance && entry_last[tail_ptr[2:0]]) ? {1'b0, entry_block[tail_ptr[2:0]]} + 7'd1 : 7'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recv <= 7'd0;
    end else if (start) begin
      recv <= 7'd0;
    end else if ((drop_count > recv) && (drop_count >= tail_count)) begin
      recv <= drop_count;
    end else if (tail_count > recv) begin
      recv <= tail_count;
    end
  end

  // bank commands
  logic [LANES-1:0]            bank_ce;
  logic [LANES-1:0]            bank_we;
  logic [LANES-1:0][3:0][7:0]  bank_address;
  logic [LANES-1:0][7:0]       bank_entry;
  logic [LANES-1:0][3:0][63:0] bank_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= bank_read | bank_write;
      bank_we <= bank_write;
    end
  end

  // bank (x, y) holds beam parity x and range parity y
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      bank_entry[k] <= 8'd1 << read_ptr[k][2:0];
      for (int j = 0; j < 4; j++) begin
        if (bank_write[k]) begin
          bank_address[k][j] <= entry_address[read_ptr[k][2:0]];
        end else begin
          bank_address[k][j][7:6] <= read_firing;
          bank_address[k][j][5:3] <= j[1] ? read_beam[k][3:1] : read_beam[k][3:1] + {2'b00, read_beam[k][0]};
          bank_address[k][j][2:0] <= j[0] ? read_range[k][3:1] : read_range[k][3:1] + {2'b00, read_range[k][0]};
        end
      end
    end
  end

  // one-hot entry select, so the write data is a flat AND-OR of the eight entries
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int j = 0; j < 4; j++) begin
        bank_wdata[k][j] = '0;
        for (int e = 0; e < 8; e++) begin
          bank_wdata[k][j] = bank_wdata[k][j] | (entry_word[e][j] & {64{bank_entry[k][e]}});
        end
      end
    end
  end

  logic [LANES-1:0][3:0][63:0] bank_rdata;

  for (genvar k = 0; k < LANES; k++) begin : g_copy
    for (genvar j = 0; j < 4; j++) begin : g_bank
      sram_256x64 u_sram (
        .clk   (clk),
        .ce    (bank_ce[k]),
        .we    (bank_we[k]),
        .addr  (bank_address[k][j]),
        .wdata (bank_wdata[k][j]),
        .rdata (bank_rdata[k][j])
      );
    end
  end

  // sideband follows the read by two cycles
  logic [LANES-1:0]            side_valid [2];
  logic                        side_first [2];
  logic                        side_last [2];
  logic [LANES-1:0]            side_inwin [2];
  logic [LANES-1:0]            side_bpar [2];
  logic [LANES-1:0]            side_spar [2];
  logic [LANES-1:0][7:0]       side_fb [2];
  logic [LANES-1:0][7:0]       side_fr [2];
  logic [LANES-1:0]            side_partner [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_valid[0] <= '0;
      side_valid[1] <= '0;
    end else begin
      side_valid[0] <= lane_valid;
      side_valid[1] <= side_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    side_first[0]   <= lane_first;
    side_last[0]    <= lane_last;
    side_inwin[0]   <= lane_inwin;
    side_bpar[0]    <= lane_bpar;
    side_spar[0]    <= lane_spar;
    side_fb[0]      <= lane_fb;
    side_fr[0]      <= lane_fr;
    side_partner[0] <= lane_partner;
    side_first[1]   <= side_first[0];
    side_last[1]    <= side_last[0];
    side_inwin[1]   <= side_inwin[0];
    side_bpar[1]    <= side_bpar[0];
    side_spar[1]    <= side_spar[0];
    side_fb[1]      <= side_fb[0];
    side_fr[1]      <= side_fr[0];
    side_partner[1] <= side_partner[0];
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    assign interp_valid[k] = side_valid[1][k];
    assign interp_first[k] = side_first[1];
    assign interp_last[k]  = side_last[1];
    assign interp_inwin[k] = side_inwin[1][k];
    assign interp_bpar[k]  = side_bpar[1][k];
    assign interp_spar[k]  = side_spar[1][k];
    assign interp_fb[k]    = side_fb[1][k];
    assign interp_fr[k]    = side_fr[1][k];

    // a lane served by its partner's read takes the partner's words
    if ((k ^ 1) < LANES) begin : g_pair
      assign interp_words[k] = side_partner[1][k] ? bank_rdata[k^1] : bank_rdata[k];
    end else begin : g_single
      assign interp_words[k] = bank_rdata[k];
    end
  end

  // buffer bounds
  always_ff @(posedge clk) begin
    if (rst_n && !start) begin
      if (smp_valid) begin
        assert ((write_ptr - tail_ptr) < 4'd8);
      end
      for (int k = 0; k < LANES; k++) begin
        if (bank_write[k]) begin
          assert (pending[k] != 4'd0);
          assert (!bank_read[k]);
        end
      end
    end
  end

endmodule

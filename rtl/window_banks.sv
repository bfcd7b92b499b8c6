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

  // group entries
  // a group's beats come in order of offset, so each beat of an entry shifts
  // the entry's words along and the fourth leaves every word in its place
  logic [7:0][3:0][63:0]  entry_word;
  logic [32*64-1:0]       entry_flat;
  logic [7:0][7:0]        entry_address;
  logic [7:0][5:0]        entry_block;
  logic [7:0]             entry_last;

  for (genvar ge = 0; ge < 8; ge++) begin : g_entry
    logic         entry_enable;
    logic         entry_clk;
    logic [255:0] words;
    logic [7:0]   address;
    logic [5:0]   block;
    logic         last;

    assign entry_enable = smp_valid && (fill_index == ge);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      words   <= {smp_data, words[255:64]};
      address <= beat_address;
      block   <= beat_block;
      last    <= (smp_tag[7:0] == 8'hff);
    end

    assign entry_flat[256*ge +: 256] = words;
    assign entry_address[ge]         = address;
    assign entry_block[ge]           = block;
    assign entry_last[ge]            = last;
  end

  assign entry_word = entry_flat;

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
  logic [LANES-1:0][3:0][63:0] bank_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= bank_read | bank_write;
      bank_we <= bank_write;
    end
  end

  for (genvar gk = 0; gk < LANES; gk++) begin : g_copy
    logic       copy_ce;
    logic       copy_we;
    logic       copy_write;
    logic [2:0] head;
    logic [3:0] beam;
    logic [3:0] range;
    logic [2:0] beam_even;
    logic [2:0] range_even;
    logic [7:0] entry_select;

    assign copy_ce    = bank_ce[gk];
    assign copy_we    = bank_we[gk];
    assign copy_write = bank_write[gk];
    assign head       = read_ptr[gk][2:0];
    assign beam       = read_beam[gk];
    assign range      = read_range[gk];
    assign beam_even  = beam[3:1] + {2'b00, beam[0]};
    assign range_even = range[3:1] + {2'b00, range[0]};

    // one-hot entry select, so the write data is a flat AND-OR of the eight entries
    always_ff @(posedge clk) begin
      entry_select <= 8'd1 << head;
    end

    // bank (x, y) holds beam parity x and range parity y
    for (genvar gj = 0; gj < 4; gj++) begin : g_bank
      logic [7:0]  address;
      logic [63:0] wdata;
      logic [63:0] rdata;

      always_ff @(posedge clk) begin
        if (copy_write) begin
          address <= entry_address[head];
        end else begin
          address <= {read_firing, (gj >= 2) ? beam[3:1] : beam_even, (gj % 2 == 1) ? range[3:1] : range_even};
        end
      end

      assign wdata = (entry_word[0][gj] & {64{entry_select[0]}}) | (entry_word[1][gj] & {64{entry_select[1]}}) | (entry_word[2][gj] & {64{entry_select[2]}}) | (entry_word[3][gj] & {64{entry_select[3]}}) | (entry_word[4][gj] & {64{entry_select[4]}}) | (entry_word[5][gj] & {64{entry_select[5]}}) | (entry_word[6][gj] & {64{entry_select[6]}}) | (entry_word[7][gj] & {64{entry_select[7]}});

      sram_256x64 u_sram (
        .clk   (clk),
        .ce    (copy_ce),
        .we    (copy_we),
        .addr  (address),
        .wdata (wdata),
        .rdata (rdata)
      );

      assign bank_rdata[gk][gj] = rdata;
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

  for (genvar gk = 0; gk < LANES; gk++) begin : g_lane
    assign interp_valid[gk] = side_valid[1][gk];
    assign interp_first[gk] = side_first[1];
    assign interp_last[gk]  = side_last[1];
    assign interp_inwin[gk] = side_inwin[1][gk];
    assign interp_bpar[gk]  = side_bpar[1][gk];
    assign interp_spar[gk]  = side_spar[1][gk];
    assign interp_fb[gk]    = side_fb[1][gk];
    assign interp_fr[gk]    = side_fr[1][gk];

    // a lane served by its partner's read takes the partner's words
    if ((gk ^ 1) < LANES) begin : g_pair
      assign interp_words[gk] = side_partner[1][gk] ? bank_rdata[gk^1] : bank_rdata[gk];
    end else begin : g_single
      assign interp_words[gk] = bank_rdata[gk];
    end
  end

  // buffer bounds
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
    if (rst_n && reset_seen && !start) begin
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
`else
  always @(posedge clk) begin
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
`endif

endmodule

module input_stage (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            gate_rst_n,
  input  logic            scan_en,
  input  logic [63:0]     s_axis_tdata,
  input  logic            s_axis_tvalid,
  input  logic            s_axis_tlast,
  output logic            s_axis_tready,
  input  logic            frame_sync,
  input  logic            volume_active,
  input  logic            volume_start,
  input  logic [3:0]      engine_done,
  input  logic [3:0][6:0] engine_released,
  output logic            beat_valid,
  input  logic            beat_pop,
  output logic [63:0]     beat_data,
  output logic [15:0]     beat_position,
  output logic            beat_mark,
  output logic            beat_beyond,
  output logic            block_len_event,
  output logic            frame_overrun_event
);

  localparam int DEPTH = 8;

  // port flops
  logic [63:0] port_data_q;
  logic        port_valid_q;
  logic        port_last_q;
  logic        port_ready_q;
  logic        frame_sync_q;
  logic        frame_sync_prev_q;
  logic        ready_q;

  always_ff @(posedge clk) begin
    port_data_q <= s_axis_tdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q      <= 1'b0;
      port_last_q       <= 1'b0;
      port_ready_q      <= 1'b0;
      frame_sync_q      <= 1'b0;
      frame_sync_prev_q <= 1'b0;
    end else begin
      port_valid_q      <= s_axis_tvalid;
      port_last_q       <= s_axis_tlast;
      port_ready_q      <= ready_q;
      frame_sync_q      <= frame_sync;
      frame_sync_prev_q <= frame_sync_q;
    end
  end

  // the reset gate drops ready in the cycle in which the core reset asserts;
  // gate_rst_n comes from a synchronizer of its own so that the gate's path
  // does not pass through the core reset's buffer tree
  assign s_axis_tready = ready_q & gate_rst_n;

  logic taken;
  logic sync_event;

  assign taken      = port_valid_q & port_ready_q;
  assign sync_event = frame_sync_q & ~frame_sync_prev_q;

  // frame mark
  logic mark_pending_q;
  logic mark_taken_q;
  logic marked;
  logic mark_held;

  assign marked    = taken & mark_pending_q;
  assign mark_held = mark_taken_q | marked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_pending_q <= 1'b0;
      mark_taken_q   <= 1'b0;
    end else begin
      mark_pending_q <= ~mark_held & (sync_event | (mark_pending_q & ~taken));
      mark_taken_q   <= marked | (mark_taken_q & ~volume_start);
    end
  end

  // volume position
  logic [15:0] count_q;
  logic        beyond_q;
  logic        known_q;
  logic [15:0] position;
  logic        beyond;
  logic        known;

  assign position = marked ? 16'd0 : count_q;
  assign beyond   = ~marked & beyond_q;
  assign known    = marked | known_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q  <= '0;
      beyond_q <= 1'b0;
      known_q  <= 1'b0;
    end else if (taken) begin
      count_q  <= position + 16'd1;
      beyond_q <= beyond | (&position);
      known_q  <= known;
    end
  end

  // block length and overrun checks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_len_event     <= 1'b0;
      frame_overrun_event <= 1'b0;
    end else begin
      block_len_event     <= taken & known & (port_last_q ^ (&position[9:0]));
      frame_overrun_event <= taken & known & beyond;
    end
  end

  // slots of the next four positions, from the counted position
  logic [3:0] slot_free;
  logic [3:0] slot_q;
  logic       taken_prev_q;

  for (genvar k = 0; k < 4; k++) begin : g_ahead
    logic [16:0] ahead;
    logic [1:0]  engine;
    logic [6:0]  limit;

    assign ahead        = {1'b0, count_q} + 17'(k);
    assign engine       = ahead[9:8];
    assign limit        = engine_released[engine] + 7'd4;
    assign slot_free[k] = ~volume_active | beyond_q | ahead[16] | engine_done[engine] | ({1'b0, ahead[15:10]} < limit);
  end

  // with no volume after reset every position is free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q       <= 4'b1111;
      taken_prev_q <= 1'b0;
    end else begin
      slot_q       <= slot_free;
      taken_prev_q <= taken;
    end
  end

  // ready one beat ahead: the beat that may be taken now must have a slot,
  // and while ready is high so must the beat after it. slot_q was formed
  // from the count of the previous cycle, so the offset adds both takes.
  logic [1:0] offset;
  logic       slot_now;
  logic       slot_next;
  logic       ready_next;

  assign offset    = 2'(taken_prev_q) + 2'(taken);
  assign slot_now  = slot_q[offset];
  assign slot_next = slot_q[offset + 2'd1];

  // a pending mark admits exactly its own beat, which then waits here
  always_comb begin
    if (mark_held) begin
      ready_next = 1'b0;
    end else if (mark_pending_q | sync_event) begin
      ready_next = ~ready_q;
    end else begin
      ready_next = slot_now & (~ready_q | slot_next);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // skid fifo
  logic [2:0]                  write_pointer_q;
  logic [2:0]                  read_pointer_q;
  logic [3:0]                  fill_q;
  logic [DEPTH-1:0][63:0]      entry_data;
  logic [DEPTH-1:0][15:0]      entry_position;
  logic [DEPTH-1:0]            entry_mark;
  logic [DEPTH-1:0]            entry_beyond;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        write;
    logic        entry_clk;
    logic [63:0] data_q;
    logic [15:0] position_q;
    logic        mark_q;
    logic        over_q;

    assign write = taken & (write_pointer_q == 3'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q     <= port_data_q;
      position_q <= position;
      mark_q     <= marked;
      over_q     <= beyond;
    end

    assign entry_data[i]     = data_q;
    assign entry_position[i] = position_q;
    assign entry_mark[i]     = mark_q;
    assign entry_beyond[i]   = over_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      fill_q          <= '0;
    end else begin
      write_pointer_q <= write_pointer_q + 3'(taken);
      read_pointer_q  <= read_pointer_q + 3'(beat_pop);
      fill_q          <= fill_q + 4'(taken) - 4'(beat_pop);
    end
  end

  assign beat_valid    = fill_q != 4'd0;
  assign beat_data     = entry_data[read_pointer_q];
  assign beat_position = entry_position[read_pointer_q];
  assign beat_mark     = entry_mark[read_pointer_q];
  assign beat_beyond   = entry_beyond[read_pointer_q];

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
      assert (!taken || fill_q != 4'(DEPTH) || beat_pop);
    end
  end
`else
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!taken || fill_q != 4'(DEPTH) || beat_pop);
    end
  end
`endif

endmodule

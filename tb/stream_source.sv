`timescale 1ns / 1ps

module stream_source (
  input  logic        clk,
  input  logic        rst_n,
  output logic [63:0] s_axis_tdata,
  output logic        s_axis_tvalid,
  output logic        s_axis_tlast,
  input  logic        s_axis_tready,
  output logic        frame_sync
);

  localparam int BEATS = 65536;
  localparam int REQUESTS = 16;

  logic [63:0] samples [2 * BEATS];

  initial begin
    $readmemh("tests/cases/volumes/vol_a.hex", samples, 0, BEATS - 1);
    $readmemh("tests/cases/volumes/vol_b.hex", samples, BEATS, 2 * BEATS - 1);
  end

  // volumes queued by the test, each sent after a frame_sync
  int request_volume [REQUESTS] = '{default: 0};
  int request_beats [REQUESTS] = '{default: 0};
  int requested = 0;
  int started = 0;

  // stream state
  int     volume = -1;
  int     position = 0;
  bit     sending = 1'b0;
  bit     sync_sent = 1'b0;
  bit     stop_request = 1'b0;
  int     gap_left = 0;
  longint cycle = 0;
  longint taken = 0;
  realtime sync_time [REQUESTS] = '{default: 0.0};
  int     errors = 0;
  bit     armed = 1'b0;

  // disturbances
  int gap_percent = 0;
  int gap_longest = 6;
  int hold_volume = -1;
  int hold_position = 0;
  int hold_cycles = 0;
  int flip_volume = -1;
  int flip_position [4] = '{-1, -1, -1, -1};

  // ready rule at the start of one volume
  int     rule_volume = -1;
  int     rule_position = 0;
  int     rule_fill = 0;
  longint rule_release_cycles = 0;
  longint fill_cycle = -1;
  longint last_slot_cycle = -1;
  longint resume_cycle = -1;
  int     beats_after_last_slot = 0;
  bit     taken_before = 1'b0;

  initial begin
    s_axis_tdata  = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    frame_sync    = 1'b0;
  end

  task automatic queue(input int source_volume, input int beats);
    request_volume[requested] = source_volume;
    request_beats[requested] = beats;
    requested++;
  endtask

  function automatic logic tlast_of(input int index);
    logic last;
    last = (index % 1024) == 1023;
    if (volume == flip_volume) begin
      foreach (flip_position[i]) begin
        if (flip_position[i] == index) begin
          last = !last;
        end
      end
    end
    return last;
  endfunction

  function automatic void report(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.3f us: %s", $realtime / 1000.0, text);
    end
  endfunction

  function automatic void note_taken();
    taken++;
    if (volume != rule_volume) begin
      return;
    end

    if (position == rule_fill) begin
      fill_cycle = cycle;
    end
    if (position == rule_position - 1) begin
      last_slot_cycle = cycle;
    end else if (last_slot_cycle >= 0 && position >= rule_position) begin
      if (cycle < last_slot_cycle + 4) begin
        beats_after_last_slot++;
      end else if (resume_cycle < 0) begin
        resume_cycle = cycle;
        if (cycle < fill_cycle + rule_release_cycles) begin
          report($sformatf("ready rule: position %0d taken %0d cycles after position %0d, before any slot can be free (%0d cycles after the window filled, at least %0d expected)",
                           position, cycle - last_slot_cycle, rule_position - 1, cycle - fill_cycle,
                           rule_release_cycles));
        end
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (armed && !rst_n && s_axis_tready) begin
      report("s_axis_tready high during core reset");
    end

    // below the first beat without a slot, ready holds while valid does
    if (rst_n && volume == rule_volume && s_axis_tvalid && !s_axis_tready && taken_before && position >= 2 &&
        position < rule_position) begin
      report($sformatf("ready rule: s_axis_tready fell before position %0d, which has a slot", position));
    end
    taken_before = s_axis_tvalid && s_axis_tready;

    if (s_axis_tvalid && s_axis_tready) begin
      note_taken();
      position++;
      if (position == request_beats[volume] || stop_request) begin
        sending = 1'b0;
        stop_request = 1'b0;
      end
    end

    if (s_axis_tvalid && !s_axis_tready) begin
      frame_sync <= 1'b0;
    end else begin
      if (sync_sent) begin
        sync_sent = 1'b0;
        volume = started;
        started++;
        position = 0;
        sending = 1'b1;
      end

      if (sending) begin
        if (gap_left == 0 && volume == hold_volume && position == hold_position) begin
          gap_left = hold_cycles;
          hold_volume = -1;
        end else if (gap_left == 0 && gap_percent > 0 && $urandom_range(99) < gap_percent) begin
          gap_left = $urandom_range(gap_longest, 1);
        end
        if (gap_left > 0) begin
          gap_left--;
          s_axis_tvalid <= 1'b0;
        end else begin
          s_axis_tdata <= samples[BEATS * request_volume[volume] + (position % BEATS)];
          s_axis_tlast <= tlast_of(position);
          s_axis_tvalid <= 1'b1;
        end
        frame_sync <= 1'b0;
      end else if (started < requested) begin
        sync_sent = 1'b1;
        sync_time[started] = $realtime;
        frame_sync <= 1'b1;
        s_axis_tvalid <= 1'b0;
      end else begin
        frame_sync <= 1'b0;
        s_axis_tvalid <= 1'b0;
      end
    end
  end

endmodule

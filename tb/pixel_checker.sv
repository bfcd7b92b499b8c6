`timescale 1ns / 1ps

module pixel_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] m_axis_tdata,
  input  logic        m_axis_tvalid,
  input  logic        m_axis_tlast,
  input  logic        m_axis_tuser,
  input  logic [1:0]  m_axis_tdest,
  output logic        m_axis_tready
);

  localparam int RENDERS = 7;
  localparam int LINES = 1030;
  localparam int VOLUMES = 16;

  string render_name [RENDERS] = '{"tilt_a", "tilt_b", "tilt2_a", "full_a", "zoom_a", "bad_a", "short_a"};

  logic [31:0] expected [RENDERS * LINES];
  logic [31:0] crc_table [256];

  initial begin
    for (int r = 0; r < RENDERS; r++) begin
      $readmemh({"tests/cases/expect/", render_name[r], ".hex"}, expected, r * LINES, r * LINES + LINES - 1);
    end
    for (int i = 0; i < 256; i++) begin
      logic [31:0] value;
      value = 32'(i);
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
      end
      crc_table[i] = value;
    end
  end

  // rendered volumes expected in order, with the rows of each to compare and
  // the row from which plan_later applies
  int plan_render [VOLUMES] = '{default: 0};
  int plan_later [VOLUMES] = '{default: 0};
  int plan_split [VOLUMES] = '{default: 256};
  int plan_rows [VOLUMES] = '{default: 0};
  int planned = 0;

  // per-plane position in the pixel stream
  int          plane_volume [4] = '{default: 0};
  int          plane_row [4] = '{default: 0};
  int          plane_beat [4] = '{default: 0};
  logic [31:0] plane_crc [4] = '{default: 32'h0};
  realtime     first_time [VOLUMES][4] = '{default: '{default: 0.0}};
  realtime     last_time [VOLUMES][4] = '{default: '{default: 0.0}};
  int          open_plane = -1;

  int     ready_percent = 100;
  bit     ready_toggle = 1'b0;
  longint taken = 0;
  int     rows_compared = 0;
  int     mismatches = 0;
  int     errors = 0;
  bit     armed = 1'b0;

  logic        held = 1'b0;
  logic [67:0] held_beat = '0;

  initial begin
    m_axis_tready = 1'b0;
  end

  task automatic expect_volume(input int render, input int rows);
    expect_split(render, 256, render, rows);
  endtask

  task automatic expect_split(input int render, input int split, input int later, input int rows);
    plan_render[planned] = render;
    plan_split[planned] = split;
    plan_later[planned] = later;
    plan_rows[planned] = rows;
    planned++;
  endtask

  // drops partial rows after a core reset; output resumes with volume `next`
  task automatic restart(input int next);
    for (int p = 0; p < 4; p++) begin
      plane_volume[p] = next;
      plane_row[p] = 0;
      plane_beat[p] = 0;
    end
    open_plane = -1;
  endtask

  function automatic int rows_done(input int volume);
    int least;
    least = 256;
    for (int p = 0; p < 4; p++) begin
      if (plane_volume[p] < volume) begin
        least = 0;
      end else if (plane_volume[p] == volume && plane_row[p] < least) begin
        least = plane_row[p];
      end
    end
    return least;
  endfunction

  function automatic int plane_rows(input int volume, input int plane);
    if (plane_volume[plane] != volume) begin
      return plane_volume[plane] > volume ? 256 : 0;
    end
    return plane_row[plane];
  endfunction

  function automatic bit volume_out(input int volume);
    for (int p = 0; p < 4; p++) begin
      if (plane_volume[p] > volume || (plane_volume[p] == volume && (plane_row[p] > 0 || plane_beat[p] > 0))) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int volumes_done();
    int least;
    least = plane_volume[0];
    for (int p = 1; p < 4; p++) begin
      if (plane_volume[p] < least) begin
        least = plane_volume[p];
      end
    end
    return least;
  endfunction

  function automatic void report(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.3f us: %s", $realtime / 1000.0, text);
    end
  endfunction

  function automatic logic [31:0] crc_beat(input logic [31:0] crc, input logic [63:0] data);
    for (int i = 0; i < 8; i++) begin
      crc = crc_table[crc[7:0] ^ data[8 * i +: 8]] ^ (crc >> 8);
    end
    return crc;
  endfunction

  function automatic void take_beat();
    int          plane;
    int          volume;
    int          row;
    int          beat;
    int          render;
    logic [31:0] want;
    logic [31:0] have;

    taken++;
    plane = int'(m_axis_tdest);
    if (open_plane >= 0 && plane != open_plane) begin
      report($sformatf("beat of plane %0d inside a row of plane %0d", plane, open_plane));
    end
    volume = plane_volume[plane];
    if (volume >= planned) begin
      report($sformatf("plane %0d sends a beat after its last expected row", plane));
      return;
    end
    row = plane_row[plane];
    beat = plane_beat[plane];

    if (beat == 0) begin
      plane_crc[plane] = 32'hFFFFFFFF;
      open_plane = plane;
    end
    if (m_axis_tlast != (beat == 63)) begin
      report($sformatf("plane %0d row %0d beat %0d: m_axis_tlast is %0d", plane, row, beat, m_axis_tlast));
    end
    if (m_axis_tuser != (row == 0 && beat == 0)) begin
      report($sformatf("plane %0d row %0d beat %0d: m_axis_tuser is %0d", plane, row, beat, m_axis_tuser));
    end
    if (row == 0 && beat == 0) begin
      first_time[volume][plane] = $realtime;
    end
    plane_crc[plane] = crc_beat(plane_crc[plane], m_axis_tdata);

    if (beat < 63) begin
      plane_beat[plane] = beat + 1;
      return;
    end

    open_plane = -1;
    plane_beat[plane] = 0;
    if (row < plan_rows[volume]) begin
      render = row < plan_split[volume] ? plan_render[volume] : plan_later[volume];
      have = ~plane_crc[plane];
      want = expected[render * LINES + 256 * plane + row];
      rows_compared++;
      if (have != want) begin
        mismatches++;
        report($sformatf("volume %0d (%s) plane %0d row %0d: crc %08x, expected %08x",
                         volume, render_name[render], plane, row, have, want));
      end
    end
    if (row == 255) begin
      last_time[volume][plane] = $realtime;
      plane_row[plane] = 0;
      plane_volume[plane] = volume + 1;
    end else begin
      plane_row[plane] = row + 1;
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (armed && m_axis_tvalid) begin
        report("m_axis_tvalid high during core reset");
      end
      held = 1'b0;
    end else begin
      if (held && (!m_axis_tvalid || held_beat != {m_axis_tdata, m_axis_tlast, m_axis_tuser, m_axis_tdest})) begin
        report("m_axis beat withdrawn or changed before it was taken");
      end
      if (m_axis_tvalid && m_axis_tready) begin
        take_beat();
      end
      held = m_axis_tvalid && !m_axis_tready;
      held_beat = {m_axis_tdata, m_axis_tlast, m_axis_tuser, m_axis_tdest};
    end
    if (ready_toggle) begin
      m_axis_tready <= !m_axis_tready;
    end else begin
      m_axis_tready <= ready_percent >= 100 || $urandom_range(99) < ready_percent;
    end
  end

endmodule

`timescale 1ns / 1ps

module slice_compounder_tb;

  // registers
  localparam logic [11:0] ID           = 12'h000;
  localparam logic [11:0] CTRL         = 12'h004;
  localparam logic [11:0] STATUS       = 12'h008;
  localparam logic [11:0] PLANE_EXP    = 12'h010;
  localparam logic [11:0] GEOM_ADDR    = 12'h020;
  localparam logic [11:0] GEOM_DATA_LO = 12'h024;
  localparam logic [11:0] GEOM_DATA_HI = 12'h028;
  localparam logic [11:0] STARVE_CNT   = 12'h030;

  localparam logic [31:0] ENABLE = 32'h1;
  localparam logic [31:0] COMMIT = 32'h2;
  localparam logic [31:0] TABLE  = 32'h4;

  localparam logic [31:0] BLOCK_LEN     = 32'h1;
  localparam logic [31:0] FRAME_OVERRUN = 32'h2;
  localparam logic [31:0] GEOM_PENDING  = 32'h4;
  localparam logic [31:0] ROW_WINDOW    = 32'h8;

  // test vectors
  localparam int VOL_A = 0;
  localparam int VOL_B = 1;

  localparam int GEO_TILT  = 0;
  localparam int GEO_TILT2 = 1;
  localparam int GEO_FULL  = 2;
  localparam int GEO_ZOOM  = 3;
  localparam int GEO_BAD   = 4;

  localparam int TILT_A  = 0;
  localparam int TILT_B  = 1;
  localparam int TILT2_A = 2;
  localparam int FULL_A  = 3;
  localparam int ZOOM_A  = 4;
  localparam int BAD_A   = 5;
  localparam int SHORT_A = 6;

  localparam int VOLUME_BEATS = 65536;
  localparam int LINES = 1030;

  localparam logic [7:0] EXPONENTS [4] = '{8'h10, 8'h08, 8'h20, 8'h18};
  localparam logic [7:0] STEEP_EXPONENTS [4] = '{8'hFF, 8'h40, 8'h80, 8'hC0};

  // exponents of the next render
  logic [7:0] exponents [4] = EXPONENTS;

  string geometry_name [5] = '{"geo_tilt", "geo_tilt2", "geo_full", "geo_zoom", "geo_bad"};

  logic [63:0] geometry [5 * 256];

  initial begin
    for (int g = 0; g < 5; g++) begin
      $readmemh({"tests/cases/geometry/", geometry_name[g], ".hex"}, geometry, 256 * g, 256 * g + 255);
    end
  end

  // clocks and resets
  real  period_ns = 0.943;
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_rst_n = 1'b1;

  initial begin
    realtime high;
    realtime low;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $rtoi(period_ns * 500.0) / 1000.0;
    low = $rtoi(period_ns * 1000.0 + 0.5) / 1000.0 - high;
    forever begin
      #(low) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  // apb_clk is asynchronous to clk and starts with an odd phase
  initial begin
    #3.3;
    forever begin
      #5 apb_clk = ~apb_clk;
    end
  end

  // ports
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic [1:0]  m_axis_tdest;
  logic        m_axis_tready;
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        source_sync;
  logic        extra_sync = 1'b0;
  logic        frame_sync;
  logic        scan_mode = 1'b0;
  logic [39:0] scan_out;

  assign frame_sync = source_sync | extra_sync;

  slice_compounder dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tready (m_axis_tready),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .frame_sync    (frame_sync),
    .scan_en       (1'b0),
    .scan_mode     (scan_mode),
    .scan_in       (40'h0),
    .scan_out      (scan_out)
  );

  // in scan_mode the resets do not reach the core, so the models ignore them
  stream_source source (
    .clk           (clk),
    .rst_n         (rst_n | scan_mode),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .frame_sync    (source_sync)
  );

  pixel_checker pixels (
    .clk           (clk),
    .rst_n         (rst_n | scan_mode),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tready (m_axis_tready)
  );

  apb_master apb (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n | scan_mode),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // bookkeeping
  string test = "workload";
  int    seed = 1;
  int    errors = 0;
  int    lanes = 2;
  real   limit_us = 600.0;

  function automatic void report(input string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR at %0.3f us: %s", $realtime / 1000.0, text);
    end
  endfunction

  function automatic int all_errors();
    return errors + source.errors + pixels.errors + apb.errors;
  endfunction

  task automatic finish_run();
    $display("ready rule: %0d stalls in %0d volumes, %0d failed, at most %0d beats after the last beat with a slot, the last of them %0d cycles after it",
             stalls, stall_volumes, stalls_failed, stall_most_beats, stall_latest);
    $display("%s: %0d rows compared, %0d mismatches, %0d beats in, %0d beats out, %0d apb accesses, %0.1f us",
             test, pixels.rows_compared, pixels.mismatches, source.taken, pixels.taken, apb.accesses,
             $realtime / 1000.0);
    if (all_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", all_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // register access
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    apb.access(1'b1, address, data, unused, error);
    if (error) begin
      report($sformatf("write of 0x%08x to 0x%03x: apb_pslverr", data, address));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb.access(1'b0, address, 32'h0, data, error);
    if (error) begin
      report($sformatf("read of 0x%03x: apb_pslverr", address));
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== want) begin
      report($sformatf("%s: 0x%03x reads 0x%08x, expected 0x%08x", what, address, data, want));
    end
  endtask

  task automatic check_status(input logic [31:0] required, input logic [31:0] allowed, input string what);
    logic [31:0] data;
    reg_read(STATUS, data);
    if ((data & required) != required || (data & ~(required | allowed)) != 0) begin
      report($sformatf("%s: STATUS 0x%08x, expected 0x%08x", what, data, required));
    end
  endtask

  function automatic logic [31:0] render_status(input int render);
    return pixels.expected[render * LINES + 1024];
  endfunction

  // the resets fall after time 0 so that their edges reach every flop, and
  // outputs are judged only once the resets have acted
  task automatic power_on();
    logic [31:0] id;
    #1;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #10;
    source.armed = 1'b1;
    pixels.armed = 1'b1;
    #10;
    @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b1;
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    repeat (6) @(posedge apb_clk);
    reg_read(ID, id);
    if (id[31:16] != 16'h534C || id[15:4] != 0 || id[3:0] < 1 || id[3:0] > 4) begin
      report($sformatf("ID reads 0x%08x", id));
    end
    lanes = id[3:0] >= 1 && id[3:0] <= 4 ? int'(id[3:0]) : 2;
  endtask

  task automatic load_geometry(input int table_id);
    reg_write(GEOM_ADDR, 32'h0);
    for (int address = 0; address < 256; address++) begin
      reg_write(GEOM_DATA_LO, geometry[256 * table_id + address][31:0]);
      reg_write(GEOM_DATA_HI, geometry[256 * table_id + address][63:32]);
    end
  endtask

  task automatic set_exponents();
    for (int p = 0; p < 4; p++) begin
      reg_write(PLANE_EXP + 12'(4 * p), 32'(exponents[p]));
    end
  endtask

  task automatic configure(input int table_id);
    load_geometry(table_id);
    set_exponents();
    reg_write(CTRL, ENABLE | COMMIT);
  endtask

  task automatic wait_volumes(input int count);
    while (pixels.volumes_done() < count) begin
      @(posedge apb_clk);
    end
  endtask

  task automatic wait_rows(input int volume, input int rows);
    while (pixels.rows_done(volume) < rows) begin
      @(posedge apb_clk);
    end
  endtask

  task automatic wait_plane_rows(input int volume, input int plane, input int rows);
    while (pixels.plane_rows(volume, plane) < rows) begin
      @(posedge apb_clk);
    end
  endtask

  task automatic wait_position(input int volume, input int position);
    while (source.volume < volume || (source.volume == volume && source.position < position)) begin
      @(posedge apb_clk);
    end
  endtask

  function automatic int slice_ns(input int volume);
    real longest;
    longest = 0.0;
    for (int p = 0; p < 4; p++) begin
      if (pixels.last_time[volume][p] - pixels.first_time[volume][p] > longest) begin
        longest = pixels.last_time[volume][p] - pixels.first_time[volume][p];
      end
    end
    return $rtoi(longest + 0.5);
  endfunction

  // the mark of the next volume came while `volume` was still rendering
  task automatic check_mark_in_render(input int volume);
    bit rendering;
    rendering = 0;
    for (int p = 0; p < 4; p++) begin
      if (pixels.last_time[volume][p] > source.sync_time[volume + 1]) begin
        rendering = 1;
      end
    end
    if (!rendering) begin
      report($sformatf("frame_sync came after the last row of volume %0d, so the engines were not rendering", volume));
    end
  endtask

  // COMMIT holds until the mark of `volume` is taken and clears once that
  // volume renders
  task automatic watch_commit(input int volume, input logic [31:0] pending, input logic [31:0] swapped_value);
    logic [31:0] data;
    bit          swapped;
    bit          mark_taken;
    bit          rendering;
    swapped = 0;
    do begin
      rendering = pixels.volume_out(volume);
      reg_read(CTRL, data);
      mark_taken = source.volume >= volume && source.position > 0;
      if (data == pending) begin
        if (swapped || rendering) begin
          report($sformatf("CTRL reads 0x%08x after the tables swapped", data));
        end
      end else if (data == swapped_value) begin
        if (!mark_taken) begin
          report($sformatf("CTRL.COMMIT cleared before the mark of volume %0d", volume));
        end
        swapped = 1;
      end else begin
        report($sformatf("CTRL reads 0x%08x while a commit is pending", data));
      end
      repeat (100) @(posedge apb_clk);
    end while (!rendering && all_errors() == 0);
    if (!swapped) begin
      report($sformatf("CTRL.TABLE did not flip at the mark of volume %0d", volume));
    end
  endtask

  task automatic check_starve_zero();
    for (int p = 0; p < 4; p++) begin
      reg_expect(STARVE_CNT + 12'(4 * p), 32'h0, $sformatf("STARVE_CNT%0d without gaps", p));
    end
  endtask

  // geometry arithmetic of the pixel address, for the expectations that
  // depend on which blocks a row needs
  function automatic longint row_field(input int table_id, input int plane, input int firing, input int row,
                                       input int field);
    int          anchor;
    int          offset;
    logic [63:0] first;
    logic [63:0] second;
    longint      a0;
    longint      a1;
    anchor = row >> 4 < 14 ? row >> 4 : 14;
    offset = row - 16 * anchor;
    first = geometry[256 * table_id + 64 * plane + 16 * firing + anchor];
    second = geometry[256 * table_id + 64 * plane + 16 * firing + anchor + 1];
    a0 = longint'($signed(first[16 * field +: 16]));
    a1 = longint'($signed(second[16 * field +: 16]));
    return 16 * a0 + offset * (a1 - a0);
  endfunction

  function automatic longint range_origin(input int table_id, input int plane, input int firing, input int row,
                                          input int column);
    longint position;
    position = 256 * row_field(table_id, plane, firing, row, 2) + column * row_field(table_id, plane, firing, row, 3);
    return position >>> 18;
  endfunction

  function automatic longint beam_origin(input int table_id, input int plane, input int firing, input int row,
                                         input int column);
    longint position;
    position = 16 * row_field(table_id, plane, firing, row, 0) + column * row_field(table_id, plane, firing, row, 1);
    return position >>> 18;
  endfunction

  function automatic int row_low(input int table_id, input int plane, input int row);
    longint least;
    least = 254;
    for (int f = 0; f < 4; f++) begin
      for (int c = 0; c < 256; c += 255) begin
        longint s;
        s = range_origin(table_id, plane, f, row, c);
        s = s < 0 ? 0 : s > 254 ? 254 : s;
        if (s < least) begin
          least = s;
        end
      end
    end
    return int'(least >> 2);
  endfunction

  function automatic int row_high(input int table_id, input int plane, input int row);
    longint most;
    most = 0;
    for (int f = 0; f < 4; f++) begin
      for (int c = 0; c < 256; c += 255) begin
        longint s;
        s = range_origin(table_id, plane, f, row, c);
        s = s < 0 ? 0 : s > 254 ? 254 : s;
        if (s > most) begin
          most = s;
        end
      end
    end
    return int'((most + 1) >> 2);
  endfunction

  // first row after row 0 whose release passes more than one block: a valid
  // row whose extent starts two or more blocks above the lowest block held,
  // which `held` returns
  function automatic int release_jump(input int table_id, input int plane, output int held);
    int lowest;
    lowest = 0;
    held = 0;
    for (int row = 0; row < 256; row++) begin
      int low;
      int high;
      low = row_low(table_id, plane, row);
      high = row_high(table_id, plane, row);
      if (low >= lowest && high <= low + 3) begin
        if (row > 0 && low >= lowest + 2) begin
          held = lowest;
          return row;
        end
        lowest = low;
      end
    end
    return 256;
  endfunction

  // highest block that the pixel reads, or -1 for a blank pixel
  function automatic int pixel_high(input int table_id, input int plane, input int row, input int column);
    int high;
    high = -1;
    for (int f = 0; f < 4; f++) begin
      longint b;
      longint s;
      b = beam_origin(table_id, plane, f, row, column);
      s = range_origin(table_id, plane, f, row, column);
      if (b >= 0 && b <= 14 && s >= 0 && s <= 254 && int'((s + 1) >> 2) > high) begin
        high = int'((s + 1) >> 2);
      end
    end
    return high;
  endfunction

  // first row of the plane with a pixel that reads block `block` or above
  function automatic int first_row_reading(input int table_id, input int plane, input int block);
    for (int row = 0; row < 256; row++) begin
      for (int c = 0; c < 256; c++) begin
        if (pixel_high(table_id, plane, row, c) >= block) begin
          return row;
        end
      end
    end
    return 256;
  endfunction

  // last row that reads an entry in which two tables differ
  function automatic int last_row_between(input int first, input int second);
    int last;
    last = -1;
    for (int address = 0; address < 256; address++) begin
      if (geometry[256 * first + address] != geometry[256 * second + address]) begin
        int anchor;
        int row;
        anchor = address & 15;
        row = anchor >= 14 ? 255 : 16 * anchor + 15;
        if (row > last) begin
          last = row;
        end
      end
    end
    return last;
  endfunction

  // ready rule at the start of the volume: the window of the engine that
  // owns the first beat without a slot fills at `fill`, its first release
  // needs a row whose extent starts above that of row 0, and rows take at
  // least 1024 / LANES cycles each
  task automatic watch_ready_rule(input int volume, input int render, input int table_id);
    int first;
    int engine;
    int fill;
    int row;
    first = int'(pixels.expected[render * LINES + 1025]);
    engine = (first >> 8) & 3;
    fill = first - 1024 + 256 * engine - (first & 1023) + 255;
    row = 1;
    while (row < 256 && row_low(table_id, engine, row) <= row_low(table_id, engine, 0)) begin
      row++;
    end
    source.rule_volume = volume;
    source.rule_position = first;
    source.rule_fill = fill;
    source.rule_release_cycles = longint'(row * 1024 / lanes);
    source.fill_cycle = -1;
    source.last_slot_cycle = -1;
    source.resume_cycle = -1;
    source.beats_after_last_slot = 0;
    $display("ready rule: position %0d has no slot, engine %0d window full at %0d, release no earlier than row %0d",
             first, engine, fill, row);
  endtask

  task automatic check_ready_rule_ran();
    if (source.last_slot_cycle < 0 || source.resume_cycle < 0) begin
      report("ready rule: the volume never reached the first beat without a slot");
    end else begin
      $display("ready rule: %0d beats taken after position %0d, input resumed after %0d cycles",
               source.beats_after_last_slot, source.rule_position - 1,
               source.resume_cycle - source.last_slot_cycle);
    end
  endtask

  // which engines must stall in mid-row once the samples before `position`
  // are used up, and a gap long enough for every engine to get there
  task automatic plan_starvation(input int table_id, input int position, output int gap, output bit expected [4]);
    int starving;
    gap = 3000;
    starving = 0;
    for (int p = 0; p < 4; p++) begin
      int received;
      int start_row;
      int row;
      int column;
      received = position / 1024 + ((position % 1024) >= 256 * (p + 1) ? 1 : 0);
      start_row = 0;
      while (start_row < 255 && row_low(table_id, p, start_row) < position / 1024 - 4) begin
        start_row++;
      end
      row = start_row;
      column = -1;
      while (row < 256 && column < 0) begin
        for (int c = 0; c < 256; c++) begin
          if (pixel_high(table_id, p, row, c) >= received) begin
            column = c;
            break;
          end
        end
        if (column < 0) begin
          row++;
        end
      end
      expected[p] = row < 256 && column >= lanes;
      starving += int'(expected[p]);
      if ((row - start_row + 2) * 1536 / lanes + 2000 > gap) begin
        gap = (row - start_row + 2) * 1536 / lanes + 2000;
      end
      $display("plane %0d runs out of samples at row %0d column %0d", p, row, column);
    end
    if (starving == 0) begin
      report("no engine is expected to stall in mid-row");
    end
  endtask

  // tests
  task automatic test_registers();
    logic [31:0] data;
    logic        error;
    logic [11:0] unmapped [8] = '{12'h00C, 12'h02C, 12'h040, 12'h044, 12'h0FC, 12'h100, 12'h800, 12'hFFC};

    // reset values
    apb.access(1'b0, ID, 32'h0, data, error);
    if (apb.wait_cycles != 0) begin
      report($sformatf("ID read took %0d wait states", apb.wait_cycles));
    end
    reg_expect(CTRL, 32'h0, "CTRL reset value");
    reg_expect(STATUS, 32'h0, "STATUS reset value");
    for (int p = 0; p < 4; p++) begin
      reg_expect(PLANE_EXP + 12'(4 * p), 32'h10, $sformatf("PLANE_EXP%0d reset value", p));
      reg_expect(STARVE_CNT + 12'(4 * p), 32'h0, $sformatf("STARVE_CNT%0d reset value", p));
    end
    reg_expect(GEOM_ADDR, 32'h0, "GEOM_ADDR reset value");
    reg_expect(GEOM_DATA_LO, 32'h0, "GEOM_DATA_LO reset value");
    reg_expect(GEOM_DATA_HI, 32'h0, "GEOM_DATA_HI reset value");

    // unmapped offsets
    foreach (unmapped[i]) begin
      apb.access(1'b1, unmapped[i], 32'hFFFFFFFF, data, error);
      if (error) begin
        report($sformatf("write to unmapped 0x%03x: apb_pslverr", unmapped[i]));
      end
      apb.access(1'b0, unmapped[i], 32'h0, data, error);
      if (error || data != 0 || apb.wait_cycles != 0) begin
        report($sformatf("read of unmapped 0x%03x: apb_pslverr %0d, data 0x%08x, %0d wait states",
                         unmapped[i], error, data, apb.wait_cycles));
      end
    end
    reg_expect(STATUS, 32'h0, "STATUS after writes to unmapped offsets");
    reg_expect(GEOM_DATA_HI, 32'h0, "GEOM_DATA_HI after writes to unmapped offsets");
    reg_expect(GEOM_ADDR, 32'h0, "GEOM_ADDR after writes to unmapped offsets");

    // read-only registers and fields
    reg_write(ID, 32'h0);
    reg_read(ID, data);
    if (data[31:16] != 16'h534C || int'(data[3:0]) != lanes) begin
      report($sformatf("ID reads 0x%08x after a write", data));
    end
    for (int p = 0; p < 4; p++) begin
      reg_write(STARVE_CNT + 12'(4 * p), 32'hFFFFFFFF);
      reg_expect(STARVE_CNT + 12'(4 * p), 32'h0, $sformatf("STARVE_CNT%0d after a write", p));
    end
    reg_write(CTRL, 32'hFFFFFFFF & ~COMMIT);
    reg_expect(CTRL, ENABLE, "CTRL after writing every bit but COMMIT");
    reg_write(CTRL, 32'h0);
    reg_expect(CTRL, 32'h0, "CTRL after clearing ENABLE");
    reg_write(STATUS, 32'hFFFFFFFF);
    reg_expect(STATUS, 32'h0, "STATUS after writing ones");

    // read-write fields
    for (int p = 0; p < 4; p++) begin
      reg_write(PLANE_EXP + 12'(4 * p), 32'hFFFFFF00 | 32'(8'h5A + 8'(p)));
      reg_expect(PLANE_EXP + 12'(4 * p), 32'(8'h5A + 8'(p)), $sformatf("PLANE_EXP%0d", p));
      reg_write(PLANE_EXP + 12'(4 * p), 32'h000000A5);
      reg_expect(PLANE_EXP + 12'(4 * p), 32'h000000A5, $sformatf("PLANE_EXP%0d", p));
    end
    reg_write(GEOM_DATA_LO, 32'hA5C3_0F96);
    reg_write(GEOM_ADDR, 32'h5A);
    reg_expect(GEOM_ADDR, 32'h5A, "GEOM_ADDR");
    reg_expect(GEOM_DATA_LO, 32'hA5C3_0F96, "GEOM_DATA_LO");
    reg_write(GEOM_DATA_LO, 32'h5A3C_F069);
    reg_expect(GEOM_DATA_LO, 32'h5A3C_F069, "GEOM_DATA_LO");

    // a store increments GEOM_ADDR, which wraps at 256
    reg_write(GEOM_DATA_HI, 32'h9669_C33C);
    reg_expect(GEOM_DATA_HI, 32'h9669_C33C, "GEOM_DATA_HI");
    reg_expect(GEOM_ADDR, 32'h5B, "GEOM_ADDR after a store");
    reg_write(GEOM_ADDR, 32'hFF);
    reg_write(GEOM_DATA_HI, 32'h0000_0001);
    reg_expect(GEOM_ADDR, 32'h00, "GEOM_ADDR after a store at 255");
    reg_write(GEOM_DATA_LO, 32'h0);
    reg_write(GEOM_DATA_HI, 32'h0);
    reg_expect(GEOM_ADDR, 32'h01, "GEOM_ADDR after the next store");
    reg_expect(STATUS, 32'h0, "STATUS after stores without a commit");

    // COMMIT is set by writing 1, cannot be withdrawn, and drops stores
    reg_write(CTRL, COMMIT);
    reg_expect(CTRL, COMMIT, "CTRL after setting COMMIT");
    reg_write(CTRL, 32'h0);
    reg_expect(CTRL, COMMIT, "CTRL after writing 0 to COMMIT");
    reg_write(GEOM_ADDR, 32'h10);
    reg_write(GEOM_DATA_HI, 32'h0);
    reg_expect(GEOM_ADDR, 32'h11, "GEOM_ADDR after a dropped store");
    reg_expect(STATUS, GEOM_PENDING, "STATUS after a store with a commit pending");
    reg_write(STATUS, ~GEOM_PENDING);
    reg_expect(STATUS, GEOM_PENDING, "STATUS after writing 0 to GEOM_PENDING");
    reg_write(STATUS, GEOM_PENDING);
    reg_expect(STATUS, 32'h0, "STATUS after clearing GEOM_PENDING");

    // a mark with ENABLE clear swaps the tables and renders nothing
    source.queue(VOL_B, 2048);
    while (source.started < 1 || source.sending) begin
      @(posedge apb_clk);
    end
    repeat (200) @(posedge apb_clk);
    reg_expect(CTRL, TABLE, "CTRL after a mark with ENABLE clear");
    if (pixels.taken != 0) begin
      report("output from a volume started with ENABLE clear");
    end
  endtask

  // tilt_a, then full_a from geo_full, which is committed in tilt_a with a
  // store dropped while the commit is pending. ENABLE is cleared in full_a,
  // so the next volume is discarded while its mark swaps the tables back.
  task automatic test_workload();
    logic [31:0] dropped;
    int          slice;
    longint      beats;

    configure(GEO_TILT);
    pixels.expect_volume(TILT_A, 256);
    pixels.expect_volume(FULL_A, 256);
    watch_ready_rule(0, TILT_A, GEO_TILT);
    source.queue(VOL_A, VOLUME_BEATS);
    source.queue(VOL_A, VOLUME_BEATS);

    // geo_full into the inactive table once tilt_a is under way
    wait_rows(0, 1);
    reg_expect(CTRL, ENABLE | TABLE, "CTRL in tilt_a");
    load_geometry(GEO_FULL);
    reg_write(CTRL, ENABLE | COMMIT);
    reg_expect(CTRL, ENABLE | COMMIT | TABLE, "CTRL with a commit pending");

    // full_a takes the steep exponents at its mark; tilt_a keeps its own
    exponents = STEEP_EXPONENTS;
    set_exponents();

    // an entry of anchor 1 of plane 0 firing 0 while the commit is pending
    dropped = ~geometry[256 * GEO_FULL + 1][31:0];
    reg_write(GEOM_ADDR, 32'h1);
    reg_write(GEOM_DATA_LO, dropped);
    reg_write(GEOM_DATA_HI, ~geometry[256 * GEO_FULL + 1][63:32]);
    reg_expect(GEOM_ADDR, 32'h2, "GEOM_ADDR after a dropped store");
    reg_expect(GEOM_DATA_LO, dropped, "GEOM_DATA_LO after a dropped store");
    check_status(GEOM_PENDING, render_status(TILT_A), "after a store with a commit pending");
    if (pixels.rows_done(0) == 256) begin
      report("test too slow: tilt_a ended before the commit was checked");
    end
    watch_commit(1, ENABLE | COMMIT | TABLE, ENABLE);

    wait_volumes(1);
    check_ready_rule_ran();
    check_status(GEOM_PENDING | render_status(TILT_A), render_status(FULL_A), "after tilt_a");
    check_starve_zero();
    check_mark_in_render(0);
    $display("FIGURE slice_ns %0d", slice_ns(0));
    $display("FIGURE lanes %0d", lanes);

    // ENABLE cleared and geo_tilt committed again in the middle of full_a
    wait_rows(1, 128);
    reg_write(CTRL, COMMIT);
    reg_expect(CTRL, COMMIT, "CTRL after clearing ENABLE in a volume");
    source.queue(VOL_B, 2048);

    wait_volumes(2);
    slice = slice_ns(1);
    $display("full-width slice %0d ns at %0d lanes, %0d ns at two", slice, lanes, slice * lanes / 2);
    if (slice * lanes / 2 > 124000) begin
      report($sformatf("full-width slice takes %0d ns at two lanes, over 124000 ns", slice * lanes / 2));
    end
    check_status(GEOM_PENDING | render_status(TILT_A) | render_status(FULL_A), 0, "after full_a");

    // the discarded volume swaps the tables and renders nothing
    beats = pixels.taken;
    while (source.started < 3 || source.sending) begin
      @(posedge apb_clk);
    end
    repeat (200) @(posedge apb_clk);
    reg_expect(CTRL, TABLE, "CTRL after a mark with ENABLE clear");
    if (pixels.taken != beats) begin
      report("output from a volume started with ENABLE clear");
    end
  endtask

  // zoom_a over a volume with a wrong s_axis_tlast, a missing one and beats
  // beyond block 63, and then on the same table under back-pressure and gaps
  // in the samples. A core reset cuts the second volume. geo_bad, loaded into
  // table 0 before the reset, renders next in a volume that ends after block
  // 40, with a gap in the samples and an apb reset, and then in a full volume
  // whose samples are held where plane 2 releases a block partly received.
  task automatic test_zoom_resets();
    logic [31:0] data;
    logic        error;
    logic [31:0] exponent0;
    longint      beats_at_release;
    int          bad_rows;
    int          cut_first;
    int          cut_rows;
    int          gap;
    bit          starving [4];
    bit          stalled;
    int          jump;
    int          held_block;
    int          cut_block;
    int          late_block;
    int          target;
    int          position;
    int          rows;
    int          limit;
    int          cycles;

    // geo_bad differs from geo_tilt only in rows that read no block past 40,
    // so the volume cut short follows bad_a up to the last of those rows and
    // short_a after it
    bad_rows = last_row_between(GEO_BAD, GEO_TILT) + 1;
    cut_first = 256;
    cut_rows = 0;
    for (int p = 0; p < 4; p++) begin
      int row;
      row = first_row_reading(GEO_BAD, p, 41);
      cut_first = row < cut_first ? row : cut_first;
      cut_rows = row + 4 > cut_rows ? row + 4 : cut_rows;
    end
    $display("bad_a up to row %0d and short_a after it, first row past block 40 at %0d",
             bad_rows - 1, cut_first);
    if (bad_rows + 8 > cut_first || cut_rows > 256) begin
      report("geo_bad's corrupt rows reach the rows that read a block past 40");
    end
    if ((render_status(BAD_A) & ROW_WINDOW) == 0 || (render_status(SHORT_A) & ROW_WINDOW) == 0) begin
      report("bad_a or short_a is expected without ROW_WINDOW");
    end
    configure(GEO_ZOOM);
    pixels.expect_volume(ZOOM_A, 256);
    pixels.expect_volume(ZOOM_A, 256);
    pixels.expect_split(BAD_A, bad_rows, SHORT_A, 256);
    pixels.expect_volume(BAD_A, 256);
    watch_ready_rule(1, ZOOM_A, GEO_ZOOM);
    source.flip_volume = 0;
    source.flip_position[0] = 5000;
    source.flip_position[1] = 10 * 1024 - 1;
    source.queue(VOL_A, VOLUME_BEATS + 3000);
    source.queue(VOL_A, VOLUME_BEATS);
    pixels.ready_percent = 60;
    source.gap_percent = 10;
    wait_plane_rows(0, 0, 1);
    reg_expect(CTRL, ENABLE | TABLE, "CTRL in the zoomed volume");

    // exponents are taken at the volume start
    for (int p = 0; p < 4; p++) begin
      reg_write(PLANE_EXP + 12'(4 * p), 32'(8'h40 * p));
      reg_expect(PLANE_EXP + 12'(4 * p), 32'(8'h40 * p), $sformatf("PLANE_EXP%0d in a volume", p));
    end

    // geo_bad into table 0, for the volume after the core reset
    load_geometry(GEO_BAD);

    // positions count from the mark, not from s_axis_tlast
    wait_position(0, 11000);
    check_status(BLOCK_LEN, render_status(ZOOM_A), "after a wrong s_axis_tlast");

    // a clear that meets a stream of overrun events leaves the bit set
    wait_position(0, VOLUME_BEATS + 200);
    reg_write(STATUS, FRAME_OVERRUN);
    if (source.position >= VOLUME_BEATS + 2900) begin
      report("test too slow: the overrun beats ended before the clear");
    end
    set_exponents();
    wait_position(0, VOLUME_BEATS + 3000);
    check_status(BLOCK_LEN | FRAME_OVERRUN, render_status(ZOOM_A), "after beats beyond block 63");
    reg_write(STATUS, BLOCK_LEN | FRAME_OVERRUN);
    check_status(0, render_status(ZOOM_A), "after clearing BLOCK_LEN and FRAME_OVERRUN");
    wait_volumes(1);
    check_status(render_status(ZOOM_A), 0, "after the zoomed volume");

    // first rows of the planes whose row 0 lies in the first blocks
    for (int p = 0; p < 4; p++) begin
      if (row_low(GEO_ZOOM, p, 0) < 4) begin
        wait_plane_rows(1, p, 8);
      end
    end
    reg_expect(CTRL, ENABLE | TABLE, "CTRL in the second zoomed volume");
    check_ready_rule_ran();
    pixels.ready_percent = 100;
    source.gap_percent = 0;
    repeat (2) @(posedge apb_clk);

    // core reset while an access to CTRL is in flight
    fork
      begin
        apb.access(1'b0, CTRL, 32'h0, data, error);
        if (!error || data != 0) begin
          report($sformatf("CTRL read in flight at the core reset: apb_pslverr %0d, data 0x%08x", error, data));
        end
      end
      begin
        @(posedge apb_clk);
        @(posedge apb_clk);
        #2;
        rst_n = 1'b0;
        #0.01;
        if (s_axis_tready || m_axis_tvalid) begin
          report("s_axis_tready or m_axis_tvalid high as rst_n falls");
        end
      end
    join

    apb.access(1'b0, CTRL, 32'h0, data, error);
    if (!error || data != 0) begin
      report($sformatf("CTRL read in core reset: apb_pslverr %0d, data 0x%08x", error, data));
    end
    apb.access(1'b1, CTRL, ENABLE | COMMIT, data, error);
    if (!error) begin
      report("CTRL write in core reset: no apb_pslverr");
    end
    apb.access(1'b0, ID, 32'h0, data, error);
    if (error || data[31:16] != 16'h534C) begin
      report($sformatf("ID read in core reset: apb_pslverr %0d, data 0x%08x", error, data));
    end
    repeat (4) @(posedge apb_clk);

    // release: no beat and no frame mark in the first cycles
    pixels.restart(2);
    beats_at_release = pixels.taken;
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    extra_sync = 1'b1;
    @(posedge clk);
    if (!s_axis_tvalid || s_axis_tready) begin
      report($sformatf("first cycle after the core reset: s_axis_tvalid %0d, s_axis_tready %0d",
                       s_axis_tvalid, s_axis_tready));
    end
    #0.2;
    extra_sync = 1'b0;
    @(posedge clk);
    if (s_axis_tready) begin
      report("second cycle after the core reset: s_axis_tready high");
    end
    @(posedge clk);
    for (int cycle = 4; cycle < 24; cycle++) begin
      @(posedge clk);
      if (!s_axis_tready) begin
        report($sformatf("cycle %0d after the core reset: beats not discarded, s_axis_tready low", cycle));
      end
    end

    // a write right after the release either fails or takes effect
    apb.access(1'b1, PLANE_EXP, 32'h33, data, error);
    exponent0 = error ? 32'h10 : 32'h33;
    repeat (4) @(posedge apb_clk);
    reg_expect(CTRL, 32'h0, "CTRL after the core reset");
    reg_expect(STATUS, 32'h0, "STATUS after the core reset");
    reg_expect(PLANE_EXP, exponent0, "PLANE_EXP0 written as the core reset ended");
    for (int p = 1; p < 4; p++) begin
      reg_expect(PLANE_EXP + 12'(4 * p), 32'h10, $sformatf("PLANE_EXP%0d after the core reset", p));
    end
    reg_expect(GEOM_ADDR, 32'h0, "GEOM_ADDR after the core reset");
    reg_expect(GEOM_DATA_LO, 32'h0, "GEOM_DATA_LO after the core reset");
    reg_expect(GEOM_DATA_HI, 32'h0, "GEOM_DATA_HI after the core reset");
    for (int p = 0; p < 4; p++) begin
      reg_expect(STARVE_CNT + 12'(4 * p), 32'h0, $sformatf("STARVE_CNT%0d after the core reset", p));
    end
    if (pixels.taken != beats_at_release) begin
      report("output after the core reset without a volume");
    end

    // the tables keep their contents and table 0 is active again, so
    // geo_bad renders without a commit
    plan_starvation(GEO_BAD, 20000, gap, starving);
    source.hold_volume = 2;
    source.hold_position = 20000;
    source.hold_cycles = gap;
    $display("s_axis_tvalid low for up to %0d cycles before position 20000", gap);
    watch_ready_rule(2, BAD_A, GEO_BAD);
    set_exponents();
    reg_write(CTRL, ENABLE);
    source.stop_request = 1'b1;
    source.queue(VOL_A, 41 * 1024);
    source.queue(VOL_A, VOLUME_BEATS);
    wait_rows(2, 1);
    reg_expect(CTRL, ENABLE, "CTRL in the volume after the core reset");

    // the gap ends early once every engine expected to stall has counted
    wait_position(2, 20000);
    do begin
      stalled = 1;
      for (int p = 0; p < 4; p++) begin
        if (starving[p]) begin
          reg_read(STARVE_CNT + 12'(4 * p), data);
          stalled &= data != 0;
        end
      end
    end while (!stalled && source.gap_left > 0);
    $display("s_axis_tvalid low for %0d cycles", gap - source.gap_left);
    source.gap_left = 0;

    // apb reset after the gap, with a write in flight, and back-pressure
    // over the rows outside the window
    wait_position(2, 30000);
    pixels.ready_percent = 60;
    fork
      apb.access(1'b1, GEOM_DATA_LO, 32'h12345678, data, error);
      begin
        @(posedge apb_clk);
        @(posedge apb_clk);
        #2;
        apb_rst_n = 1'b0;
        #0.01;
        if (apb_pready) begin
          report("apb_pready high as apb_rst_n falls");
        end
      end
    join
    for (int cycle = 0; cycle < 20; cycle++) begin
      @(negedge apb_clk);
      if (apb_pready) begin
        report("apb_pready high during the apb reset");
      end
    end
    @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b1;
    apb.start_now();
    apb.access(1'b0, PLANE_EXP + 12'h4, 32'h0, data, error);
    if (error || data != 32'(EXPONENTS[1])) begin
      report($sformatf("PLANE_EXP1 read in the first cycle after the apb reset: apb_pslverr %0d, data 0x%08x",
                       error, data));
    end
    reg_read(GEOM_DATA_LO, data);
    if (data != 32'h0 && data != 32'h12345678) begin
      report($sformatf("write cut by the apb reset left GEOM_DATA_LO at 0x%08x", data));
    end
    reg_expect(CTRL, ENABLE, "CTRL after the apb reset");

    // ROW_WINDOW from the rows outside the window, and again from the rows
    // that read a missing block
    wait_rows(2, bad_rows);
    check_ready_rule_ran();
    check_status(render_status(BAD_A), 0, $sformatf("after %0d rows of bad_a", bad_rows));
    reg_write(STATUS, ROW_WINDOW);
    for (int p = 0; p < 4; p++) begin
      if (pixels.plane_rows(2, p) + 4 > cut_first) begin
        report("test too slow: rows that read a missing block came before ROW_WINDOW was cleared");
      end
    end
    wait_rows(2, cut_rows);
    check_status(render_status(SHORT_A), 0, $sformatf("after %0d rows of the volume cut short", cut_rows));

    // the block count restarts at the mark after the volume cut short
    wait_volumes(3);
    reg_write(STATUS, ROW_WINDOW);
    wait_rows(3, 4);
    check_status(0, 0, "in the volume after the one cut short");
    reg_expect(CTRL, ENABLE, "CTRL in the volume after the one cut short");
    for (int p = 0; p < 4; p++) begin
      reg_read(STARVE_CNT + 12'(4 * p), data);
      $display("STARVE_CNT%0d %0d", p, data);
      if (starving[p] && data == 0) begin
        report($sformatf("STARVE_CNT%0d is 0 after engine %0d stalled in mid-row", p, p));
      end
    end

    // In geo_bad, plane 2's first valid row after the rows outside the window
    // releases every block below its extent at once, and the top then sends
    // the released blocks, which the engine drops. With the samples held
    // after the first three groups of engine 2's part of the highest block
    // held before that row, the release comes while that block is partly
    // received, and the rest of it is dropped. Each later block of the engine
    // then has its last group in another entry of the eight-group write
    // buffer (entry 2 instead of entry 7), from which its count is taken. Held
    // again after engine 2's part of an odd block above the release, the
    // engine must render every row that reads no later block (doc/plan.rst,
    // Blocks and slots: a pixel stalls only while it reads a block that has
    // not been received, and a dropped block counts as received). Plane 2
    // must also render every row before the release while the block is cut,
    // and both holds must have stopped the stream where they were set.
    // the holds below make the run about 80 us longer
    limit_us = 600.0;
    pixels.ready_percent = 100;
    jump = release_jump(GEO_BAD, 2, held_block);
    cut_block = held_block + 3;
    late_block = (row_low(GEO_BAD, 2, jump) + 3) | 1;
    target = first_row_reading(GEO_BAD, 2, late_block + 1);
    if (jump == 256 || row_low(GEO_BAD, 2, jump) <= cut_block || first_row_reading(GEO_BAD, 2, late_block) >= target) begin
      report("geo_bad's plane 2 has no release past a block that may still arrive");
    end
    position = 1024 * cut_block + 256 * 2 + 12;
    $display("plane 2 releases blocks %0d to %0d at row %0d; samples held at position %0d and after block %0d",
             held_block, row_low(GEO_BAD, 2, jump) - 1, jump, position, late_block);
    source.hold_volume = 3;
    source.hold_position = position;
    source.hold_cycles = 1000000;
    wait_position(3, position);
    if (source.hold_volume != -1 || source.gap_left == 0) begin
      report($sformatf("samples not held at position %0d: the stream was past it", position));
    end
    rows = pixels.plane_rows(3, 2);
    if (rows + 2 > jump) begin
      report($sformatf("test too slow: plane 2 had sent %0d rows when block %0d was cut", rows, cut_block));
    end
    limit = (jump - rows + 2) * 1536 / lanes + 2000;
    cycles = 0;
    while (pixels.plane_rows(3, 2) < jump && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (pixels.plane_rows(3, 2) < jump) begin
      report($sformatf("plane 2 sent %0d rows in %0d cycles with block %0d cut, %0d expected",
                       pixels.plane_rows(3, 2), cycles, cut_block, jump));
    end
    repeat (100) @(posedge clk);
    source.hold_volume = 3;
    source.hold_position = 1024 * late_block + 768;
    source.gap_left = 0;

    wait_position(3, 1024 * late_block + 768);
    if (source.hold_volume != -1 || source.gap_left == 0) begin
      report($sformatf("samples not held after block %0d", late_block));
    end
    rows = pixels.plane_rows(3, 2);
    limit = (target - rows + 2) * 1536 / lanes + 2000;
    cycles = 0;
    while (pixels.plane_rows(3, 2) < target && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    $display("plane 2 sent rows %0d to %0d in %0d cycles with the samples held after block %0d",
             rows, pixels.plane_rows(3, 2) - 1, cycles, late_block);
    if (pixels.plane_rows(3, 2) < target) begin
      report($sformatf("plane 2 sent %0d rows with every block up to %0d received, %0d expected",
                       pixels.plane_rows(3, 2), late_block, target));
    end
    source.gap_left = 0;
    wait_plane_rows(3, 2, target + 2);
  endtask

  // tilt_b with the output held until every engine has stalled and then
  // taken in every other cycle, so that the first beat of a slice passes the
  // skid register. Resets of both domains in scan_mode leave the volume
  // rendering. A core reset of one cycle while engines starve in mid-row
  // ends it, and after a commit the first rows of tilt_a follow from the
  // table that the reset kept.
  task automatic test_stall_resets();
    logic [31:0] data;
    logic        error;
    longint      beats_at_reset;
    int          gap;
    int          position;
    int          cycles;
    bit          starving [4];

    exponents = STEEP_EXPONENTS;
    configure(GEO_TILT);
    pixels.expect_volume(TILT_B, 256);
    pixels.expect_volume(TILT_A, 256);
    watch_ready_rule(0, TILT_B, GEO_TILT);

    // a gap of one cycle three beats before the window fills
    source.hold_volume = 0;
    source.hold_position = source.rule_position - 3;
    source.hold_cycles = 1;
    pixels.ready_percent = 0;
    source.queue(VOL_B, VOLUME_BEATS);

    // the engines stall on full row buffers a few rows into the volume
    wait_position(0, 4000);
    #8000;
    pixels.ready_toggle = 1'b1;
    wait_rows(0, 2);
    pixels.ready_toggle = 1'b0;
    pixels.ready_percent = 100;

    // scan_mode holds every reset synchronizer inactive
    wait_rows(0, 8);
    check_ready_rule_ran();
    scan_mode = 1'b1;
    repeat (4) @(posedge clk);
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (!(s_axis_tready && m_axis_tvalid) && cycles < 20000);
    if (cycles == 20000) begin
      report("no cycle with s_axis_tready and m_axis_tvalid both high for the reset in scan_mode");
    end
    fork
      begin
        apb.access(1'b0, PLANE_EXP + 12'h8, 32'h0, data, error);
        if (error || data != 32'(STEEP_EXPONENTS[2])) begin
          report($sformatf("PLANE_EXP2 read with rst_n low in scan_mode: apb_pslverr %0d, data 0x%08x", error, data));
        end
      end
      begin
        rst_n = 1'b0;
        #0.01;
        if (!s_axis_tready || !m_axis_tvalid) begin
          report("s_axis_tready or m_axis_tvalid fell with rst_n in scan_mode");
        end
      end
    join
    @(posedge apb_clk);
    #1;
    rst_n = 1'b1;
    @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b0;
    apb.access(1'b0, PLANE_EXP + 12'hC, 32'h0, data, error);
    if (error || data != 32'(STEEP_EXPONENTS[3])) begin
      report($sformatf("PLANE_EXP3 read with apb_rst_n low in scan_mode: apb_pslverr %0d, data 0x%08x", error, data));
    end
    @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);
    scan_mode = 1'b0;
    reg_expect(CTRL, ENABLE | TABLE, "CTRL after the resets in scan_mode");

    // a gap in the samples inside engine 3's part of a block, so that engine
    // 3 starves in mid-row some rows before the others run out. The one-cycle
    // core reset comes as soon as it does, while the others still render.
    position = (source.position / 1024 + 4) * 1024 + 896;
    plan_starvation(GEO_TILT, position, gap, starving);
    if (!starving[3]) begin
      report("engine 3 is not expected to starve in mid-row");
    end
    source.hold_volume = 0;
    source.hold_position = position;
    source.hold_cycles = gap;
    wait_position(0, position);
    do begin
      reg_read(STARVE_CNT + 12'hC, data);
    end while (data == 0 && source.gap_left > 0);
    if (data == 0) begin
      report("engine 3 did not starve in mid-row before the core reset");
    end
    @(posedge clk);
    #0.2;
    pixels.restart(1);
    beats_at_reset = pixels.taken;
    rst_n = 1'b0;
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    source.stop_request = 1'b1;
    source.gap_left = 0;

    // the counts restart from 0 and nothing is rendered without a volume
    repeat (20) @(posedge apb_clk);
    for (int p = 0; p < 4; p++) begin
      reg_expect(STARVE_CNT + 12'(4 * p), 32'h0, $sformatf("STARVE_CNT%0d after a core reset in mid-row", p));
    end
    reg_expect(CTRL, 32'h0, "CTRL after the one-cycle core reset");
    repeat (200) @(posedge apb_clk);
    if (pixels.taken != beats_at_reset) begin
      report("output after the one-cycle core reset without a volume");
    end

    exponents = EXPONENTS;
    set_exponents();
    reg_write(CTRL, ENABLE | COMMIT);
    source.queue(VOL_A, VOLUME_BEATS);
    wait_rows(1, 8);
    reg_expect(CTRL, ENABLE | TABLE, "CTRL in the volume after the one-cycle core reset");
    check_status(0, 0, "in the volume after the one-cycle core reset");
  endtask

  function automatic string held_text(input real start, input int cycles);
    return $sformatf("held across apb_rst_n from %0.1f cycles for %0d cycles", start, cycles);
  endfunction

  // An access that the master holds while apb_rst_n falls `start` apb_clk
  // cycles after the edge that samples its setup phase and stays low for
  // `cycles` cycles. The slave must answer it after the release, once.
  task automatic held_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                             input real start, input int cycles, output logic [31:0] read_data,
                             output logic error);

    // two idle cycles first: the acknowledge of the access before must have
    // fallen, or the request rises only cycles after the setup edge
    repeat (2) @(posedge apb_clk);
    apb.hold_in_reset = 1'b1;
    fork
      apb.access(write, address, data, read_data, error);
      begin
        wait (apb_psel && !apb_penable);
        @(posedge apb_clk);
        #(start * 10.0);
        apb_rst_n = 1'b0;
        #(cycles * 10.0);
        apb_rst_n = 1'b1;
      end
      begin
        wait (!apb_rst_n);
        while (!apb_rst_n) begin
          @(negedge apb_clk);
          if (!apb_rst_n && apb_pready) begin
            report($sformatf("access to 0x%03x %s: apb_pready high in the reset", address,
                             held_text(start, cycles)));
          end
        end
      end
    join
    apb.hold_in_reset = 1'b0;
  endtask

  // GEOM_DATA_HI writes, core register reads and STATUS clears that the
  // master holds across an apb reset at each start point and length. The
  // held writes store the entries of geo_tilt again, and tilt_a from that
  // table then shows whether the entry after each one was stored a second
  // time. The clears meet a BLOCK_LEN event one apb_clk cycle after their
  // setup edge, which a second clear after the release would lose. A core
  // reset ends the run.
  real held_starts [6] = '{0.3, 0.7, 1.2, 1.8, 2.4, 3.0};
  int  held_lengths [5] = '{2, 3, 4, 5, 6};

  task automatic test_held_resets();
    logic [31:0] data;
    logic        error;
    string       held;
    int          address;
    int          last_address;
    int          anchor_row;
    int          rows;
    int          errors_before;
    int          writes;
    int          writes_failed;
    int          reads;
    int          reads_failed;
    int          clears;
    int          clears_failed;
    int          flip;
    int          count;
    realtime     setup_edge;
    realtime     flipped;

    writes = 0;
    writes_failed = 0;
    reads = 0;
    reads_failed = 0;
    clears = 0;
    clears_failed = 0;
    rows = 0;
    load_geometry(GEO_TILT);

    // entry 149 first, then anchors 5 and 3 of the other planes and
    // firings, so that no entry after a held one is written again
    foreach (held_starts[i]) begin
      foreach (held_lengths[j]) begin
        address = 16 * ((9 + writes) % 16) + (writes < 16 ? 5 : 3);
        held = held_text(held_starts[i], held_lengths[j]);
        if (geometry[256 * GEO_TILT + address] == geometry[256 * GEO_TILT + address + 1]) begin
          report($sformatf("geo_tilt entries %0d and %0d are equal, so a second store is not seen", address,
                           address + 1));
        end
        errors_before = all_errors();
        reg_write(GEOM_ADDR, 32'(address));
        reg_write(GEOM_DATA_LO, geometry[256 * GEO_TILT + address][31:0]);
        held_access(1'b1, GEOM_DATA_HI, geometry[256 * GEO_TILT + address][63:32], held_starts[i],
                    held_lengths[j], data, error);
        if (error) begin
          report($sformatf("GEOM_DATA_HI write to entry %0d %s: apb_pslverr", address, held));
        end
        reg_expect(GEOM_ADDR, 32'(address + 1), $sformatf("GEOM_ADDR after a GEOM_DATA_HI write to entry %0d %s",
                                                         address, held));
        writes++;
        writes_failed += int'(all_errors() != errors_before);
        anchor_row = 16 * ((address + 1) % 16);
        rows = anchor_row + 1 > rows ? anchor_row + 1 : rows;
        last_address = address;
      end
    end

    // a held read returns the value that the core sampled
    foreach (held_starts[i]) begin
      held = held_text(held_starts[i], held_lengths[i % 5]);
      errors_before = all_errors();
      held_access(1'b0, GEOM_DATA_LO, 32'h0, held_starts[i], held_lengths[i % 5], data, error);
      if (error || data != geometry[256 * GEO_TILT + last_address][31:0]) begin
        report($sformatf("GEOM_DATA_LO read %s: apb_pslverr %0d, data 0x%08x, expected 0x%08x", held, error, data,
                         geometry[256 * GEO_TILT + last_address][31:0]));
      end
      reads++;
      reads_failed += int'(all_errors() != errors_before);
    end

    // a volume with ENABLE clear is discarded with s_axis_tready high, so a
    // beat is taken in every cycle and a flipped s_axis_tlast sets BLOCK_LEN
    // at a known time
    source.flip_volume = 0;
    source.queue(VOL_A, VOLUME_BEATS);
    wait_position(0, 1000);
    foreach (held_starts[i]) begin
      foreach (held_lengths[j]) begin
        held = held_text(held_starts[i], held_lengths[j]);
        errors_before = all_errors();
        fork
          held_access(1'b1, STATUS, BLOCK_LEN, held_starts[i], held_lengths[j], data, error);
          begin
            wait (apb_psel && !apb_penable);
            @(posedge apb_clk);
            setup_edge = $realtime;
            flip = source.position + 8;
            source.flip_position[0] = flip;
            wait (source.position > flip);
            flipped = $realtime;
          end
        join
        source.flip_position[0] = -1;

        // the clear reaches STATUS about four clk cycles after the setup
        // edge, and a second one would follow the release
        if (flipped < setup_edge + 6.0 || flipped > setup_edge + 10.0 * (held_starts[i] + held_lengths[j])) begin
          report($sformatf("STATUS clear %s: the beat with s_axis_tlast flipped was taken %0.1f ns after the setup edge",
                           held, flipped - setup_edge));
        end
        if (error) begin
          report($sformatf("STATUS clear %s: apb_pslverr", held));
        end
        check_status(BLOCK_LEN, 0, $sformatf("after a STATUS clear %s, with BLOCK_LEN set in the reset", held));
        reg_write(STATUS, BLOCK_LEN);
        clears++;
        clears_failed += int'(all_errors() != errors_before);
      end
    end
    source.stop_request = 1'b1;
    source.flip_volume = -1;
    check_status(0, 0, "after the held STATUS clears");
    $display("held accesses: %0d GEOM_DATA_HI writes, %0d failed; %0d reads, %0d failed; %0d STATUS clears, %0d failed",
             writes, writes_failed, reads, reads_failed, clears, clears_failed);

    // tilt_a up to the anchor row of the highest entry after a held write
    set_exponents();
    reg_write(CTRL, ENABLE | COMMIT);
    pixels.expect_volume(TILT_A, rows);
    source.queue(VOL_A, VOLUME_BEATS);
    wait_rows(0, rows);
    reg_expect(CTRL, ENABLE | TABLE, "CTRL in tilt_a after the held writes");
    check_status(0, render_status(TILT_A), $sformatf("after %0d rows of tilt_a", rows));

    // A read right behind another one waits for the acknowledge of the
    // first to fall before it raises its request. A core reset in that wait
    // must fail it like any access in flight.
    count = apb.accesses;
    fork
      begin
        reg_read(PLANE_EXP, data);
        apb.access(1'b0, CTRL, 32'h0, data, error);
        if (!error || data != 0) begin
          report($sformatf("CTRL read right behind another one as rst_n falls: apb_pslverr %0d, data 0x%08x", error,
                           data));
        end
      end
      begin
        wait (apb.accesses == count + 1);
        @(posedge apb_clk);
        #3;
        pixels.restart(1);
        rst_n = 1'b0;
      end
    join
    repeat (4) @(posedge apb_clk);
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;
  endtask

  // An access that the master holds while apb_rst_n falls `start` apb_clk
  // cycles after the edge that samples its setup phase. rst_n falls
  // `core_delay` apb_clk cycles after apb_rst_n, stays low for `core_cycles`
  // clk cycles, and apb_rst_n rises `apb_after` apb_clk cycles after rst_n.
  // rst_n rises before apb_rst_n here, so by Clocks and resets the access
  // started again at the APB release is carried out once.
  task automatic held_core_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                                  input real start, input real core_delay, input int core_cycles,
                                  input real apb_after, output logic [31:0] read_data, output logic error);
    repeat (2) @(posedge apb_clk);
    apb.hold_in_reset = 1'b1;
    fork
      apb.access(write, address, data, read_data, error);
      begin
        wait (apb_psel && !apb_penable);
        @(posedge apb_clk);
        #(start * 10.0);
        if (apb_pready) begin
          report($sformatf("access to 0x%03x answered before apb_rst_n fell", address));
        end
        apb_rst_n = 1'b0;
        #(core_delay * 10.0);
        rst_n = 1'b0;
        repeat (core_cycles) @(posedge clk);
        #0.2;
        rst_n = 1'b1;
        #(apb_after * 10.0);
        apb_rst_n = 1'b1;
      end
    join
    apb.hold_in_reset = 1'b0;
  endtask

  // GEOM_DATA_HI and STATUS writes and CTRL and GEOM_ADDR reads held across
  // an APB reset inside which the core reset falls and rises, at random
  // placements of both resets. Every access must be answered, with
  // apb_pslverr low, and act once on the registers as the core reset left
  // them: GEOM_ADDR is 0 after the core reset, so a GEOM_DATA_HI write
  // carried out once leaves it at 1, and a read returns the reset value.
  task automatic test_held_core_resets();
    logic [31:0] data;
    logic        error;
    logic        write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [31:0] want;
    string       name;
    string       held;
    real         start;
    real         core_delay;
    int          core_cycles;
    real         apb_after;
    int          accesses;
    int          failed;
    int          errors_before;

    accesses = 0;
    failed = 0;
    for (int k = 0; k < 16; k++) begin
      start = 0.1 + 1.4 * real'($urandom_range(1000)) / 1000.0;
      core_delay = 3.0 * real'($urandom_range(999)) / 1000.0;
      core_cycles = int'($urandom_range(30, 2));
      apb_after = 4.0 + 5.0 * real'($urandom_range(1000)) / 1000.0;
      held = $sformatf("with apb_rst_n falling %0.2f cycles after the setup edge, rst_n %0.2f cycles later for %0d clk cycles, apb_rst_n rising %0.2f cycles after rst_n",
                       start, core_delay, core_cycles, apb_after);
      errors_before = all_errors();

      // registers away from their reset values, so that a core reset that
      // the access does not see shows
      reg_write(GEOM_ADDR, 32'h55);
      reg_write(GEOM_DATA_LO, 32'h0123_4567);
      reg_write(CTRL, ENABLE);
      case (k % 4)
        0: begin
          name = "GEOM_DATA_HI write";
          write = 1'b1;
          address = GEOM_DATA_HI;
          wdata = 32'h89AB_CDEF;
          want = 32'h0;
        end
        1: begin
          name = "STATUS write";
          write = 1'b1;
          address = STATUS;
          wdata = 32'hF;
          want = 32'h0;
        end
        2: begin
          name = "CTRL read";
          write = 1'b0;
          address = CTRL;
          wdata = 32'h0;
          want = 32'h0;
        end
        default: begin
          name = "GEOM_ADDR read";
          write = 1'b0;
          address = GEOM_ADDR;
          wdata = 32'h0;
          want = 32'h0;
        end
      endcase
      held_core_access(write, address, wdata, start, core_delay, core_cycles, apb_after, data, error);
      if (apb.aborted) begin
        // not answered in 1000 cycles (apb_master reports it): an APB reset
        // with apb_psel low returns the slave to idle for the next placement
        report($sformatf("%s %s: not answered", name, held));
        apb_rst_n = 1'b0;
        repeat (2) @(posedge apb_clk);
        #1;
        apb_rst_n = 1'b1;
        repeat (4) @(posedge apb_clk);
      end else begin
        if (error || data != want) begin
          report($sformatf("%s %s: apb_pslverr %0d, data 0x%08x, expected 0 and 0x%08x", name, held, error, data,
                           want));
        end
        reg_expect(GEOM_ADDR, k % 4 == 0 ? 32'h1 : 32'h0, $sformatf("GEOM_ADDR after a %s %s", name, held));
        reg_expect(CTRL, 32'h0, $sformatf("CTRL after a %s %s", name, held));
        if (k % 4 == 0) begin
          reg_expect(GEOM_DATA_HI, wdata, $sformatf("GEOM_DATA_HI after a %s %s", name, held));
          reg_expect(GEOM_DATA_LO, 32'h0, $sformatf("GEOM_DATA_LO after a %s %s", name, held));
        end
      end
      accesses++;
      failed += int'(all_errors() != errors_before);
    end
    $display("held core resets: %0d accesses, %0d failed", accesses, failed);
  endtask

  // Power-on with an access that the master drives from before the first
  // apb_clk edge and holds until apb_pready, while both resets are low. The
  // core reset rises first, the APB reset 6 to 10 apb_clk cycles later. The
  // setup phase is sampled during the reset, so the access is carried out
  // once after the release, and no other register leaves its reset value.
  // This shows only when the slave's flops start at 1 or at random values,
  // as in gate simulation or with tb/run_bench.sh's BENCH_XINIT.
  task automatic test_power_on_held();
    string       kind;
    logic        write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [31:0] data;
    logic [31:0] want [16];
    logic        error;
    int          clk_cycles;
    int          apb_cycles;
    int          waits;

    kind = "geom_addr";
    void'($value$plusargs("access=%s", kind));
    case (kind)
      "geom_addr": begin
        write = 1'b1;
        address = GEOM_ADDR;
        wdata = 32'h77;
      end
      "plane_exp0": begin
        write = 1'b1;
        address = PLANE_EXP;
        wdata = 32'h5A;
      end
      "ctrl": begin
        write = 1'b0;
        address = CTRL;
        wdata = 32'h0;
      end
      default: begin
        report($sformatf("unknown access %s", kind));
        write = 1'b0;
        address = ID;
        wdata = 32'h0;
      end
    endcase
    clk_cycles = int'($urandom_range(8, 3));
    apb_cycles = int'($urandom_range(10, 6));

    // the resets and the setup phase at 1 ns, before apb_clk's first edge
    #1;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    apb.hold_in_reset = 1'b1;
    apb.start_now();
    fork
      apb.access(write, address, wdata, data, error);
      begin
        #10;
        source.armed = 1'b1;
        pixels.armed = 1'b1;
        repeat (clk_cycles) @(posedge clk);
        #0.2;
        rst_n = 1'b1;
        repeat (apb_cycles) @(posedge apb_clk);
        #1;
        apb_rst_n = 1'b1;
      end
      begin
        while (!apb_rst_n || !rst_n) begin
          @(negedge apb_clk);
          if (!apb_rst_n && apb_pready) begin
            report("apb_pready high in the APB reset");
          end
        end
      end
    join
    waits = apb.wait_cycles;
    apb.hold_in_reset = 1'b0;
    $display("power-on access %s: %0d wait states, apb_pslverr %0d, data 0x%08x", kind, waits, error, data);

    // reset values, and the written one
    foreach (want[i]) begin
      want[i] = 32'h0;
    end
    for (int p = 0; p < 4; p++) begin
      want[4 + p] = 32'h10;
    end
    if (write) begin
      want[address[5:2]] = wdata;
    end
    if (error || (!write && data != want[address[5:2]])) begin
      report($sformatf("power-on access %s: apb_pslverr %0d, data 0x%08x, expected 0 and 0x%08x", kind, error, data,
                       write ? 32'h0 : want[address[5:2]]));
    end
    for (int i = 1; i < 16; i++) begin
      if (i == 3 || i == 11) begin
        continue;
      end
      reg_expect(12'(4 * i), want[i], $sformatf("register 0x%03x after the power-on access %s", 4 * i, kind));
    end
  endtask

  // ready rule at every stall. A slot holds a whole block of one engine, so
  // the first beat without a slot starts one engine's 256 beats of a block
  // (a position that is a multiple of 256), or follows a marked beat, which
  // waits in the input. Each stall, a cycle with s_axis_tvalid high and
  // s_axis_tready low, is judged from the last such boundary at or below the
  // waiting beat: every beat taken after the boundary must have been taken
  // fewer than READY_WINDOW cycles after the beat before it, the last beat
  // with a slot. Position and volume are counted at the port from
  // frame_sync, as the input counts them.
  // Ready may toggle while valid is low, and a registered ready cannot see
  // valid rise in the same cycle, so a stall that starts as valid rises is
  // judged only if it lasts into a second cycle.
  localparam int READY_WINDOW = 4;

  longint stall_cycle = 0;
  longint stall_take [4096];
  bit     stall_open = 1'b0;
  bit     stall_mark_pending = 1'b0;
  bit     stall_sync_prev = 1'b0;
  int     stall_position = 0;
  int     stall_since_reset = 0;
  int     stall_waiting = -1;
  int     stall_previous = -1;
  bit     stall_after_take = 1'b0;
  int     stall_volumes = 0;
  int     stalls = 0;
  int     stalls_failed = 0;
  int     stall_most_beats = 0;
  longint stall_latest = 0;

  function automatic void judge_stall(input int waiting);
    int     boundary;
    longint late;
    stalls++;
    if (stall_mark_pending) begin
      return;
    end
    if (!stall_open) begin
      stalls_failed++;
      report("ready rule: s_axis_tready low with no volume active, when every beat has a slot");
      return;
    end
    if (waiting == 1) begin
      return;
    end
    if (waiting >= VOLUME_BEATS) begin
      stalls_failed++;
      report($sformatf("ready rule: s_axis_tready low at position %0d of volume %0d, beyond block 63, where every beat has a slot",
                       waiting, stall_volumes - 1));
      return;
    end

    // blocks 0 to 3 have slots once the marked beat has left
    boundary = waiting < 4096 ? 1 : waiting & ~255;
    if (waiting == boundary) begin
      return;
    end
    late = stall_take[(waiting - 1) % 4096] - stall_take[(boundary - 1) % 4096];
    if (waiting - boundary > stall_most_beats) begin
      stall_most_beats = waiting - boundary;
    end
    if (late > stall_latest) begin
      stall_latest = late;
    end
    if (late >= longint'(READY_WINDOW)) begin
      stalls_failed++;
      report($sformatf("ready rule: stall at position %0d of volume %0d, positions %0d to %0d taken up to %0d cycles after position %0d, the last beat with a slot",
                       waiting, stall_volumes - 1, boundary, waiting - 1, late, boundary - 1));
    end
  endfunction

  always @(posedge clk) begin
    stall_cycle++;
    if (!(rst_n | scan_mode)) begin
      stall_open = 1'b0;
      stall_mark_pending = 1'b0;
      stall_sync_prev = 1'b0;
      stall_since_reset = 0;
      stall_waiting = -1;
      stall_previous = -1;
      stall_after_take = 1'b0;
    end else begin
      if (stall_since_reset < 4) begin
        stall_since_reset++;
      end

      // a beat taken in the cycle of frame_sync belongs to the old volume
      if (s_axis_tvalid && s_axis_tready) begin
        if (stall_mark_pending) begin
          stall_mark_pending = 1'b0;
          stall_open = 1'b1;
          stall_position = 0;
          stall_volumes++;
        end else begin
          stall_position++;
        end
        stall_take[stall_position % 4096] = stall_cycle;
        stall_waiting = -1;
        stall_previous = -1;
        stall_after_take = 1'b1;
      end else if (s_axis_tvalid && !s_axis_tready && stall_since_reset >= 4) begin
        int waiting;
        waiting = stall_mark_pending ? 0 : stall_position + 1;
        if (waiting != stall_waiting && (stall_after_take || waiting == stall_previous)) begin
          judge_stall(waiting);
          stall_waiting = waiting;
        end
        stall_previous = waiting;
        stall_after_take = 1'b0;
      end else begin
        stall_previous = -1;
        stall_after_take = 1'b0;
      end

      // frame_sync is ignored in the first two cycles after the core reset
      if (frame_sync && !stall_sync_prev && stall_since_reset > 2) begin
        stall_mark_pending = 1'b1;
      end
      stall_sync_prev = frame_sync;
    end
  end

  // watchdog: a run that stops making progress fails
  initial begin
    longint progress;
    longint last;
    last = -1;
    forever begin
      #(100000);
      progress = source.taken + pixels.taken + apb.accesses;
      if (progress == last) begin
        report("watchdog: no beat or register access in 100 us");
        finish_run();
      end
      last = progress;
      if ($realtime > limit_us * 1000.0) begin
        report($sformatf("watchdog: run longer than %0.0f us", limit_us));
        finish_run();
      end
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (test != "power_on_held") begin
      power_on();
    end
    case (test)
      "workload": begin
        limit_us = 450.0;
        test_workload();
      end
      "zoom_resets": begin
        limit_us = 500.0;
        test_zoom_resets();
      end
      "registers": begin
        limit_us = 50.0;
        test_registers();
      end
      "stall_resets": begin
        limit_us = 250.0;
        test_stall_resets();
      end
      "held_resets": begin
        limit_us = 250.0;
        test_held_resets();
      end
      "held_core_resets": begin
        limit_us = 250.0;
        test_held_core_resets();
      end
      "power_on_held": begin
        limit_us = 20.0;
        test_power_on_held();
      end
      default: report($sformatf("unknown test %s", test));
    endcase
    repeat (10) @(posedge apb_clk);
    finish_run();
  end

endmodule

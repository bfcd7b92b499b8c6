--- a/tb/pixel_checker.sv
+++ b/tb/pixel_checker.sv
@@ -34,6 +34,32 @@
     end
   end
 
+  // weight floor probes of revision B1: single pixels of one volume of
+  // tilt_a, each {class, plane, row, column, 0x00, B1 value, A0 value}
+  localparam int PROBES = 12;
+
+  logic [63:0] probe [PROBES];
+  bit          probe_seen [PROBES] = '{default: 1'b0};
+  int          probe_volume = -1;
+
+  initial begin
+    $readmemh("tests/cases/expect/tilt_a_probes.hex", probe);
+  end
+
+  function automatic void check_probes(input int plane, input int row, input int beat);
+    foreach (probe[i]) begin
+      if (int'(probe[i][59:56]) == plane && int'(probe[i][55:48]) == row && int'(probe[i][47:42]) == beat) begin
+        logic [15:0] value;
+        value = m_axis_tdata[16 * int'(probe[i][41:40]) +: 16];
+        probe_seen[i] = 1'b1;
+        if (value !== probe[i][31:16]) begin
+          report($sformatf("probe %0d (class %0d) plane %0d row %0d column %0d: pixel %0d, expected %0d (A0 gives %0d)",
+                           i, probe[i][63:60], plane, row, probe[i][47:40], value, probe[i][31:16], probe[i][15:0]));
+        end
+      end
+    end
+  endfunction
+
   // rendered volumes expected in order, with the rows of each to compare and
   // the row from which plan_later applies
   int plan_render [VOLUMES] = '{default: 0};
@@ -178,6 +204,9 @@
       first_time[volume][plane] = $realtime;
     end
     plane_crc[plane] = crc_beat(plane_crc[plane], m_axis_tdata);
+    if (volume == probe_volume) begin
+      check_probes(plane, row, beat);
+    end
 
     if (beat < 63) begin
       plane_beat[plane] = beat + 1;
--- a/tb/slice_compounder_tb.sv
+++ b/tb/slice_compounder_tb.sv
@@ -20,6 +20,7 @@
   localparam logic [31:0] FRAME_OVERRUN = 32'h2;
   localparam logic [31:0] GEOM_PENDING  = 32'h4;
   localparam logic [31:0] ROW_WINDOW    = 32'h8;
+  localparam logic [31:0] UNDERRUN      = 32'h10;
 
   // test vectors
   localparam int VOL_A = 0;
@@ -236,10 +237,14 @@
     end
   endtask
 
+  // STATUS bits that a run leaves unchecked, because its random gaps in the
+  // samples may or may not stall an engine in mid-row
+  logic [31:0] status_free = 32'h0;
+
   task automatic check_status(input logic [31:0] required, input logic [31:0] allowed, input string what);
     logic [31:0] data;
     reg_read(STATUS, data);
-    if ((data & required) != required || (data & ~(required | allowed)) != 0) begin
+    if ((data & required) != required || (data & ~(required | allowed | status_free)) != 0) begin
       report($sformatf("%s: STATUS 0x%08x, expected 0x%08x", what, data, required));
     end
   endtask
@@ -379,6 +384,304 @@
     end
   endtask
 
+  // revision B1: the weight floor at single pixels of the first rows of
+  // tilt_a, at least one pixel of each class of tests/cases/README.rst.
+  // Classes 0, 1 and 5 have a weight below 1/16 in the window, so their B1
+  // value differs from A0's, and the others keep A0's value.
+  task automatic test_b1_clamp();
+    int rows;
+    int seen [6];
+    string names [6] = '{"just below 1/16", "zero", "at 1/16", "just above 1/16",
+                         "edge, in-window weights from 1/16", "edge, an in-window weight below 1/16"};
+
+    rows = 0;
+    seen = '{default: 0};
+    foreach (pixels.probe[i]) begin
+      int  class_id;
+      bit  raised;
+      if ($isunknown(pixels.probe[i]) || pixels.probe[i][63:60] > 5) begin
+        report($sformatf("probe %0d is missing from the vectors", i));
+        continue;
+      end
+      class_id = int'(pixels.probe[i][63:60]);
+      raised = class_id == 0 || class_id == 1 || class_id == 5;
+      if (raised != (pixels.probe[i][31:16] != pixels.probe[i][15:0])) begin
+        report($sformatf("probe %0d of class %0d: B1 value %0d and A0 value %0d", i, class_id,
+                         pixels.probe[i][31:16], pixels.probe[i][15:0]));
+      end
+      if (int'(pixels.probe[i][55:48]) + 1 > rows) begin
+        rows = int'(pixels.probe[i][55:48]) + 1;
+      end
+    end
+
+    configure(GEO_TILT);
+    pixels.expect_volume(TILT_A, rows);
+    pixels.probe_volume = 0;
+    source.queue(VOL_A, VOLUME_BEATS);
+    wait_rows(0, rows);
+
+    foreach (pixels.probe[i]) begin
+      if (!pixels.probe_seen[i]) begin
+        report($sformatf("probe %0d was not rendered", i));
+      end else begin
+        seen[int'(pixels.probe[i][63:60])]++;
+      end
+    end
+    for (int c = 0; c < 6; c++) begin
+      $display("weight floor: %0d pixel(s) %s", seen[c], names[c]);
+      if (seen[c] == 0) begin
+        report($sformatf("no pixel %s", names[c]));
+      end
+    end
+    check_status(0, 0, $sformatf("after %0d rows of tilt_a", rows));
+  endtask
+
+  task automatic read_starve_counts(output longint counts [4]);
+    logic [31:0] data;
+    for (int p = 0; p < 4; p++) begin
+      reg_read(STARVE_CNT + 12'(4 * p), data);
+      counts[p] = longint'(data);
+    end
+  endtask
+
+  // a gap of `cycles` in the samples from `position` on, once the source
+  // has stopped for it
+  task automatic hold_samples(input int position, input int cycles);
+    if (source.position >= position) begin
+      report($sformatf("test too slow: the samples passed position %0d before the gap", position));
+      return;
+    end
+    source.hold_volume = source.volume;
+    source.hold_position = position;
+    source.hold_cycles = cycles;
+    while (source.hold_volume >= 0) begin
+      @(posedge clk);
+    end
+  endtask
+
+  // gap of `cycles` at `position`, and the stall of each engine behind it
+  task automatic gap_stall(input int position, input int cycles, output longint stalled [4]);
+    longint      counts_before [4];
+    longint      counts_after [4];
+    logic [31:0] data;
+    longint      total;
+    read_starve_counts(counts_before);
+    hold_samples(position, cycles);
+    wait_position(source.volume, position + 1024);
+    read_starve_counts(counts_after);
+    reg_read(STATUS, data);
+    total = 0;
+    for (int p = 0; p < 4; p++) begin
+      stalled[p] = counts_after[p] - counts_before[p];
+      total += stalled[p];
+    end
+    $display("gap of %0d cycles at position %0d: engines stalled %0d %0d %0d %0d cycles, UNDERRUN %0d", cycles,
+             position, stalled[0], stalled[1], stalled[2], stalled[3], data[4]);
+    if (data != (total != 0 ? UNDERRUN : 32'h0)) begin
+      report($sformatf("STATUS 0x%08x after %0d stalled cycles", data, total));
+    end
+  endtask
+
+  // a core reset of one cycle, and tilt_a again from table 0 up to its
+  // fourth row as volume `volume` of the run
+  task automatic restart_tilt_a(input int volume);
+    @(posedge clk);
+    #0.2;
+    pixels.expect_volume(TILT_A, 256);
+    pixels.restart(volume);
+    rst_n = 1'b0;
+    @(posedge clk);
+    #0.2;
+    rst_n = 1'b1;
+    source.stop_request = 1'b1;
+    repeat (20) @(posedge apb_clk);
+    set_exponents();
+    reg_write(CTRL, ENABLE);
+    source.queue(VOL_A, VOLUME_BEATS);
+    wait_rows(volume, 4);
+  endtask
+
+  // revision B1: UNDERRUN from mid-row stalls behind gaps in the samples. A
+  // gap in the first volume stalls the engines for thousands of cycles, and
+  // a clear meets a long stall. Core resets then restart the same volume,
+  // each with a gap at the same position sized from the stall before, since
+  // the engines' timing from the frame mark repeats, until an engine stalls
+  // for exactly one cycle.
+  task automatic test_b1_underrun();
+    logic [31:0] data;
+    longint      stalled [4];
+    longint      longest;
+    longint      count_before;
+    longint      first_cycle;
+    int          engine;
+    int          gap;
+    int          position;
+    int          later;
+    int          hold;
+    int          tries;
+    bit          starving [4];
+
+    configure(GEO_TILT);
+    pixels.expect_volume(TILT_A, 256);
+    source.queue(VOL_A, VOLUME_BEATS);
+    wait_rows(0, 4);
+    check_status(0, 0, "before any gap in the samples");
+
+    // the gap that finds the shortest stalling gap
+    position = (source.position / 1024 + 2) * 1024 + 896;
+    plan_starvation(GEO_TILT, position, gap, starving);
+    gap_stall(position, gap, stalled);
+    longest = 0;
+    for (int p = 0; p < 4; p++) begin
+      longest = stalled[p] > longest ? stalled[p] : longest;
+    end
+    if (longest == 0) begin
+      report("no engine stalled behind the first gap");
+    end
+    hold = gap - int'(longest) + 1;
+    reg_write(STATUS, UNDERRUN);
+    check_status(0, 0, "after a write of 1 to UNDERRUN");
+
+    // the clear comes while an engine stays stalled behind a long gap
+    load_geometry(GEO_TILT);
+    later = (source.position / 1024 + 2) * 1024 + 896;
+    plan_starvation(GEO_TILT, later, gap, starving);
+    engine = starving[3] ? 3 : starving[2] ? 2 : starving[1] ? 1 : 0;
+    reg_read(STARVE_CNT + 12'(4 * engine), data);
+    count_before = longint'(data);
+    hold_samples(later, gap);
+    do begin
+      reg_read(STARVE_CNT + 12'(4 * engine), data);
+    end while (longint'(data) == count_before && source.gap_left > 0);
+    count_before = longint'(data);
+    first_cycle = source.cycle;
+    reg_write(STATUS, UNDERRUN);
+    check_status(UNDERRUN, 0, "after a write of 1 to UNDERRUN in a stall");
+    reg_read(STARVE_CNT + 12'(4 * engine), data);
+    $display("engine %0d stalled %0d of the %0d cycles around the clear", engine, longint'(data) - count_before,
+             source.cycle - first_cycle);
+    if (source.gap_left == 0 || longint'(data) - count_before + 32 < source.cycle - first_cycle) begin
+      report($sformatf("engine %0d was not stalled for the whole of the clear", engine));
+    end
+    wait_position(0, later + 1024);
+    reg_write(STATUS, ~UNDERRUN);
+    check_status(UNDERRUN, 0, "after a write of 0 to UNDERRUN");
+    reg_write(STATUS, UNDERRUN);
+    check_status(0, 0, "after a write of 1 to UNDERRUN once the stall ended");
+
+    // the same volume again from table 0, which holds geo_tilt too, until
+    // an engine stalls for exactly one cycle
+    longest = -1;
+    tries = 0;
+    while (longest != 1 && tries < 6) begin
+      tries++;
+      restart_tilt_a(tries);
+      check_status(0, 0, "before the gap of a repeated volume");
+      gap_stall(position, hold, stalled);
+      longest = 0;
+      for (int p = 0; p < 4; p++) begin
+        longest = stalled[p] > longest ? stalled[p] : longest;
+      end
+      hold = longest > 0 ? hold - int'(longest) + 1 : hold + 1;
+    end
+    if (longest != 1) begin
+      report($sformatf("no gap stalled an engine for exactly one cycle in %0d repeated volumes", tries));
+    end
+
+    // and with shorter gaps until one stalls nothing, which must leave
+    // UNDERRUN clear
+    while (stalled[0] + stalled[1] + stalled[2] + stalled[3] != 0 && tries < 10) begin
+      tries++;
+      hold--;
+      restart_tilt_a(tries);
+      gap_stall(position, hold, stalled);
+    end
+    if (stalled[0] + stalled[1] + stalled[2] + stalled[3] != 0) begin
+      report($sformatf("every gap down to %0d cycles stalled an engine", hold));
+    end
+  endtask
+
+  // revision B1: UNDERRUN across a reset of each domain alone in
+  // mid-traffic, each followed by an access in its first cycle. An apb
+  // reset holds while engine 3 stalls, and a core reset comes with UNDERRUN
+  // set; the volume after it renders from the table that the reset kept.
+  task automatic test_b1_resets();
+    logic [31:0] data;
+    logic        error;
+    longint      beats_at_reset;
+    int          gap;
+    int          position;
+    bit          starving [4];
+
+    configure(GEO_TILT);
+    pixels.expect_volume(TILT_A, 256);
+    pixels.expect_volume(TILT_A, 8);
+    source.queue(VOL_A, VOLUME_BEATS);
+    wait_rows(0, 1);
+    load_geometry(GEO_TILT);
+    check_status(0, 0, "before the apb reset");
+
+    // a stall inside the apb reset
+    position = (source.position / 1024 + 2) * 1024 + 896;
+    plan_starvation(GEO_TILT, position, gap, starving);
+    @(posedge apb_clk);
+    #1;
+    apb_rst_n = 1'b0;
+    hold_samples(position, gap);
+    wait_position(0, position + 1024);
+    if (apb_pready) begin
+      report("apb_pready high during the apb reset");
+    end
+    @(posedge apb_clk);
+    #1;
+    apb_rst_n = 1'b1;
+    apb.start_now();
+    apb.access(1'b0, STATUS, 32'h0, data, error);
+    if (error || data != UNDERRUN) begin
+      report($sformatf("STATUS read in the first cycle after the apb reset: apb_pslverr %0d, data 0x%08x", error,
+                       data));
+    end
+    for (int p = 0; p < 4; p++) begin
+      reg_read(STARVE_CNT + 12'(4 * p), data);
+      if (starving[p] && data == 0) begin
+        report($sformatf("STARVE_CNT%0d is 0 after engine %0d stalled in the apb reset", p, p));
+      end
+    end
+
+    // a core reset with UNDERRUN set, and a read in the first apb cycle after it
+    repeat (200) @(posedge apb_clk);
+    check_status(UNDERRUN, 0, "before the core reset");
+    @(posedge clk);
+    #0.2;
+    pixels.restart(1);
+    beats_at_reset = pixels.taken;
+    rst_n = 1'b0;
+    repeat (3) @(posedge apb_clk);
+    @(posedge clk);
+    #0.2;
+    rst_n = 1'b1;
+    source.stop_request = 1'b1;
+    apb.access(1'b0, STATUS, 32'h0, data, error);
+    $display("STATUS read in the first apb cycle after the core reset: apb_pslverr %0d, data 0x%08x", error, data);
+    if (data != 0) begin
+      report($sformatf("STATUS read in the first apb cycle after the core reset: data 0x%08x", data));
+    end
+    repeat (4) @(posedge apb_clk);
+    check_status(0, 0, "after the core reset");
+    for (int p = 0; p < 4; p++) begin
+      reg_expect(STARVE_CNT + 12'(4 * p), 32'h0, $sformatf("STARVE_CNT%0d after the core reset", p));
+    end
+    if (pixels.taken != beats_at_reset) begin
+      report("output after the core reset without a volume");
+    end
+
+    set_exponents();
+    reg_write(CTRL, ENABLE);
+    source.queue(VOL_A, VOLUME_BEATS);
+    wait_rows(1, 8);
+    check_status(0, 0, "in the volume after the core reset");
+  endtask
+
   // geometry arithmetic of the pixel address, for the expectations that
   // depend on which blocks a row needs
   function automatic longint row_field(input int table_id, input int plane, input int firing, input int row,
@@ -1840,6 +2143,7 @@
       end
       "zoom_resets": begin
         limit_us = 500.0;
+        status_free = UNDERRUN;
         test_zoom_resets();
       end
       "registers": begin
@@ -1862,6 +2166,18 @@
         limit_us = 20.0;
         test_power_on_held();
       end
+      "b1_clamp": begin
+        limit_us = 100.0;
+        test_b1_clamp();
+      end
+      "b1_underrun": begin
+        limit_us = 400.0;
+        test_b1_underrun();
+      end
+      "b1_resets": begin
+        limit_us = 250.0;
+        test_b1_resets();
+      end
       default: report($sformatf("unknown test %s", test));
     endcase
     repeat (10) @(posedge apb_clk);
--- a/design.json
+++ b/design.json
@@ -75,7 +75,10 @@
       "+test=held_core_resets +seed=3",
       "+test=power_on_held +access=geom_addr",
       "+test=power_on_held +access=plane_exp0",
-      "+test=power_on_held +access=ctrl"
+      "+test=power_on_held +access=ctrl",
+      "+test=b1_clamp",
+      "+test=b1_underrun",
+      "+test=b1_resets"
     ]
   },
   "spec": "doc/interface.rst",

`timescale 1ns/1ps

module xcheck_tb;

  localparam int IDLE_CYCLES = 600;
  localparam int APB_WAIT    = 40;

  logic        clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        apb_rst_n = 1'b1;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire         m_axis_tuser;
  wire  [1:0]  m_axis_tdest;
  logic        m_axis_tready = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        frame_sync = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [39:0] scan_in = '0;
  wire  [39:0] scan_out;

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
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks, 0.943 ns split into whole picoseconds
  always begin
    #0.472 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  initial begin
    #3.1;
    forever #5 apb_clk = ~apb_clk;
  end

  // error log, one line for the first error of each kind
  int    errors = 0;
  string reported[$];

  task automatic fail(input string kind, input string message);
    bit seen = 1'b0;

    errors++;
    foreach (reported[i]) if (reported[i] == kind) seen = 1'b1;
    if (!seen) begin
      reported.push_back(kind);
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endtask

  function automatic bit unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic string bits(input logic [63:0] value, input int width);
    string text = "";

    for (int i = width - 1; i >= 0; i--) text = {text, $sformatf("%b", value[i])};
    return text;
  endfunction

  task automatic expect_low(input string name, input logic value);
    if (value !== 1'b0) fail({name, " low"}, $sformatf("%s is %b in reset, must be 0", name, value));
  endtask

  task automatic expect_known(input string name, input logic [63:0] value, input int width = 1);
    if (unknown(value)) fail({name, " known"}, $sformatf("%s is unknown (%s)", name, bits(value, width)));
  endtask

  // domain monitors, sampled mid-cycle
  bit core_in_reset = 1'b0;
  bit core_checked = 1'b0;
  bit apb_in_reset = 1'b0;
  bit apb_checked = 1'b0;

  always @(negedge clk) begin
    if (core_in_reset) begin
      expect_low("s_axis_tready", s_axis_tready);
      expect_low("m_axis_tvalid", m_axis_tvalid);
    end
    if (core_checked) begin
      expect_known("s_axis_tready", s_axis_tready);
      expect_known("m_axis_tvalid", m_axis_tvalid);
      expect_known("m_axis_tlast", m_axis_tlast);
      expect_known("m_axis_tuser", m_axis_tuser);
      expect_known("m_axis_tdest", m_axis_tdest, 2);
    end
  end

  always @(negedge apb_clk) begin
    if (apb_in_reset) expect_low("apb_pready", apb_pready);
    if (apb_checked) begin
      expect_known("apb_pready", apb_pready);
      expect_known("apb_pslverr", apb_pslverr);
    end
  end

  // apb read
  task automatic apb_read(input string name, input logic [11:0] address, output logic [31:0] data);
    bit done = 1'b0;

    @(posedge apb_clk);
    apb_paddr   <= address;
    apb_pwrite  <= 1'b0;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge apb_clk);
    apb_penable <= 1'b1;

    for (int wait_cycle = 0; wait_cycle < APB_WAIT && !done; wait_cycle++) begin
      @(posedge apb_clk);
      expect_known("apb_pready", apb_pready);
      if (apb_pready === 1'b1) begin
        done = 1'b1;
        data = apb_prdata;
        expect_known($sformatf("apb_prdata of %s", name), apb_prdata, 32);
        expect_known($sformatf("apb_pslverr of %s", name), apb_pslverr);
        if (apb_pslverr !== 1'b0) fail({name, " pslverr"}, $sformatf("read of %s ended with apb_pslverr", name));
      end
    end
    if (!done) begin
      data = 'x;
      fail({name, " pready"}, $sformatf("read of %s got no apb_pready in %0d cycles", name, APB_WAIT));
    end

    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    $display("read %-4s 0x%03h = %h", name, address, data);
  endtask

  // sequence
  logic [31:0] id_value;
  logic [31:0] ctrl_value;

  initial begin
    // both resets fall from high before the first clock edge, with every
    // flop and memory still at x
    #0.3;
    if (!unknown({s_axis_tready, m_axis_tvalid, apb_pready}))
      fail("start", "outputs are known before reset, so the flops did not start at x");
    rst_n = 1'b0;
    #0.001;
    expect_low("s_axis_tready at the fall of rst_n", s_axis_tready);
    expect_low("m_axis_tvalid at the fall of rst_n", m_axis_tvalid);
    core_in_reset = 1'b1;

    #0.5;
    apb_rst_n = 1'b0;
    #0.001;
    expect_low("apb_pready at the fall of apb_rst_n", apb_pready);
    apb_in_reset = 1'b1;

    // four apb_clk cycles and some 40 clk cycles in reset
    #40;
    core_in_reset = 1'b0;
    rst_n = 1'b1;
    core_checked = 1'b1;

    #3.7;
    apb_in_reset = 1'b0;
    apb_rst_n = 1'b1;
    apb_checked = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);

    if (unknown(apb_prdata)) $display("note apb_prdata is unknown after %0d idle cycles", IDLE_CYCLES);
    else $display("note apb_prdata is %h after %0d idle cycles", apb_prdata, IDLE_CYCLES);

    apb_read("ID", 12'h000, id_value);
    apb_read("CTRL", 12'h004, ctrl_value);
    if (id_value[31:16] !== 16'h534C) fail("ID code", $sformatf("ID code is %h, not 534c", id_value[31:16]));
    if (ctrl_value !== 32'h0) fail("CTRL value", $sformatf("CTRL is %h after reset, not 0", ctrl_value));

    repeat (20) @(posedge clk);
    if (errors == 0) $display("XCHECK PASS: reset outputs low, control outputs known over %0d idle cycles and the ID and CTRL reads", IDLE_CYCLES);
    else $display("XCHECK FAIL: %0d errors of %0d kinds", errors, reported.size());
    $finish;
  end

  initial begin
    #5000;
    $display("XCHECK FAIL: time-out at %0.3f ns", $realtime);
    $finish;
  end

endmodule

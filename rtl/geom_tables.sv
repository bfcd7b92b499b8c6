module geom_tables (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            table_select,
  input  logic            store_valid,
  input  logic [7:0]      store_addr,
  input  logic [63:0]     store_data,
  input  logic [3:0]      fetch_req,
  input  logic [3:0][5:0] fetch_addr,
  output logic [3:0]      reply_ack,
  output logic [63:0]     reply_data
);

  // fetch requests, one stage in mid band, then one pending request per engine
  logic [3:0]      req_mid_q;
  logic [3:0][5:0] addr_mid_q;
  logic [3:0]      pending_q;
  logic [3:0][5:0] pending_addr_q;
  logic [3:0]      grant;

  always_ff @(posedge clk) begin
    addr_mid_q <= fetch_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_mid_q <= '0;
      pending_q <= '0;
    end else begin
      req_mid_q <= fetch_req;
      pending_q <= req_mid_q | (pending_q & ~grant);
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_pending
    always_ff @(posedge clk) begin
      if (req_mid_q[e]) begin
        pending_addr_q[e] <= addr_mid_q[e];
      end
    end
  end

  // round robin from the engine after the last one served
  logic [1:0] turn_q;
  logic [1:0] grant_engine;
  logic       grant_any;

  always_comb begin
    grant_any    = 1'b0;
    grant_engine = turn_q;
    for (int i = 3; i >= 0; i--) begin
      if (pending_q[2'(turn_q + 2'(i))]) begin
        grant_any    = 1'b1;
        grant_engine = 2'(turn_q + 2'(i));
      end
    end
  end

  assign grant = {4{grant_any}} & (4'b0001 << grant_engine);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_q <= '0;
    end else if (grant_any) begin
      turn_q <= grant_engine + 2'd1;
    end
  end

  // the active table answers fetches and the other one takes stores
  logic [7:0]  read_addr;
  logic [1:0]  table_ce;
  logic [1:0]  table_we;
  logic [7:0]  table0_addr;
  logic [7:0]  table1_addr;
  logic [63:0] table0_rdata;
  logic [63:0] table1_rdata;

  assign read_addr   = {grant_engine, pending_addr_q[grant_engine]};
  assign table_ce[0] = table_select ? store_valid : grant_any;
  assign table_ce[1] = table_select ? grant_any : store_valid;
  assign table_we[0] = table_select & store_valid;
  assign table_we[1] = ~table_select & store_valid;
  assign table0_addr = table_select ? store_addr : read_addr;
  assign table1_addr = table_select ? read_addr : store_addr;

  sram_256x64 u_table0 (
    .clk   (clk),
    .ce    (table_ce[0]),
    .we    (table_we[0]),
    .addr  (table0_addr),
    .wdata (store_data),
    .rdata (table0_rdata)
  );

  sram_256x64 u_table1 (
    .clk   (clk),
    .ce    (table_ce[1]),
    .we    (table_we[1]),
    .addr  (table1_addr),
    .wdata (store_data),
    .rdata (table1_rdata)
  );

  // replies, captured here and once more in mid band
  logic [3:0]  read_q;
  logic        read_table_q;
  logic [3:0]  ack_first_q;
  logic [3:0]  ack_second_q;
  logic [63:0] data_first_q;
  logic [63:0] data_second_q;
  logic        reply_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q       <= '0;
      read_table_q <= 1'b0;
      ack_first_q  <= '0;
      ack_second_q <= '0;
    end else begin
      read_q       <= grant;
      read_table_q <= table_select;
      ack_first_q  <= read_q;
      ack_second_q <= ack_first_q;
    end
  end

  // both data stages run while either holds a reply
  clock_gate u_reply_gate (
    .clk         (clk),
    .enable      ((|read_q) | (|ack_first_q)),
    .test_enable (scan_en),
    .gclk        (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    data_first_q  <= read_table_q ? table1_rdata : table0_rdata;
    data_second_q <= data_first_q;
  end

  assign reply_ack  = ack_second_q;
  assign reply_data = data_second_q;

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
      assert ((req_mid_q & pending_q & ~grant) == 4'b0000);
    end
  end
`else
  always @(posedge clk) begin
    if (rst_n) begin
      assert ((req_mid_q & pending_q & ~grant) == 4'b0000);
    end
  end
`endif

endmodule

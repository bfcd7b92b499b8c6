module row_buffers (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       pix_valid,
  input  logic [3:0][63:0] pix_data,
  input  logic [3:0]       pix_last,
  input  logic [3:0]       pix_first,
  output logic [3:0]       pix_ready,
  output logic [3:0]       row_available,
  output logic [3:0]       row_first,
  input  logic             read_request,
  input  logic [1:0]       read_plane,
  input  logic [5:0]       read_column,
  output logic             read_grant,
  input  logic             row_done,
  output logic [3:0][63:0] read_data
);

  localparam int CAPACITY = 256;

  // words that can still arrive once ready falls here: six that the engine
  // sends before the fall has crossed the ready and return stages, the eight
  // that it may send after the fall, and two spare
  localparam int IN_FLIGHT = 16;

  logic [3:0] grant;

  for (genvar p = 0; p < 4; p++) begin : g_plane
    // pixel return, mid band stage
    logic        valid_mid_q;
    logic        last_mid_q;
    logic        first_mid_q;
    logic [63:0] data_mid_q;
    logic        data_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_mid_q <= 1'b0;
        last_mid_q  <= 1'b0;
        first_mid_q <= 1'b0;
      end else begin
        valid_mid_q <= pix_valid[p];
        last_mid_q  <= pix_last[p];
        first_mid_q <= pix_first[p];
      end
    end

    // both data stages run while either holds a word
    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (pix_valid[p] | valid_mid_q),
      .test_enable (scan_en),
      .gclk        (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_mid_q <= pix_data[p];
    end

    // input register, one word that the buffer always takes in the next cycle
    logic        valid_in_q;
    logic        last_in_q;
    logic        first_in_q;
    logic [63:0] data_in_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_in_q <= 1'b0;
        last_in_q  <= 1'b0;
        first_in_q <= 1'b0;
      end else begin
        valid_in_q <= valid_mid_q;
        last_in_q  <= last_mid_q;
        first_in_q <= first_mid_q;
      end
    end

    always_ff @(posedge data_clk) begin
      data_in_q <= data_mid_q;
    end

    // four row slots, with the fill counted from the input register
    logic [7:0] write_addr_q;
    logic [1:0] read_slot_q;
    logic [2:0] rows_q;
    logic [8:0] fill_q;
    logic [3:0] first_flag_q;
    logic       ready_q;
    logic       ready_mid_q;
    logic       read_this;
    logic       row_end;

    assign read_this = read_request & (read_plane == 2'(p));
    assign grant[p]  = read_this & ~valid_in_q;
    assign row_end   = row_done & (read_plane == 2'(p));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_addr_q <= '0;
        read_slot_q  <= '0;
        rows_q       <= '0;
        fill_q       <= '0;
        first_flag_q <= '0;
        ready_q      <= 1'b0;
        ready_mid_q  <= 1'b0;
      end else begin
        write_addr_q <= write_addr_q + 8'(valid_in_q);
        read_slot_q  <= read_slot_q + 2'(row_end);
        rows_q       <= rows_q + 3'(valid_in_q & last_in_q) - 3'(row_end);
        fill_q       <= fill_q + 9'(valid_mid_q) - 9'(grant[p]);
        ready_q      <= fill_q <= 9'(CAPACITY - IN_FLIGHT);
        ready_mid_q  <= ready_q;
        if (valid_in_q & (write_addr_q[5:0] == 6'd0)) begin
          first_flag_q[write_addr_q[7:6]] <= first_in_q;
        end
      end
    end

    // a write has priority over a read
    sram_256x64 u_buffer (
      .clk   (clk),
      .ce    (valid_in_q | read_this),
      .we    (valid_in_q),
      .addr  (valid_in_q ? write_addr_q : {read_slot_q, read_column}),
      .wdata (data_in_q),
      .rdata (read_data[p])
    );

    assign pix_ready[p]     = ready_mid_q;
    assign row_available[p] = rows_q != 3'd0;
    assign row_first[p]     = first_flag_q[read_slot_q];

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
        assert (fill_q <= 9'(CAPACITY));
        assert (!(valid_in_q & last_in_q) || (write_addr_q[5:0] == 6'd63));
      end
    end
`else
    always @(posedge clk) begin
      if (rst_n) begin
        assert (fill_q <= 9'(CAPACITY));
        assert (!(valid_in_q & last_in_q) || (write_addr_q[5:0] == 6'd63));
      end
    end
`endif
  end

  assign read_grant = |grant;

endmodule

module reg_file (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            req,
  input  logic            req_write,
  input  logic [3:0]      req_index,
  input  logic [31:0]     req_wdata,
  output logic            ack,
  output logic [31:0]     rdata,
  input  logic            volume_start,
  input  logic            block_len_event,
  input  logic            frame_overrun_event,
  input  logic [3:0]      sts_starve,
  input  logic [3:0]      sts_error,
  output logic            ctrl_enable,
  output logic            table_select,
  output logic [3:0][7:0] plane_exp,
  output logic            store_valid,
  output logic [7:0]      store_addr,
  output logic [63:0]     store_data
);

  // request synchronizer and edge detect. The synchronizer has no reset and
  // the edge detector leaves reset as if it had seen the request, so that a
  // request left up across a core reset is not served.
  logic req_sync;
  logic req_seen_q;
  logic ack_q;
  logic strobe;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_sync)
  );

  assign strobe = req_sync & ~req_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_seen_q <= 1'b1;
      ack_q      <= 1'b0;
    end else begin
      req_seen_q <= req_sync;
      ack_q      <= strobe | (ack_q & req_sync);
    end
  end

  assign ack = ack_q;

  // write decode
  logic       write_strobe;
  logic       ctrl_wr;
  logic       status_wr;
  logic [31:0] status_wdata;
  logic [3:0] exp_wr;
  logic       geom_addr_wr;
  logic       geom_lo_wr;
  logic       geom_hi_wr;

  assign write_strobe = strobe & req_write;
  assign ctrl_wr      = write_strobe & (req_index == 4'd1);
  assign status_wr    = write_strobe & (req_index == 4'd2);
  assign status_wdata = req_wdata;
  assign geom_addr_wr = write_strobe & (req_index == 4'd8);
  assign geom_lo_wr   = write_strobe & (req_index == 4'd9);
  assign geom_hi_wr   = write_strobe & (req_index == 4'd10);

  for (genvar n = 0; n < 4; n++) begin : g_exp_wr
    assign exp_wr[n] = write_strobe & (req_index == 4'(4 + n));
  end

  // engine status, one stage in mid band and one here
  logic [3:0] starve_mid_q;
  logic [3:0] starve_q;
  logic [3:0] error_mid_q;
  logic [3:0] error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starve_mid_q <= '0;
      starve_q     <= '0;
      error_mid_q  <= '0;
      error_q      <= '0;
    end else begin
      starve_mid_q <= sts_starve;
      starve_q     <= starve_mid_q;
      error_mid_q  <= sts_error;
      error_q      <= error_mid_q;
    end
  end

  // a commit written in the cycle of a swap stays set
  logic enable_q;
  logic commit_q;
  logic table_q;
  logic swap;

  assign swap = volume_start & commit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      commit_q <= 1'b0;
      table_q  <= 1'b0;
    end else begin
      if (ctrl_wr) begin
        enable_q <= req_wdata[0];
      end
      commit_q <= (commit_q & ~swap) | (ctrl_wr & req_wdata[1]);
      table_q  <= table_q ^ swap;
    end
  end

  assign ctrl_enable  = enable_q;
  assign table_select = table_q;

  // an event wins over a clear in the same cycle
  logic [3:0] status_q;
  logic [3:0] status_event;

  assign status_event[0] = block_len_event;
  assign status_event[1] = frame_overrun_event;
  assign status_event[2] = geom_hi_wr & commit_q;
  assign status_event[3] = |error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_q <= '0;
    end else begin
      status_q <= (status_q & ~({4{status_wr}} & status_wdata[3:0])) | status_event;
    end
  end

  // plane exponents
  logic [3:0][7:0] exp_q;

  for (genvar n = 0; n < 4; n++) begin : g_exp
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        exp_q[n] <= 8'h10;
      end else if (exp_wr[n]) begin
        exp_q[n] <= req_wdata[7:0];
      end
    end
  end

  assign plane_exp = exp_q;

  // geometry entry: the high word's write stores the entry and steps the address
  logic [7:0]  geom_addr_q;
  logic [31:0] geom_lo_q;
  logic [31:0] geom_hi_q;
  logic        store_valid_q;
  logic [7:0]  store_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      geom_addr_q   <= '0;
      store_valid_q <= 1'b0;
      store_addr_q  <= '0;
    end else begin
      store_valid_q <= geom_hi_wr & ~commit_q;
      if (geom_addr_wr) begin
        geom_addr_q <= req_wdata[7:0];
      end else if (geom_hi_wr) begin
        geom_addr_q  <= geom_addr_q + 8'd1;
        store_addr_q <= geom_addr_q;
      end
    end
  end

  // the entry words and the read data run on one gate, opened by every request
  logic access_clk;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (strobe | ~rst_n),
    .test_enable (scan_en),
    .gclk        (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (!rst_n) begin
      geom_lo_q <= '0;
      geom_hi_q <= '0;
    end else begin
      if (geom_lo_wr) begin
        geom_lo_q <= req_wdata;
      end
      if (geom_hi_wr) begin
        geom_hi_q <= req_wdata;
      end
    end
  end

  assign store_valid = store_valid_q;
  assign store_addr  = store_addr_q;
  assign store_data  = {geom_hi_q, geom_lo_q};

  // starvation counters, clocked only while an engine starves
  logic [3:0][31:0] starve_count_q;
  logic             count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      ((|starve_q) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  for (genvar n = 0; n < 4; n++) begin : g_starve
    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        starve_count_q[n] <= '0;
      end else begin
        starve_count_q[n] <= starve_count_q[n] + 32'(starve_q[n]);
      end
    end
  end

  // read data, sampled at the request and held while it is acknowledged
  logic [31:0] read_value;
  logic [31:0] rdata_q;

  always_comb begin
    case (req_index)
      4'd1: read_value = {29'd0, table_q, commit_q, enable_q};
      4'd2: read_value = {28'd0, status_q};
      4'd4: read_value = {24'd0, exp_q[0]};
      4'd5: read_value = {24'd0, exp_q[1]};
      4'd6: read_value = {24'd0, exp_q[2]};
      4'd7: read_value = {24'd0, exp_q[3]};
      4'd8: read_value = {24'd0, geom_addr_q};
      4'd9: read_value = geom_lo_q;
      4'd10: read_value = geom_hi_q;
      4'd12: read_value = starve_count_q[0];
      4'd13: read_value = starve_count_q[1];
      4'd14: read_value = starve_count_q[2];
      4'd15: read_value = starve_count_q[3];
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge access_clk) begin
    if (strobe) begin
      rdata_q <= read_value;
    end
  end

  assign rdata = rdata_q;

endmodule

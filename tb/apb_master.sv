`timescale 1ns / 1ps

module apb_master (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  output logic [11:0] apb_paddr,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  int      errors = 0;
  int      accesses = 0;
  int      wait_cycles = 0;
  bit      aborted = 1'b0;
  bit      hold_in_reset = 1'b0;
  realtime idle_from = -1.0;

  initial begin
    apb_paddr   = '0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_pwdata  = '0;
  end

  // inputs change 1 ns after a rising edge and outputs are sampled at the
  // falling edge, so the bench never races the slave; a transfer called
  // right after another one starts its setup phase without an idle cycle
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error);
    if ($realtime != idle_from) begin
      @(posedge apb_clk);
      #1;
    end
    apb_paddr   = address;
    apb_pwrite  = write;
    apb_pwdata  = write ? data : 32'h0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;

    wait_cycles = 0;
    aborted = 1'b0;
    forever begin
      @(negedge apb_clk);
      if (!apb_rst_n && !hold_in_reset) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready) begin
        break;
      end
      wait_cycles++;
      if (wait_cycles == 1000) begin
        errors++;
        $display("ERROR at %0.3f us: apb access to 0x%03x got no apb_pready in 1000 cycles", $realtime / 1000.0, address);
        aborted = 1'b1;
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;

    // an access cut by the apb reset is dropped by the master. With
    // hold_in_reset set it is kept driven until apb_pready instead, as by a
    // master outside the apb reset.
    if (aborted) begin
      #1;
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      read_data   = 32'h0;
      error       = 1'b1;
      return;
    end

    @(posedge apb_clk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    accesses++;
    idle_from = $realtime;
  endtask

  // lets the next access start its setup phase now, just after an edge
  task automatic start_now();
    idle_from = $realtime;
  endtask

endmodule

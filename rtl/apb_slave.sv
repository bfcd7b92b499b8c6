module apb_slave (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        core_alive,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        req,
  output logic        req_write,
  output logic [3:0]  req_index,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] core_rdata
);

  // lanes per engine, the default of slice_engine
  localparam logic [3:0]  LANES    = 4'd2;
  localparam logic [31:0] ID_VALUE = {16'h534C, 12'h000, LANES};

  typedef enum logic [1:0] {
    IDLE,
    START,
    WAIT,
    DONE
  } state_t;

  // address decode
  logic [3:0] index;
  logic       in_map;
  logic       core_register;
  logic       select;

  assign index         = apb_paddr[5:2];
  assign in_map        = (apb_paddr[11:6] == 6'd0) & (apb_paddr[1:0] == 2'd0);
  assign core_register = in_map & (index != 4'd0) & (index != 4'd3) & (index != 4'd11);
  // a transfer starts at psel in IDLE, penable or not: a setup phase that fell
  // in this domain's reset is then still answered
  assign select         = apb_psel;

  // the acknowledge synchronizer has no reset, so that the slave sees the
  // true handshake state in the first cycle after its own reset
  logic ack_sync;

  sync_2ff u_ack_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_sync)
  );

  // transfer control
  state_t      state_q;
  logic        req_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  // The master is not reset by apb_rst_n and holds an access until it takes
  // the answer. held_q marks that the access it holds has raised its
  // request: it is set with the request, cleared when the master takes the
  // answer, drops apb_psel or while the core domain is in reset, and kept
  // through apb_rst_n otherwise. While it is set, apb_psel is high and the
  // core domain is out of reset, apb_rst_n holds the transfer where it
  // stands (the request and the acknowledge under way keep their handshake,
  // apb_pready stays low), and the access is answered once the reset is
  // released, without a second request. Otherwise apb_rst_n returns the
  // slave to IDLE: a held access that meets a core reset is dropped and, if
  // the master still holds it, starts again as a new access when apb_rst_n
  // is released. It is then carried out once, or, if the core domain is
  // still in reset, ends with pslverr like any access in a core reset. At
  // power-on rst_n is low, so held_q never rests on its power-on value.
  logic held_q;
  logic hold_transfer;
  logic raise_req;

  // the cases of the state machine below that raise the request
  assign raise_req = core_alive & ~ack_sync &
                     (((state_q == IDLE) & select & core_register) | (state_q == START));

  assign hold_transfer = held_q & apb_psel & core_alive;

  always_ff @(posedge apb_clk) begin
    if (~apb_psel | ~core_alive) begin
      held_q <= 1'b0;
    end else if (apb_rst_n & (state_q == DONE)) begin
      held_q <= 1'b0;
    end else if (apb_rst_n & raise_req) begin
      held_q <= 1'b1;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n & hold_transfer) begin
      // a held access whose request is under way: nothing moves
    end else if (!apb_rst_n) begin
      state_q   <= IDLE;
      req_q     <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (select & ~core_register) begin
            pready_q  <= 1'b1;
            pslverr_q <= 1'b0;
            prdata_q  <= (in_map & ~apb_pwrite & (index == 4'd0)) ? ID_VALUE : '0;
            state_q   <= DONE;
          end else if (select & ~core_alive) begin
            pready_q  <= 1'b1;
            pslverr_q <= 1'b1;
            prdata_q  <= '0;
            state_q   <= DONE;
          end else if (select & ~ack_sync) begin
            req_q   <= 1'b1;
            state_q <= WAIT;
          end else if (select) begin
            state_q <= START;
          end
        end
        START: begin
          if (~core_alive) begin
            pready_q  <= 1'b1;
            pslverr_q <= 1'b1;
            prdata_q  <= '0;
            state_q   <= DONE;
          end else if (~ack_sync) begin
            req_q   <= 1'b1;
            state_q <= WAIT;
          end
        end
        WAIT: begin
          if (~core_alive) begin
            req_q     <= 1'b0;
            pready_q  <= 1'b1;
            pslverr_q <= 1'b1;
            prdata_q  <= '0;
            state_q   <= DONE;
          end else if (ack_sync) begin
            req_q     <= 1'b0;
            pready_q  <= 1'b1;
            pslverr_q <= 1'b0;
            prdata_q  <= req_write ? '0 : core_rdata;
            state_q   <= DONE;
          end
        end
        default: begin
          pready_q  <= 1'b0;
          pslverr_q <= 1'b0;
          state_q   <= IDLE;
        end
      endcase
    end
  end

  // address and data stay fixed from the setup phase until the request
  // has fallen, and keep their value through a reset of this domain
  always_ff @(posedge apb_clk) begin
    if ((state_q == IDLE) & select & core_register) begin
      req_write <= apb_pwrite;
      req_index <= index;
      req_wdata <= apb_pwdata;
    end
  end

  assign req         = req_q;
  assign apb_pready  = pready_q & apb_rst_n;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata  = prdata_q;

endmodule

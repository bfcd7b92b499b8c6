module apb_regs (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            apb_clk,
  input  logic            apb_rst_n,
  input  logic            core_alive,
  input  logic            scan_en,
  input  logic [11:0]     apb_paddr,
  input  logic            apb_psel,
  input  logic            apb_penable,
  input  logic            apb_pwrite,
  input  logic [31:0]     apb_pwdata,
  output logic [31:0]     apb_prdata,
  output logic            apb_pready,
  output logic            apb_pslverr,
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

  // four-phase handshake between the domains
  logic        req;
  logic        req_write;
  logic [3:0]  req_index;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] core_rdata;

  apb_slave u_slave (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .core_alive  (core_alive),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req         (req),
    .req_write   (req_write),
    .req_index   (req_index),
    .req_wdata   (req_wdata),
    .ack         (ack),
    .core_rdata  (core_rdata)
  );

  reg_file u_file (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .req                 (req),
    .req_write           (req_write),
    .req_index           (req_index),
    .req_wdata           (req_wdata),
    .ack                 (ack),
    .rdata               (core_rdata),
    .volume_start        (volume_start),
    .block_len_event     (block_len_event),
    .frame_overrun_event (frame_overrun_event),
    .sts_starve          (sts_starve),
    .sts_error           (sts_error),
    .ctrl_enable         (ctrl_enable),
    .table_select        (table_select),
    .plane_exp           (plane_exp),
    .store_valid         (store_valid),
    .store_addr          (store_addr),
    .store_data          (store_data)
  );

endmodule

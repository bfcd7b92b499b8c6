module slice_compounder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  output logic [1:0]  m_axis_tdest,
  input  logic        m_axis_tready,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        frame_sync,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out
);

  // reset synchronizers
  logic core_rst_n;
  logic apb_domain_rst_n;
  logic core_alive;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (apb_domain_rst_n)
  );

  // own synchronizers for the reset gates of s_axis_tready and m_axis_tvalid,
  // placed at the west and east edges
  logic ready_gate_rst_n;
  logic valid_gate_rst_n;

  reset_sync u_ready_gate_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ready_gate_rst_n)
  );

  reset_sync u_valid_gate_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (valid_gate_rst_n)
  );

  // tells the apb slave that the core domain is in reset
  reset_sync u_core_reset_apb (
    .clk       (apb_clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_alive)
  );

  // engine pins and their registered band side
  logic [3:0]       engine_rst_n;
  logic [3:0]       smp_valid;
  logic [3:0][63:0] smp_data;
  logic [3:0][13:0] smp_tag;
  logic [3:0]       smp_start;
  logic [3:0]       smp_eov;
  logic [3:0][7:0]  cfg_exp;
  logic [3:0]       geo_ack;
  logic [3:0][63:0] geo_data;
  logic [3:0]       pix_ready;
  logic [3:0]       crd_release;
  logic [3:0]       crd_done;
  logic [3:0]       geo_req;
  logic [3:0][5:0]  geo_addr;
  logic [3:0]       pix_valid;
  logic [3:0][63:0] pix_data;
  logic [3:0]       pix_last;
  logic [3:0]       pix_first;
  logic [3:0]       sts_starve;
  logic [3:0]       sts_error;
  logic [3:0]       band_pix_ready;
  logic [3:0]       band_crd_release;
  logic [3:0]       band_crd_done;
  logic [3:0]       band_geo_req;
  logic [3:0][5:0]  band_geo_addr;
  logic [3:0]       band_pix_valid;
  logic [3:0][63:0] band_pix_data;
  logic [3:0]       band_pix_last;
  logic [3:0]       band_pix_first;
  logic [3:0]       band_sts_starve;
  logic [3:0]       band_sts_error;

  // input and router
  logic            beat_valid;
  logic            beat_pop;
  logic [63:0]     beat_data;
  logic [15:0]     beat_position;
  logic            beat_mark;
  logic            beat_beyond;
  logic            volume_start;
  logic            volume_active;
  logic [3:0]      engine_done;
  logic [3:0][6:0] engine_released;
  logic            block_len_event;
  logic            frame_overrun_event;
  logic            ctrl_enable;
  logic            table_select;
  logic [3:0][7:0] plane_exp;
  logic [3:0]      bus_valid;
  logic [63:0]     bus_data;
  logic [13:0]     bus_tag;
  logic            bus_start;
  logic            bus_eov;
  logic [3:0][7:0] bus_exp;

  input_stage u_input (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .gate_rst_n          (ready_gate_rst_n),
    .scan_en             (scan_en),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tready       (s_axis_tready),
    .frame_sync          (frame_sync),
    .volume_active       (volume_active),
    .volume_start        (volume_start),
    .engine_done         (engine_done),
    .engine_released     (engine_released),
    .beat_valid          (beat_valid),
    .beat_pop            (beat_pop),
    .beat_data           (beat_data),
    .beat_position       (beat_position),
    .beat_mark           (beat_mark),
    .beat_beyond         (beat_beyond),
    .block_len_event     (block_len_event),
    .frame_overrun_event (frame_overrun_event)
  );

  sample_router u_router (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_pop        (beat_pop),
    .beat_data       (beat_data),
    .beat_position   (beat_position),
    .beat_mark       (beat_mark),
    .beat_beyond     (beat_beyond),
    .ctrl_enable     (ctrl_enable),
    .plane_exp       (plane_exp),
    .volume_start    (volume_start),
    .volume_active   (volume_active),
    .engine_done     (engine_done),
    .engine_released (engine_released),
    .crd_release     (band_crd_release),
    .crd_done        (band_crd_done),
    .bus_valid       (bus_valid),
    .bus_data        (bus_data),
    .bus_tag         (bus_tag),
    .bus_start       (bus_start),
    .bus_eov         (bus_eov),
    .bus_exp         (bus_exp)
  );

  // geometry tables and registers
  logic            store_valid;
  logic [7:0]      store_addr;
  logic [63:0]     store_data;
  logic [3:0]      reply_ack;
  logic [63:0]     reply_data;

  geom_tables u_geom (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .table_select (table_select),
    .store_valid  (store_valid),
    .store_addr   (store_addr),
    .store_data   (store_data),
    .fetch_req    (band_geo_req),
    .fetch_addr   (band_geo_addr),
    .reply_ack    (reply_ack),
    .reply_data   (reply_data)
  );

  apb_regs u_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .apb_clk             (apb_clk),
    .apb_rst_n           (apb_domain_rst_n),
    .core_alive          (core_alive),
    .scan_en             (scan_en),
    .apb_paddr           (apb_paddr),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .volume_start        (volume_start),
    .block_len_event     (block_len_event),
    .frame_overrun_event (frame_overrun_event),
    .sts_starve          (band_sts_starve),
    .sts_error           (band_sts_error),
    .ctrl_enable         (ctrl_enable),
    .table_select        (table_select),
    .plane_exp           (plane_exp),
    .store_valid         (store_valid),
    .store_addr          (store_addr),
    .store_data          (store_data)
  );

  // row buffers and merge
  logic             read_request;
  logic [1:0]       read_plane;
  logic [5:0]       read_column;
  logic             read_grant;
  logic             row_done;
  logic [3:0]       row_available;
  logic [3:0]       row_first;
  logic [3:0][63:0] read_data;

  row_buffers u_rows (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .pix_valid     (band_pix_valid),
    .pix_data      (band_pix_data),
    .pix_last      (band_pix_last),
    .pix_first     (band_pix_first),
    .pix_ready     (band_pix_ready),
    .row_available (row_available),
    .row_first     (row_first),
    .read_request  (read_request),
    .read_plane    (read_plane),
    .read_column   (read_column),
    .read_grant    (read_grant),
    .row_done      (row_done),
    .read_data     (read_data)
  );

  output_merge u_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .gate_rst_n    (valid_gate_rst_n),
    .scan_en       (scan_en),
    .row_available (row_available),
    .row_first     (row_first),
    .read_request  (read_request),
    .read_plane    (read_plane),
    .read_column   (read_column),
    .read_grant    (read_grant),
    .row_done      (row_done),
    .read_data     (read_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tready (m_axis_tready)
  );

  // engine-facing registers, each instance placed beside its engine
  engine_port u_port0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .engine_rst_n     (engine_rst_n[0]),
    .band_smp_valid   (bus_valid[0]),
    .band_smp_data    (bus_data),
    .band_smp_tag     (bus_tag),
    .band_smp_start   (bus_start),
    .band_smp_eov     (bus_eov),
    .band_cfg_exp     (bus_exp[0]),
    .band_geo_ack     (reply_ack[0]),
    .band_geo_data    (reply_data),
    .band_pix_ready   (band_pix_ready[0]),
    .smp_valid        (smp_valid[0]),
    .smp_data         (smp_data[0]),
    .smp_tag          (smp_tag[0]),
    .smp_start        (smp_start[0]),
    .smp_eov          (smp_eov[0]),
    .cfg_exp          (cfg_exp[0]),
    .geo_ack          (geo_ack[0]),
    .geo_data         (geo_data[0]),
    .pix_ready        (pix_ready[0]),
    .crd_release      (crd_release[0]),
    .crd_done         (crd_done[0]),
    .geo_req          (geo_req[0]),
    .geo_addr         (geo_addr[0]),
    .pix_valid        (pix_valid[0]),
    .pix_data         (pix_data[0]),
    .pix_last         (pix_last[0]),
    .pix_first        (pix_first[0]),
    .sts_starve       (sts_starve[0]),
    .sts_error        (sts_error[0]),
    .band_crd_release (band_crd_release[0]),
    .band_crd_done    (band_crd_done[0]),
    .band_geo_req     (band_geo_req[0]),
    .band_geo_addr    (band_geo_addr[0]),
    .band_pix_valid   (band_pix_valid[0]),
    .band_pix_data    (band_pix_data[0]),
    .band_pix_last    (band_pix_last[0]),
    .band_pix_first   (band_pix_first[0]),
    .band_sts_starve  (band_sts_starve[0]),
    .band_sts_error   (band_sts_error[0])
  );

  engine_port u_port1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .engine_rst_n     (engine_rst_n[1]),
    .band_smp_valid   (bus_valid[1]),
    .band_smp_data    (bus_data),
    .band_smp_tag     (bus_tag),
    .band_smp_start   (bus_start),
    .band_smp_eov     (bus_eov),
    .band_cfg_exp     (bus_exp[1]),
    .band_geo_ack     (reply_ack[1]),
    .band_geo_data    (reply_data),
    .band_pix_ready   (band_pix_ready[1]),
    .smp_valid        (smp_valid[1]),
    .smp_data         (smp_data[1]),
    .smp_tag          (smp_tag[1]),
    .smp_start        (smp_start[1]),
    .smp_eov          (smp_eov[1]),
    .cfg_exp          (cfg_exp[1]),
    .geo_ack          (geo_ack[1]),
    .geo_data         (geo_data[1]),
    .pix_ready        (pix_ready[1]),
    .crd_release      (crd_release[1]),
    .crd_done         (crd_done[1]),
    .geo_req          (geo_req[1]),
    .geo_addr         (geo_addr[1]),
    .pix_valid        (pix_valid[1]),
    .pix_data         (pix_data[1]),
    .pix_last         (pix_last[1]),
    .pix_first        (pix_first[1]),
    .sts_starve       (sts_starve[1]),
    .sts_error        (sts_error[1]),
    .band_crd_release (band_crd_release[1]),
    .band_crd_done    (band_crd_done[1]),
    .band_geo_req     (band_geo_req[1]),
    .band_geo_addr    (band_geo_addr[1]),
    .band_pix_valid   (band_pix_valid[1]),
    .band_pix_data    (band_pix_data[1]),
    .band_pix_last    (band_pix_last[1]),
    .band_pix_first   (band_pix_first[1]),
    .band_sts_starve  (band_sts_starve[1]),
    .band_sts_error   (band_sts_error[1])
  );

  engine_port u_port2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .engine_rst_n     (engine_rst_n[2]),
    .band_smp_valid   (bus_valid[2]),
    .band_smp_data    (bus_data),
    .band_smp_tag     (bus_tag),
    .band_smp_start   (bus_start),
    .band_smp_eov     (bus_eov),
    .band_cfg_exp     (bus_exp[2]),
    .band_geo_ack     (reply_ack[2]),
    .band_geo_data    (reply_data),
    .band_pix_ready   (band_pix_ready[2]),
    .smp_valid        (smp_valid[2]),
    .smp_data         (smp_data[2]),
    .smp_tag          (smp_tag[2]),
    .smp_start        (smp_start[2]),
    .smp_eov          (smp_eov[2]),
    .cfg_exp          (cfg_exp[2]),
    .geo_ack          (geo_ack[2]),
    .geo_data         (geo_data[2]),
    .pix_ready        (pix_ready[2]),
    .crd_release      (crd_release[2]),
    .crd_done         (crd_done[2]),
    .geo_req          (geo_req[2]),
    .geo_addr         (geo_addr[2]),
    .pix_valid        (pix_valid[2]),
    .pix_data         (pix_data[2]),
    .pix_last         (pix_last[2]),
    .pix_first        (pix_first[2]),
    .sts_starve       (sts_starve[2]),
    .sts_error        (sts_error[2]),
    .band_crd_release (band_crd_release[2]),
    .band_crd_done    (band_crd_done[2]),
    .band_geo_req     (band_geo_req[2]),
    .band_geo_addr    (band_geo_addr[2]),
    .band_pix_valid   (band_pix_valid[2]),
    .band_pix_data    (band_pix_data[2]),
    .band_pix_last    (band_pix_last[2]),
    .band_pix_first   (band_pix_first[2]),
    .band_sts_starve  (band_sts_starve[2]),
    .band_sts_error   (band_sts_error[2])
  );

  engine_port u_port3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .engine_rst_n     (engine_rst_n[3]),
    .band_smp_valid   (bus_valid[3]),
    .band_smp_data    (bus_data),
    .band_smp_tag     (bus_tag),
    .band_smp_start   (bus_start),
    .band_smp_eov     (bus_eov),
    .band_cfg_exp     (bus_exp[3]),
    .band_geo_ack     (reply_ack[3]),
    .band_geo_data    (reply_data),
    .band_pix_ready   (band_pix_ready[3]),
    .smp_valid        (smp_valid[3]),
    .smp_data         (smp_data[3]),
    .smp_tag          (smp_tag[3]),
    .smp_start        (smp_start[3]),
    .smp_eov          (smp_eov[3]),
    .cfg_exp          (cfg_exp[3]),
    .geo_ack          (geo_ack[3]),
    .geo_data         (geo_data[3]),
    .pix_ready        (pix_ready[3]),
    .crd_release      (crd_release[3]),
    .crd_done         (crd_done[3]),
    .geo_req          (geo_req[3]),
    .geo_addr         (geo_addr[3]),
    .pix_valid        (pix_valid[3]),
    .pix_data         (pix_data[3]),
    .pix_last         (pix_last[3]),
    .pix_first        (pix_first[3]),
    .sts_starve       (sts_starve[3]),
    .sts_error        (sts_error[3]),
    .band_crd_release (band_crd_release[3]),
    .band_crd_done    (band_crd_done[3]),
    .band_geo_req     (band_geo_req[3]),
    .band_geo_addr    (band_geo_addr[3]),
    .band_pix_valid   (band_pix_valid[3]),
    .band_pix_data    (band_pix_data[3]),
    .band_pix_last    (band_pix_last[3]),
    .band_pix_first   (band_pix_first[3]),
    .band_sts_starve  (band_sts_starve[3]),
    .band_sts_error   (band_sts_error[3])
  );

  // slice engines
  slice_engine u_engine0 (
    .clk         (clk),
    .rst_n       (engine_rst_n[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:0]),
    .scan_out    (scan_out[7:0]),
    .smp_valid   (smp_valid[0]),
    .smp_data    (smp_data[0]),
    .smp_tag     (smp_tag[0]),
    .smp_start   (smp_start[0]),
    .smp_eov     (smp_eov[0]),
    .crd_release (crd_release[0]),
    .crd_done    (crd_done[0]),
    .geo_req     (geo_req[0]),
    .geo_addr    (geo_addr[0]),
    .geo_ack     (geo_ack[0]),
    .geo_data    (geo_data[0]),
    .cfg_exp     (cfg_exp[0]),
    .pix_valid   (pix_valid[0]),
    .pix_data    (pix_data[0]),
    .pix_last    (pix_last[0]),
    .pix_first   (pix_first[0]),
    .pix_ready   (pix_ready[0]),
    .sts_starve  (sts_starve[0]),
    .sts_error   (sts_error[0])
  );

  slice_engine u_engine1 (
    .clk         (clk),
    .rst_n       (engine_rst_n[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:8]),
    .scan_out    (scan_out[15:8]),
    .smp_valid   (smp_valid[1]),
    .smp_data    (smp_data[1]),
    .smp_tag     (smp_tag[1]),
    .smp_start   (smp_start[1]),
    .smp_eov     (smp_eov[1]),
    .crd_release (crd_release[1]),
    .crd_done    (crd_done[1]),
    .geo_req     (geo_req[1]),
    .geo_addr    (geo_addr[1]),
    .geo_ack     (geo_ack[1]),
    .geo_data    (geo_data[1]),
    .cfg_exp     (cfg_exp[1]),
    .pix_valid   (pix_valid[1]),
    .pix_data    (pix_data[1]),
    .pix_last    (pix_last[1]),
    .pix_first   (pix_first[1]),
    .pix_ready   (pix_ready[1]),
    .sts_starve  (sts_starve[1]),
    .sts_error   (sts_error[1])
  );

  slice_engine u_engine2 (
    .clk         (clk),
    .rst_n       (engine_rst_n[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:16]),
    .scan_out    (scan_out[23:16]),
    .smp_valid   (smp_valid[2]),
    .smp_data    (smp_data[2]),
    .smp_tag     (smp_tag[2]),
    .smp_start   (smp_start[2]),
    .smp_eov     (smp_eov[2]),
    .crd_release (crd_release[2]),
    .crd_done    (crd_done[2]),
    .geo_req     (geo_req[2]),
    .geo_addr    (geo_addr[2]),
    .geo_ack     (geo_ack[2]),
    .geo_data    (geo_data[2]),
    .cfg_exp     (cfg_exp[2]),
    .pix_valid   (pix_valid[2]),
    .pix_data    (pix_data[2]),
    .pix_last    (pix_last[2]),
    .pix_first   (pix_first[2]),
    .pix_ready   (pix_ready[2]),
    .sts_starve  (sts_starve[2]),
    .sts_error   (sts_error[2])
  );

  slice_engine u_engine3 (
    .clk         (clk),
    .rst_n       (engine_rst_n[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:24]),
    .scan_out    (scan_out[31:24]),
    .smp_valid   (smp_valid[3]),
    .smp_data    (smp_data[3]),
    .smp_tag     (smp_tag[3]),
    .smp_start   (smp_start[3]),
    .smp_eov     (smp_eov[3]),
    .crd_release (crd_release[3]),
    .crd_done    (crd_done[3]),
    .geo_req     (geo_req[3]),
    .geo_addr    (geo_addr[3]),
    .geo_ack     (geo_ack[3]),
    .geo_data    (geo_data[3]),
    .cfg_exp     (cfg_exp[3]),
    .pix_valid   (pix_valid[3]),
    .pix_data    (pix_data[3]),
    .pix_last    (pix_last[3]),
    .pix_first   (pix_first[3]),
    .pix_ready   (pix_ready[3]),
    .sts_starve  (sts_starve[3]),
    .sts_error   (sts_error[3])
  );

  // the top's own chains are inserted with scan
  assign scan_out[39:32] = '0;

endmodule

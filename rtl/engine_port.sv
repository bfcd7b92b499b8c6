module engine_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        engine_rst_n,
  input  logic        band_smp_valid,
  input  logic [63:0] band_smp_data,
  input  logic [13:0] band_smp_tag,
  input  logic        band_smp_start,
  input  logic        band_smp_eov,
  input  logic [7:0]  band_cfg_exp,
  input  logic        band_geo_ack,
  input  logic [63:0] band_geo_data,
  input  logic        band_pix_ready,
  output logic        smp_valid,
  output logic [63:0] smp_data,
  output logic [13:0] smp_tag,
  output logic        smp_start,
  output logic        smp_eov,
  output logic [7:0]  cfg_exp,
  output logic        geo_ack,
  output logic [63:0] geo_data,
  output logic        pix_ready,
  input  logic        crd_release,
  input  logic        crd_done,
  input  logic        geo_req,
  input  logic [5:0]  geo_addr,
  input  logic        pix_valid,
  input  logic [63:0] pix_data,
  input  logic        pix_last,
  input  logic        pix_first,
  input  logic        sts_starve,
  input  logic        sts_error,
  output logic        band_crd_release,
  output logic        band_crd_done,
  output logic        band_geo_req,
  output logic [5:0]  band_geo_addr,
  output logic        band_pix_valid,
  output logic [63:0] band_pix_data,
  output logic        band_pix_last,
  output logic        band_pix_first,
  output logic        band_sts_starve,
  output logic        band_sts_error
);

  // the engine's own reset stage
  always_ff @(posedge clk) begin
    engine_rst_n <= rst_n;
  end

  // toward the engine
  logic smp_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_start <= 1'b0;
      smp_eov   <= 1'b0;
      geo_ack   <= 1'b0;
      pix_ready <= 1'b0;
    end else begin
      smp_valid <= band_smp_valid;
      smp_start <= band_smp_start;
      smp_eov   <= band_smp_eov;
      geo_ack   <= band_geo_ack;
      pix_ready <= band_pix_ready;
    end
  end

  always_ff @(posedge clk) begin
    cfg_exp <= band_cfg_exp;
  end

  // the sample and entry registers share one gate, because each is read only
  // in the cycle after its own valid and entries are rare
  clock_gate u_smp_gate (
    .clk         (clk),
    .enable      (band_smp_valid | band_geo_ack),
    .test_enable (scan_en),
    .gclk        (smp_clk)
  );

  always_ff @(posedge smp_clk) begin
    smp_data <= band_smp_data;
    smp_tag  <= band_smp_tag;
    geo_data <= band_geo_data;
  end

  // from the engine
  logic pix_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_crd_release <= 1'b0;
      band_crd_done    <= 1'b0;
      band_geo_req     <= 1'b0;
      band_pix_valid   <= 1'b0;
      band_pix_last    <= 1'b0;
      band_pix_first   <= 1'b0;
      band_sts_starve  <= 1'b0;
      band_sts_error   <= 1'b0;
    end else begin
      band_crd_release <= crd_release;
      band_crd_done    <= crd_done;
      band_geo_req     <= geo_req;
      band_pix_valid   <= pix_valid;
      band_pix_last    <= pix_last;
      band_pix_first   <= pix_first;
      band_sts_starve  <= sts_starve;
      band_sts_error   <= sts_error;
    end
  end

  always_ff @(posedge clk) begin
    band_geo_addr <= geo_addr;
  end

  clock_gate u_pix_gate (
    .clk         (clk),
    .enable      (pix_valid),
    .test_enable (scan_en),
    .gclk        (pix_clk)
  );

  always_ff @(posedge pix_clk) begin
    band_pix_data <= pix_data;
  end

endmodule

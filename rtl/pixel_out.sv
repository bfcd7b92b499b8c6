module pixel_out #(
  parameter int WORDS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [15:0]  in_pixel,
  input  logic [8:0]   in_tag,

  input  logic         ready,
  output logic         word_sent,

  output logic         pix_valid,
  output logic [63:0]  pix_data,
  output logic         pix_first,
  output logic         pix_last
);

  localparam int AW = $clog2(WORDS);

  // four-pixel word, column 4k+i in bits 16i+15:16i
  logic [47:0] part;
  logic        word_push;
  logic        word_first;
  logic        word_last;
  logic [63:0] word_data;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      case (in_tag[1:0])
        2'd0:    part[15:0]  <= in_pixel;
        2'd1:    part[31:16] <= in_pixel;
        2'd2:    part[47:32] <= in_pixel;
        default: ;
      endcase
    end
  end

  assign word_push  = in_valid && (in_tag[1:0] == 2'd3);
  assign word_first = in_tag[8] && (in_tag[7:2] == 6'd0);
  assign word_last  = (in_tag[7:2] == 6'd63);
  assign word_data  = {in_pixel, part};

  // output FIFO
  logic [WORDS-1:0][65:0] fifo_word;
  logic [AW:0]            fifo_write;
  logic [AW:0]            fifo_read;
  logic                   fifo_empty;
  logic                   fifo_full;
  logic                   pop;

  assign fifo_empty = (fifo_write == fifo_read);
  assign fifo_full  = (fifo_write[AW-1:0] == fifo_read[AW-1:0]) && (fifo_write[AW] != fifo_read[AW]);
  assign pop        = ready && !fifo_empty;
  assign word_sent  = pop;

  for (genvar ge = 0; ge < WORDS; ge++) begin : g_word
    logic        word_enable;
    logic        word_clk;
    logic [65:0] word;

    assign word_enable = word_push && (fifo_write[AW-1:0] == ge);

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= {word_first, word_last, word_data};
    end

    assign fifo_word[ge] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read  <= '0;
    end else begin
      fifo_write <= fifo_write + {{AW{1'b0}}, word_push};
      fifo_read  <= fifo_read + {{AW{1'b0}}, pop};
    end
  end

  // pin registers, with the head picked by a one-hot copy of the read pointer
  logic [WORDS-1:0] read_select;
  logic [65:0]      head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= WORDS'(1);
    end else if (pop) begin
      read_select <= {read_select[WORDS-2:0], read_select[WORDS-1]};
    end
  end

  always_comb begin
    head = '0;
    for (int e = 0; e < WORDS; e++) begin
      head = head | (fifo_word[e] & {66{read_select[e]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      pix_first <= 1'b0;
      pix_last  <= 1'b0;
    end else begin
      pix_valid <= pop;
      pix_first <= pop && head[65];
      pix_last  <= pop && head[64];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      pix_data <= head[63:0];
    end
  end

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
      assert (!word_push || !fifo_full);
      assert (read_select == (WORDS'(1) << fifo_read[AW-1:0]));
    end
  end
`else
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!word_push || !fifo_full);
      assert (read_select == (WORDS'(1) << fifo_read[AW-1:0]));
    end
  end
`endif

endmodule

module tfp_reorder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,

  input  logic         allocation_valid,
  input  logic [4:0]   allocation_tag,
  input  logic [11:0]  allocation_handle,
  input  logic [2:0]   allocation_partition,
  input  logic         allocation_drop_unknown,

  input  logic [7:0]   result_valid,
  input  logic [231:0] result_data,

  output logic         verdict_valid,
  output logic [39:0]  verdict_data,
  input  logic         verdict_ready,

  output logic         verdict_pulse,
  output logic         unknown_pulse
);

  logic [31:0][15:0] entry_frame;
  logic [31:0][23:0] entry_result;
  logic [31:0] entry_ready;
  logic [31:0] entry_write;
  logic [31:0] head;

  logic        pop;
  logic [15:0] head_frame;
  logic [23:0] head_result;
  logic        head_unknown;
  logic [39:0] head_verdict;

  logic        skid_valid;
  logic [39:0] skid_data;
  logic        output_free;
  logic        verdict_held;

  // entries
  for (genvar e = 0; e < 32; e++) begin : g_entry
    logic [7:0]  source;
    logic [23:0] result;
    logic        allocate;
    logic [15:0] frame;

    assign allocate = allocation_valid && allocation_tag == e;

    tfp_gated_register #(
      .WIDTH (16)
    ) u_frame (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_enable (scan_enable),
      .enable      (allocate),
      .d           ({allocation_drop_unknown, allocation_partition, allocation_handle}),
      .q           (frame)
    );

    assign entry_frame[e] = frame;

    always_comb begin
      result = '0;
      for (int p = 0; p < 8; p++) begin
        source[p] = result_valid[p] && result_data[29*p +: 5] == e;
        result = result | ({24{source[p]}} & result_data[29*p + 5 +: 24]);
      end
    end

    assign entry_write[e] = |source;

    always_ff @(posedge clk) begin
      if (entry_write[e]) begin
        entry_result[e] <= result;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_ready <= '0;
    end else begin
      entry_ready <= (entry_ready | entry_write) & ~(head & {32{pop}});
    end
  end

  // in-order release, with a one-hot head so that the read needs no decoder
  always_comb begin
    head_frame = '0;
    head_result = '0;
    for (int e = 0; e < 32; e++) begin
      head_frame = head_frame | (entry_frame[e] & {16{head[e]}});
      head_result = head_result | (entry_result[e] & {24{head[e]}});
    end
  end

  assign pop = |(entry_ready & head) & ~skid_valid;
  assign head_unknown = head_frame[15] & ~head_result[8];

  assign head_verdict = {head_unknown, head_result[23:10], head_result[9] & ~head_unknown, head_result[8],
                         head_frame[14:12], head_result[7:0] & {8{head_result[8]}}, head_frame[11:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 32'd1;
    end else if (pop) begin
      head <= {head[30:0], head[31]};
    end
  end

  // verdict output and skid registers
  assign output_free = ~verdict_held | verdict_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_held <= 1'b0;
      verdict_data <= '0;
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      if (output_free) begin
        verdict_data <= skid_data;
        skid_valid <= 1'b0;
      end
    end else if (pop) begin
      if (output_free) begin
        verdict_held <= 1'b1;
        verdict_data <= head_verdict;
      end else begin
        skid_valid <= 1'b1;
      end
    end else if (output_free) begin
      verdict_held <= 1'b0;
    end
  end

  // a reset closes the port at once, not at the next edge
  assign verdict_valid = verdict_held & rst_n;

  always_ff @(posedge clk) begin
    if (pop) begin
      skid_data <= head_verdict;
    end
  end

  // counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_pulse <= 1'b0;
      unknown_pulse <= 1'b0;
    end else begin
      verdict_pulse <= verdict_held & verdict_ready;
      unknown_pulse <= verdict_held & verdict_ready & ~verdict_data[23];
    end
  end

endmodule

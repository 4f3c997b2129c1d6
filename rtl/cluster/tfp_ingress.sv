module tfp_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,

  input  logic         desc_valid,
  input  logic [159:0] desc_data,
  output logic         desc_ready,
  input  logic [63:0]  time_base,

  input  logic         source_key,
  input  logic         drop_unknown,
  input  logic         system_ready,
  input  logic         advance,
  input  logic         skid_valid_next,
  input  logic         release_pulse,

  output logic         frame_valid,
  output logic [11:0]  frame_handle,
  output logic [47:0]  frame_mac,
  output logic [11:0]  frame_vlan,
  output logic [39:0]  frame_attributes,
  output logic [26:0]  frame_time,
  output logic         frame_drop_unknown,
  output logic [26:0]  time_now_base,
  output logic         taken_pulse,
  output logic [5:0]   in_flight
);

  logic        accepting;
  logic        taken;
  logic [5:0]  in_flight_next;
  logic [47:0] selected_mac;

  assign taken = desc_valid & accepting;

  // credits for 32 frames in flight
  assign in_flight_next = in_flight + {5'd0, taken} - {5'd0, release_pulse};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
      accepting <= 1'b0;
      taken_pulse <= 1'b0;
    end else begin
      in_flight <= in_flight_next;
      accepting <= system_ready & ~skid_valid_next & (in_flight_next < 6'd32);
      taken_pulse <= taken;
    end
  end

  // a reset closes the port at once, not at the next edge
  assign desc_ready = accepting & rst_n;

  // input register
  assign selected_mac = source_key ? desc_data[107:60] : desc_data[59:12];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
    end else if (advance) begin
      frame_valid <= taken;
    end
  end

  tfp_gated_register #(
    .WIDTH (140)
  ) u_frame (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .enable      (taken),
    .d           ({drop_unknown, time_base[36:10], desc_data[159:120], desc_data[119:108], selected_mac,
                   desc_data[11:0]}),
    .q           ({frame_drop_unknown, frame_time, frame_attributes, frame_vlan, frame_mac, frame_handle})
  );

  // time base register
  always_ff @(posedge clk) begin
    time_now_base <= time_base[36:10];
  end

endmodule

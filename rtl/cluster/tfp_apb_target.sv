module tfp_apb_target (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_running,

  input  logic [17:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        request,
  output logic [15:0] request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  output logic        request_tag,
  input  logic        acknowledge,
  input  logic        acknowledge_tag,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  localparam logic [31:0] IDENTIFIER = 32'h5446_5031;

  logic       core_running_seen;
  logic       acknowledge_seen;
  logic       busy;
  logic       issued;
  logic [1:0] settle;
  logic       start;
  logic       response_match;
  logic       abort;
  logic       raise;
  logic       pready_held;

  // core_running already comes from a reset synchronizer on this clock
  assign core_running_seen = core_running;

  tfp_synchronizer #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // every cycle with psel high is part of a transfer except the one that completes it. an access
  // can therefore start from its access phase, which catches one whose setup phase fell in the
  // last cycles of an apb reset.
  assign start = psel & ~(penable & pready_held);
  // a core reset clears the acknowledge tag at once while the old acknowledge is still in the
  // synchronizer, so a response counts only while the core is out of reset.
  assign response_match = request & acknowledge_seen & (acknowledge_tag == request_tag) & core_running_seen;

  // a core reset is judged two cycles after setup, once a reset that ended before the access
  // has left the synchronizers.
  assign abort = settle == 2'd0 && !core_running_seen;
  assign raise = busy && !response_match && !abort && !issued && !acknowledge_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      issued <= 1'b0;
      settle <= '0;
      request <= 1'b0;
      pready_held <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready_held <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end

      if (!busy) begin
        if (start && paddr[17:2] == 16'd0) begin
          pready_held <= 1'b1;
          prdata <= pwrite ? 32'd0 : IDENTIFIER;
        end else if (start) begin
          busy <= 1'b1;
          issued <= 1'b0;
          settle <= 2'd2;
        end
      end else if (response_match) begin
        pready_held <= 1'b1;
        pslverr <= response_error;
        prdata <= (request_write || response_error) ? 32'd0 : response_data;
        request <= 1'b0;
        busy <= 1'b0;
      end else if (abort) begin
        pready_held <= 1'b1;
        pslverr <= 1'b1;
        request <= 1'b0;
        busy <= 1'b0;
      end else if (raise) begin
        request <= 1'b1;
        issued <= 1'b1;
      end
    end
  end

  // An APB reset closes the port at once, not at the next edge, so no access completes at an edge inside
  // it. The target's own logic keeps using the register.
  assign pready = pready_held & rst_n;

  // held fields and the tag survive presetn, so that the core side never sees them change under
  // a request and the next tag differs from an abandoned one. the tag restarts only while the
  // core is in reset and no request is out.
  always_ff @(posedge clk) begin
    if (!busy && start) begin
      request_address <= paddr[17:2];
      request_write <= pwrite;
      request_data <= pwdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_running_seen && !request) begin
      request_tag <= 1'b0;
    end else if (raise && rst_n) begin
      request_tag <= ~request_tag;
    end
  end

endmodule

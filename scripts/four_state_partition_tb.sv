`timescale 1ns/1ps

// Four-state simulation of one partition at its own ports, with CONTEXTS set from the command line
// (iverilog -P). Every output is sampled at each falling clock edge, half a cycle after it changes:
// the control outputs and scan_out must be known, scan_out must be low ("Chaiya-TFP interface",
// Partition ports: scan_out is driven low in the RTL until scan insertion), and result_data and the
// management response must be known whenever their valid is 1. The locked bench cannot see a
// partition's scan_out: the top's RTL leaves it unconnected, and its Verilator runs read an undriven
// output as 0.
module four_state_partition_tb;

  parameter int CONTEXTS = 12;
  localparam real CLK_PERIOD = 1.111;
  localparam int WAIT_LIMIT = 20000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [26:0]  time_now = 27'd0;
  logic         dispatch_valid = 1'b0;
  logic         dispatch_ready;
  logic [146:0] dispatch_data = '0;
  logic         result_valid;
  logic [28:0]  result_data;
  logic         mgmt_request_valid = 1'b0;
  logic         mgmt_request_ready;
  logic         mgmt_request_write = 1'b0;
  logic [11:0]  mgmt_request_address = '0;
  logic [31:0]  mgmt_request_data = '0;
  logic         mgmt_response_valid;
  logic [31:0]  mgmt_response_data;
  logic         mgmt_response_error;
  logic         test_mode = 1'b0;
  logic         scan_enable = 1'b0;
  logic [18:0]  scan_in = '0;
  logic [18:0]  scan_out;

  tfp_partition #(.CONTEXTS(CONTEXTS)) dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .time_now             (time_now),
    .dispatch_valid       (dispatch_valid),
    .dispatch_ready       (dispatch_ready),
    .dispatch_data        (dispatch_data),
    .result_valid         (result_valid),
    .result_data          (result_data),
    .mgmt_request_valid   (mgmt_request_valid),
    .mgmt_request_ready   (mgmt_request_ready),
    .mgmt_request_write   (mgmt_request_write),
    .mgmt_request_address (mgmt_request_address),
    .mgmt_request_data    (mgmt_request_data),
    .mgmt_response_valid  (mgmt_response_valid),
    .mgmt_response_data   (mgmt_response_data),
    .mgmt_response_error  (mgmt_response_error),
    .test_mode            (test_mode),
    .scan_enable          (scan_enable),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  // time_now is T[36:10], so it steps once in about 922 cycles of 1.111 ns; it steps faster here, to
  // move the meters' stamps, and stays at or after the arrival of every descriptor sent
  int tick = 0;
  always @(posedge clk) begin
    tick <= tick + 1;
    if (tick % 64 == 63) time_now <= time_now + 27'd1;
  end

  // checks
  bit checking = 1'b0;
  string window = "none";
  int samples = 0;
  int unknown = 0;
  int scan_high = 0;
  int data_samples = 0;
  int data_unknown = 0;
  int results = 0;
  int responses = 0;

  task automatic note(input string what, input string name);
    if (unknown + scan_high < 5) begin
      $display("%0s %0s %0s at %.3f ns", what, window, name, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(dispatch_ready)) begin note("UNKNOWN", "dispatch_ready"); unknown++; end
      if ($isunknown(result_valid)) begin note("UNKNOWN", "result_valid"); unknown++; end
      if ($isunknown(mgmt_request_ready)) begin note("UNKNOWN", "mgmt_request_ready"); unknown++; end
      if ($isunknown(mgmt_response_valid)) begin note("UNKNOWN", "mgmt_response_valid"); unknown++; end
      if ($isunknown(scan_out)) begin
        note("UNKNOWN", $sformatf("scan_out %b", scan_out));
        unknown++;
      end else if (scan_out != '0) begin
        note("HIGH", $sformatf("scan_out %b", scan_out));
        scan_high++;
      end
      if (result_valid === 1'b1) begin
        results++;
        data_samples++;
        if ($isunknown(result_data)) data_unknown++;
      end
      if (mgmt_response_valid === 1'b1) begin
        responses++;
        data_samples++;
        // each output on its own: Icarus 13 gives 1 for $isunknown of a concatenation of known values
        if ($isunknown(mgmt_response_data) || $isunknown(mgmt_response_error)) data_unknown++;
      end
    end
  end

  task automatic close_window();
    $display("WINDOW %0s %0d %0d %0d %0d %0d %0d %0d", window, samples, unknown, scan_high, data_samples,
             data_unknown, results, responses);
    samples = 0;
    unknown = 0;
    scan_high = 0;
    data_samples = 0;
    data_unknown = 0;
    results = 0;
    responses = 0;
  endtask

  task automatic give_up(input string what);
    $display("TIMEOUT %0s in %0s", what, window);
    close_window();
    $finish(0);
  endtask

  // stimulus: inputs change 0.1 ns after the rising edge
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  function automatic logic [146:0] descriptor(input int index);
    logic [146:0] value;
    value = {$urandom, $urandom, $urandom, $urandom, $urandom};
    value[4:0] = index[4:0];
    value[10:5] = 6'($urandom_range(0, 63));
    value[11] = index[0];
    value[19:12] = 8'($urandom_range(0, 255));
    value[97:84] = 14'd64 + 14'($urandom_range(0, 1454));
    value[102:98] = 5'($urandom_range(0, 23));
    value[146:120] = time_now;
    return value;
  endfunction

  // a descriptor stays offered until dispatch_ready was 1 at the edge that ends its cycle
  task automatic send_descriptors(input int count);
    int waited;
    for (int index = 0; index < count; index++) begin
      dispatch_valid = 1'b1;
      dispatch_data = descriptor(index);
      waited = 0;
      forever begin
        @(negedge clk);
        if (dispatch_ready === 1'b1) break;
        waited++;
        if (waited > WAIT_LIMIT) give_up("dispatch_ready");
      end
      @(posedge clk);
      #0.1;
      dispatch_valid = 1'b0;
    end
  endtask

  // one management request, then its response (one request outstanding)
  task automatic management(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    mgmt_request_valid = 1'b1;
    mgmt_request_write = write;
    mgmt_request_address = address;
    mgmt_request_data = data;
    forever begin
      @(negedge clk);
      if (mgmt_request_ready === 1'b1) break;
      waited++;
      if (waited > WAIT_LIMIT) give_up("mgmt_request_ready");
    end
    @(posedge clk);
    #0.1;
    mgmt_request_valid = 1'b0;
    waited = 0;
    forever begin
      @(negedge clk);
      if (mgmt_response_valid === 1'b1) break;
      waited++;
      if (waited > WAIT_LIMIT) give_up("mgmt_response_valid");
    end
    cycles(1);
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (dispatch_ready !== 1'b1) begin
      cycles(1);
      waited++;
      if (waited > WAIT_LIMIT) give_up("dispatch_ready after reset");
    end
  endtask

  initial begin
    // the context array's own size, as elaborated
    $display("CONTEXTS %0d", $bits(dut.u_contexts.occupied));

    // power-on reset: checks start at the second edge with rst_n low, once the synchronous reset has acted
    window = "power_on";
    cycles(2);
    checking = 1'b1;
    cycles(4);
    rst_n = 1'b1;
    wait_ready();
    management(1'b1, {8'd3, 4'd4}, 32'h0000_5a5a);
    management(1'b0, {8'd3, 4'd4}, 32'd0);
    management(1'b0, {8'd7, 4'd12}, 32'd0);
    send_descriptors(24);
    cycles(80);
    close_window();

    // core reset in mid-traffic, with a management request waiting during it
    window = "core_reset";
    fork
      send_descriptors(32);
      begin
        cycles(10);
        rst_n = 1'b0;
        cycles(8);
        rst_n = 1'b1;
      end
    join
    wait_ready();
    management(1'b0, {8'd3, 4'd0}, 32'd0);
    send_descriptors(8);
    cycles(80);
    close_window();

    // shift: chains loaded from scan_in with scan_enable high, one capture cycle, then shift again
    window = "shift";
    test_mode = 1'b1;
    scan_enable = 1'b1;
    repeat (64) begin
      scan_in = 19'($urandom);
      cycles(1);
    end
    scan_enable = 1'b0;
    cycles(1);
    scan_enable = 1'b1;
    repeat (64) begin
      scan_in = 19'($urandom);
      cycles(1);
    end
    scan_enable = 1'b0;
    scan_in = '0;
    close_window();

    // back to function mode through a reset, as the tester leaves it
    window = "after_test";
    rst_n = 1'b0;
    cycles(4);
    test_mode = 1'b0;
    rst_n = 1'b1;
    wait_ready();
    management(1'b0, {8'd3, 4'd4}, 32'd0);
    send_descriptors(8);
    cycles(80);
    close_window();

    $display("DONE");
    $finish(0);
  end

endmodule

`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD = 1.111;
  localparam real PCLK_PERIOD = 10.0;
  localparam int WAIT_LIMIT = 20000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         desc_valid = 1'b0;
  logic [159:0] desc_data = '0;
  logic         desc_ready;
  logic [63:0]  time_base = 64'd0;
  logic         verdict_valid;
  logic [39:0]  verdict_data;
  logic         verdict_ready = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic [17:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_enable = 1'b0;
  logic [169:0] scan_in = '0;
  logic [169:0] scan_out;

  tfp_cluster dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_ready    (desc_ready),
    .time_base     (time_base),
    .verdict_valid (verdict_valid),
    .verdict_data  (verdict_data),
    .verdict_ready (verdict_ready),
    .pclk          (pclk),
    .presetn       (presetn),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_enable   (scan_enable),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks and time base
  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  always @(posedge clk) begin
    time_base <= time_base + 64'd1;
  end

  // checks
  // Control outputs are sampled at the falling edge of their own clock, half a cycle after they change.
  bit checking = 1'b0;
  string window = "none";
  int samples = 0;
  int unknown = 0;
  int data_samples = 0;
  int data_unknown = 0;

  task automatic note_unknown(input string name);
    if (unknown < 5) begin
      $display("UNKNOWN %0s %0s at %.3f ns", window, name, $realtime);
    end
    unknown++;
  endtask

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(desc_ready)) note_unknown("desc_ready");
      if ($isunknown(verdict_valid)) note_unknown("verdict_valid");
      if ($isunknown(scan_out)) note_unknown("scan_out");
      if (verdict_valid === 1'b1) begin
        data_samples++;
        if ($isunknown(verdict_data)) data_unknown++;
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      samples++;
      if ($isunknown(pready)) note_unknown("pready");
      if ($isunknown(pslverr)) note_unknown("pslverr");
      if (pready === 1'b1) begin
        data_samples++;
        if ($isunknown(prdata)) data_unknown++;
      end
    end
  end

  task automatic close_window();
    $display("WINDOW %0s %0d %0d %0d %0d", window, samples, unknown, data_samples, data_unknown);
    samples = 0;
    unknown = 0;
    data_samples = 0;
    data_unknown = 0;
  endtask

  // stimulus
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic apb_cycles(input int count);
    repeat (count) @(posedge pclk);
    #0.1;
  endtask

  function automatic logic [159:0] descriptor(input int index);
    logic [159:0] value;
    value = {$urandom, $urandom, $urandom, $urandom, $urandom};
    value[11:0] = index[11:0];
    value[137:124] = 14'd64 + 14'($urandom_range(0, 1454));
    value[142:138] = 5'($urandom_range(0, 23));
    return value;
  endfunction

  // a descriptor stays offered until desc_ready was 1 at the edge that ends its cycle
  task automatic send_descriptors(input int count);
    int waited;
    for (int index = 0; index < count; index++) begin
      desc_valid = 1'b1;
      desc_data = descriptor(index);
      waited = 0;
      forever begin
        @(negedge clk);
        if (desc_ready === 1'b1) break;
        waited++;
        if (waited > WAIT_LIMIT) begin
          $display("TIMEOUT desc_ready in %0s", window);
          close_window();
          $finish(0);
        end
      end
      @(posedge clk);
      #0.1;
      desc_valid = 1'b0;
    end
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (desc_ready !== 1'b1) begin
      core_cycles(1);
      waited++;
      if (waited > WAIT_LIMIT) begin
        $display("TIMEOUT desc_ready after reset in %0s", window);
        close_window();
        $finish(0);
      end
    end
  endtask

  task automatic apb_access(input logic write, input logic [17:0] address, input logic [31:0] data);
    int waited = 0;
    @(posedge pclk);
    #0.1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #0.1;
    penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (pready === 1'b1 || !presetn) break;
      waited++;
      if (waited > WAIT_LIMIT) begin
        $display("TIMEOUT pready in %0s", window);
        close_window();
        $finish(0);
      end
    end
    @(posedge pclk);
    #0.1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // The traffic manager holds verdict_ready low for a while after each reset, which keeps a
  // verdict register that missed its reset from being cleared by a first free cycle.
  task automatic hold_verdicts(input int count);
    verdict_ready = 1'b0;
    core_cycles(count);
    verdict_ready = 1'b1;
  endtask

  initial begin
    // power-on reset of both domains
    window = "power_on";
    core_cycles(4);
    apb_cycles(3);
    rst_n = 1'b1;
    presetn = 1'b1;
    core_cycles(4);
    checking = 1'b1;
    hold_verdicts(64);
    wait_ready();
    apb_access(1'b0, 18'h00000, 32'd0);
    apb_access(1'b0, 18'h0000C, 32'd0);
    apb_access(1'b1, 18'h00008, 32'h0000_5a5a);
    send_descriptors(24);
    core_cycles(80);
    close_window();

    // core reset alone, in mid-traffic, with an apb access during it
    window = "core_reset";
    fork
      send_descriptors(32);
      begin
        core_cycles(10);
        rst_n = 1'b0;
        core_cycles(8);
        fork
          apb_access(1'b0, 18'h00010, 32'd0);
          core_cycles(8);
        join
        verdict_ready = 1'b0;
        rst_n = 1'b1;
        hold_verdicts(64);
      end
    join
    wait_ready();
    apb_access(1'b0, 18'h00014, 32'd0);
    core_cycles(80);
    close_window();

    // apb reset alone, in the middle of an access, then an access in the first cycle after it
    window = "apb_reset";
    fork
      apb_access(1'b0, 18'h0000C, 32'd0);
      begin
        apb_cycles(1);
        presetn = 1'b0;
        psel = 1'b0;
        penable = 1'b0;
        apb_cycles(2);
        presetn = 1'b1;
      end
    join
    apb_access(1'b0, 18'h00000, 32'd0);
    fork
      send_descriptors(16);
      apb_access(1'b0, 18'h00010, 32'd0);
    join
    core_cycles(80);
    close_window();

    // both resets again while idle
    window = "both_resets";
    rst_n = 1'b0;
    presetn = 1'b0;
    apb_cycles(2);
    verdict_ready = 1'b0;
    rst_n = 1'b1;
    presetn = 1'b1;
    hold_verdicts(64);
    wait_ready();
    apb_access(1'b0, 18'h0000C, 32'd0);
    send_descriptors(8);
    core_cycles(80);
    close_window();

    $display("DONE");
    $finish(0);
  end

endmodule
